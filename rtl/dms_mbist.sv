// ============================================================================
// dms_mbist.sv
// March C- self-test controller of the eight SRAMs
// ============================================================================

module dms_mbist (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       test_mode,
  input  logic       mbist_run,
  input  logic [7:0] pair_fail,
  output logic       hold,
  output logic       hold_next,
  output logic       busy,
  output logic       command_enable,
  output logic       command_start,
  output logic       command_write,
  output logic       command_read,
  output logic [9:0] command_address,
  output logic [1:0] command_data,
  output logic       mbist_done,
  output logic [7:0] mbist_fail
);

  localparam logic [9:0] LAST_WORD = 10'd959;
  localparam logic [2:0] LAST_STEP = 3'd4;

  typedef enum logic [2:0] {
    IDLE,
    HOLD,
    ENTER,
    RUN,
    DRAIN,
    DONE,
    LEAVE
  } state_t;

  // ==========================================================================
  // Port register and clock
  // ==========================================================================

  logic   run;
  logic   controller_clk;
  state_t state;

  // The test is not run in scan test mode, where the BIST enables are held
  // off at the SRAMs.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run <= 1'b0;
    end else begin
      run <= mbist_run && !test_mode;
    end
  end

  assign busy = (state != IDLE);

  dms_clock_gate u_gate (
    .clk         (clk),
    .enable      (run || busy),
    .test_enable (scan_en),
    .gated_clk   (controller_clk)
  );

  // ==========================================================================
  // Operation of the current step
  // ==========================================================================

  // Elements M0 and M5 take one operation a word, M1 to M4 a read and then
  // a write. M3 and M4 run down the addresses.
  logic       background;
  logic [2:0] element;
  logic       phase;
  logic [9:0] address;
  logic       single;
  logic       down;
  logic       write;
  logic       value;
  logic       word_end;
  logic       element_end;
  logic       test_end;

  assign single      = (element == 3'd0) || (element == 3'd5);
  assign down        = (element == 3'd3) || (element == 3'd4);
  assign write       = (element == 3'd0) || phase;
  assign value       = write ? ((element == 3'd1) || (element == 3'd3))
                             : ((element == 3'd2) || (element == 3'd4));
  assign word_end    = single || phase;
  assign element_end = word_end && (down ? (address == 10'd0) : (address == LAST_WORD));
  assign test_end    = element_end && (element == 3'd5) && background;

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  logic [2:0] step;

  always_ff @(posedge controller_clk or negedge rst_n) begin
    if (!rst_n) begin
      state           <= IDLE;
      step            <= 3'd0;
      background      <= 1'b0;
      element         <= 3'd0;
      phase           <= 1'b0;
      address         <= 10'd0;
      command_enable  <= 1'b0;
      command_start   <= 1'b0;
      command_write   <= 1'b0;
      command_read    <= 1'b0;
      command_address <= 10'd0;
      command_data    <= 2'b00;
      mbist_done      <= 1'b0;
    end else begin
      command_start <= 1'b0;
      command_write <= 1'b0;
      command_read  <= 1'b0;

      if (!run && busy && state != LEAVE) begin
        state      <= LEAVE;
        step       <= 3'd0;
        mbist_done <= 1'b0;
      end else begin
        case (state)
          // The function is in reset from this cycle on. The BIST enables
          // reach the SRAMs two edges later, through two registers in each
          // pair, so no functional enable is high next to their change.
          IDLE: begin
            if (run) begin
              state          <= HOLD;
              command_enable <= 1'b1;
            end
          end

          HOLD: begin
            state         <= ENTER;
            command_start <= 1'b1;
          end

          ENTER: begin
            state      <= RUN;
            background <= 1'b0;
            element    <= 3'd0;
            phase      <= 1'b0;
            address    <= 10'd0;
          end

          RUN: begin
            command_write   <= write;
            command_read    <= !write;
            command_address <= address;
            command_data    <= {value ^ background, value};

            if (test_end) begin
              state <= DRAIN;
              step  <= 3'd0;
            end else if (element_end) begin
              phase   <= 1'b0;
              address <= (element == 3'd2 || element == 3'd3) ? LAST_WORD : 10'd0;
              if (element == 3'd5) begin
                element    <= 3'd0;
                background <= 1'b1;
              end else begin
                element <= element + 3'd1;
              end
            end else if (word_end) begin
              phase   <= 1'b0;
              address <= down ? address - 10'd1 : address + 10'd1;
            end else begin
              phase <= 1'b1;
            end
          end

          // The last read reaches its fail bit four edges after its command
          DRAIN: begin
            if (step == LAST_STEP) begin
              state      <= DONE;
              mbist_done <= 1'b1;
            end else begin
              step <= step + 3'd1;
            end
          end

          DONE: begin
          end

          // Operations stop at once. The BIST enables fall at the SRAMs
          // three edges later, once the last command has reached them, and
          // the hold is released two edges after that, so that no access
          // meets their change.
          LEAVE: begin
            step <= step + 3'd1;
            if (step == 3'd0) begin
              command_enable <= 1'b0;
            end
            if (step == LAST_STEP) begin
              state <= IDLE;
            end
          end

          default: begin
            state <= IDLE;
          end
        endcase
      end
    end
  end

  // ==========================================================================
  // Hold
  // ==========================================================================

  // The hold rises as the test leaves IDLE and falls as it returns there.
  // Its next value goes out too: the output and status registers take it as
  // a synchronous clear, so that they fall at the edge at which the hold
  // rises, by a path that the timer traces.
  assign hold_next = (state == IDLE) ? (run || hold) : (hold && !(state == LEAVE && step == LAST_STEP));

  always_ff @(posedge controller_clk or negedge rst_n) begin
    if (!rst_n) begin
      hold <= 1'b0;
    end else begin
      hold <= hold_next;
    end
  end

  // ==========================================================================
  // Results
  // ==========================================================================

  always_ff @(posedge controller_clk or negedge rst_n) begin
    if (!rst_n) begin
      mbist_fail <= 8'd0;
    end else begin
      mbist_fail <= pair_fail;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Gate rule, from the port register and the state at the end of the
  // cycle, as in the configuration unit
  property gate_rule;
    @(edge clk) clk && !$isunknown($past(rst_n)) |->
      controller_clk == ($past(scan_en) || ($past(rst_n) && ($past(run) || $past(state != IDLE))));
  endproperty

  assert property (gate_rule)
    else $error("dms_mbist: controller clock gate %0s",
                $sampled(controller_clk) ? "passed an edge that its rule holds" : "held an edge that its rule passes");

  // The BIST enables are high only while the function is held
  property enable_held;
    @(posedge clk) disable iff (!rst_n) command_enable |-> hold;
  endproperty

  assert property (enable_held)
    else $error("dms_mbist: BIST enable without the hold");

endmodule
