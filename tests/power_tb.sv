// ============================================================================
// power_tb.sv
// Activity dump of one window of a bench case
// ============================================================================

module power_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Bench
  // ==========================================================================

  // The bench plays the case named by +test and checks the outputs as usual.
  // Its cycle count is the time base of the window.
  dms_tb bench ();

  // ==========================================================================
  // Window
  // ==========================================================================

  longint first_cycle;
  longint end_cycle;
  string  dump_file;
  logic   dump_open  = 1'b0;
  logic   dump_ended = 1'b0;

  // Depth 2 takes the nets of the netlist and the pins of every cell. The
  // power analysis annotates pins by name, so the nets alone are not enough.
  initial begin
    if (!$value$plusargs("power_first=%d", first_cycle) ||
        !$value$plusargs("power_end=%d", end_cycle) ||
        !$value$plusargs("power_dump=%s", dump_file) ||
        first_cycle < 0 || end_cycle <= first_cycle) begin
      $display("POWER WINDOW ERROR: +power_first, +power_end and +power_dump must give a window");
      $finish;
    end
    else begin
      wait (bench.checking && bench.cycle == first_cycle);
      $dumpfile(dump_file);
      $dumpvars(2, bench.dut);
      dump_open = 1'b1;
      $display("POWER WINDOW first cycle %0d at %0t", bench.cycle, $realtime);

      wait (bench.cycle == end_cycle);
      close_window();
    end
  end

  task automatic close_window();
    $dumpoff;
    dump_ended = 1'b1;
    $display("POWER WINDOW end cycle %0d at %0t", bench.cycle, $realtime);
  endtask

  // A window that ends on the case's last cycle can meet the bench's own
  // $finish in the same time step, so the end is also taken here.
  final begin
    if (dump_open && !dump_ended && bench.cycle == end_cycle) begin
      close_window();
    end
  end

endmodule
