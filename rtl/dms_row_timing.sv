// ============================================================================
// dms_row_timing.sv
// Runs, frame state, flush timer and pipeline controls
// ============================================================================

module dms_row_timing (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        status_rst_n,
  input  logic        hold_next,
  input  logic        pixel_e0,
  input  logic        sof_e0,
  input  logic        last_e0,
  output logic [9:0]  read_address_e1,
  output logic        read_enable_e1,
  output logic [3:0]  write_enable_e1,
  output logic        frame_start_e1,
  output logic        capture_busy,
  output logic        current_busy,
  output logic        lanes_busy,
  output logic        current_lanes_busy,
  output logic        window_busy,
  output logic        backend_busy,
  output logic        current_odd_e4,
  output logic [14:0] row_select_e9,
  output logic        mirror_left_e9,
  output logic        mirror_right_e9,
  output logic        center_odd_e10,
  output logic        valid_e14,
  output logic        sof_e14,
  output logic        last_e14,
  output logic        sts_format_error
);

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam logic [9:0] LAST_BEAT_STEP = 10'd959;

  localparam logic [2:0] CURRENT_PAIR = 3'd4;

  // Window rows of a run, from top to bottom, by the lane pair that feeds
  // them. Rows above row 0 and below row H-1 are mirrored about the border.
  function automatic logic [14:0] select_rows(
    input logic       flush,
    input logic       second_flush,
    input logic [2:0] rows,
    input logic [1:0] index
  );
    logic [2:0] pair [5];

    for (int offset = 0; offset < 4; offset++) begin
      pair[offset] = {1'b0, index + 2'(offset)};
    end
    pair[4] = CURRENT_PAIR;

    if (!flush && rows == 3'd2) begin
      pair[0] = CURRENT_PAIR;
      pair[1] = 3'd1;
      pair[2] = 3'd0;
      pair[3] = 3'd1;
    end else if (!flush && rows == 3'd3) begin
      pair[0] = 3'd1;
      pair[1] = 3'd0;
      pair[2] = 3'd1;
      pair[3] = 3'd2;
    end else if (flush && rows == 3'd2) begin
      pair[0] = {2'b00, second_flush};
      pair[1] = {2'b00, !second_flush};
      pair[2] = {2'b00, second_flush};
      pair[3] = {2'b00, !second_flush};
      pair[4] = 3'd0;
    end else if (flush && rows == 3'd3) begin
      pair[0] = second_flush ? 3'd0 : 3'd1;
      pair[1] = second_flush ? 3'd1 : 3'd0;
      pair[2] = second_flush ? 3'd2 : 3'd1;
      pair[3] = second_flush ? 3'd1 : 3'd2;
      pair[4] = second_flush ? 3'd0 : 3'd1;
    end else if (flush && !second_flush) begin
      pair[4] = pair[2];
    end else if (flush) begin
      pair[3] = pair[1];
      pair[4] = pair[0];
    end

    return {pair[4], pair[3], pair[2], pair[1], pair[0]};
  endfunction

  // ==========================================================================
  // Run and frame state
  // ==========================================================================

  // The step register is the line buffer's read address. The continuing
  // flag tells that the next cycle is the next step of the same run.
  logic [9:0]  step;
  logic        continuing;
  logic        run_row;
  logic        run_output;
  logic        run_first;
  logic [1:0]  run_pair;
  logic [14:0] run_select;
  logic        run_malformed;

  logic        frame_open;
  logic        flush_pending;
  logic [2:0]  rows;
  logic [1:0]  next_index;
  logic [15:0] elapsed;
  logic [15:0] period;
  logic        flush_due;

  // Run in progress
  logic [9:0] next_step;
  logic       closing_step;
  logic       beat_expected;
  logic       beat_faulty;

  assign next_step     = step + 10'd1;
  assign closing_step  = step == LAST_BEAT_STEP;
  assign beat_expected = continuing && run_row && !closing_step;
  assign beat_faulty   = !pixel_e0 || sof_e0 || (last_e0 != (next_step == LAST_BEAT_STEP));

  // Run starts
  logic       frame_start;
  logic       row_start;
  logic       flush_start;
  logic       run_start;
  logic       second_flush;
  logic [2:0] start_rows;
  logic [1:0] start_index;
  logic       start_output;

  assign frame_start  = !continuing && pixel_e0 && sof_e0 && !flush_pending;
  assign row_start    = !continuing && pixel_e0 && !sof_e0 && frame_open;
  assign flush_start  = !continuing && !frame_start && !row_start && flush_due && ((frame_open && rows >= 3'd2) || flush_pending);
  assign run_start    = frame_start || row_start || flush_start;
  assign second_flush = !frame_open;
  assign start_rows   = frame_start ? 3'd0 : rows;
  assign start_index  = frame_start ? 2'd0 : next_index;
  assign start_output = flush_start || start_rows >= 3'd2;

  // Format events
  logic ignored_beat;
  logic malformed_run;
  logic early_frame;
  logic short_frame;

  assign ignored_beat  = pixel_e0 && (continuing ? !beat_expected : !(frame_start || row_start));
  assign malformed_run = beat_expected && next_step == LAST_BEAT_STEP && (run_malformed || beat_faulty);
  assign early_frame   = frame_start && frame_open;
  assign short_frame   = flush_start && frame_open && rows < 3'd4;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step       <= 10'd0;
      continuing <= 1'b0;
    end else if (run_start) begin
      step       <= 10'd0;
      continuing <= 1'b1;
    end else if (continuing) begin
      step       <= next_step;
      continuing <= !closing_step;
    end
  end

  // Run parameters, held until the next run starts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_row    <= 1'b0;
      run_output <= 1'b0;
      run_first  <= 1'b0;
      run_pair   <= 2'd0;
      run_select <= '0;
    end else if (run_start) begin
      run_row    <= !flush_start;
      run_output <= start_output;
      run_first  <= frame_open && start_rows == 3'd2;
      run_pair   <= start_index;
      run_select <= select_rows(flush_start, second_flush, start_rows, start_index);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_malformed <= 1'b0;
    end else if (run_start) begin
      run_malformed <= last_e0;
    end else if (beat_expected && beat_faulty) begin
      run_malformed <= 1'b1;
    end
  end

  // Frame state. The timer counts from the last run start, and stops once
  // the second flush row has started. The flush comparison is made a cycle
  // early to keep it out of the run-start logic.
  logic [15:0] elapsed_next;

  assign elapsed_next = elapsed + 16'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_open    <= 1'b0;
      flush_pending <= 1'b0;
      rows          <= 3'd0;
      next_index    <= 2'd0;
      elapsed       <= 16'd0;
      period        <= 16'hFFFF;
      flush_due     <= 1'b0;
    end else begin
      if (frame_start) begin
        frame_open <= 1'b1;
        rows       <= 3'd1;
      end else if (row_start) begin
        rows <= (rows == 3'd4) ? rows : rows + 3'd1;
      end else if (flush_start) begin
        frame_open    <= 1'b0;
        flush_pending <= frame_open;
      end

      if (run_start) begin
        next_index <= start_index + 2'd1;
      end

      if (row_start) begin
        period <= elapsed;
      end

      if (run_start) begin
        elapsed <= 16'd1;
      end else if ((frame_open || flush_pending) && elapsed != 16'hFFFF) begin
        elapsed <= elapsed_next;
      end

      flush_due <= !run_start && elapsed_next == period;
    end
  end

  // ==========================================================================
  // Line buffer controls (E1)
  // ==========================================================================

  logic read_step;
  logic write_step;
  logic current_step;

  assign read_step    = run_start ? start_output : (continuing && run_output && !closing_step);
  assign write_step   = run_start ? !flush_start : beat_expected;
  assign current_step = run_start ? (!flush_start && start_output) : (beat_expected && run_output);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable_e1 <= 4'd0;
      frame_start_e1  <= 1'b0;
    end else begin
      write_enable_e1 <= write_step ? (4'd1 << (run_start ? start_index : run_pair)) : 4'd0;
      frame_start_e1  <= frame_start;
    end
  end

  assign read_address_e1 = step;

  // ==========================================================================
  // Step pipeline (E1 to E13)
  // ==========================================================================

  // Bit n of each pipe belongs to the step whose stage-n register loaded last.
  logic [12:1] output_pipe;
  logic [7:1]  read_pipe;
  logic [7:1]  current_pipe;
  logic [9:1]  first_pipe;
  logic [9:1]  second_pipe;
  logic [9:1]  border_pipe;

  logic output_step;
  logic second_step;
  logic border_step;

  assign output_step = run_start ? start_output : (continuing && run_output);
  assign second_step = continuing && run_output && step == 10'd0;
  assign border_step = continuing && run_output && closing_step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      output_pipe  <= '0;
      read_pipe    <= '0;
      current_pipe <= '0;
      first_pipe   <= '0;
      second_pipe  <= '0;
      border_pipe  <= '0;
    end else begin
      output_pipe  <= {output_pipe[11:1], output_step};
      read_pipe    <= {read_pipe[6:1], read_step};
      current_pipe <= {current_pipe[6:1], current_step};
      first_pipe   <= {first_pipe[8:1], run_start && start_output};
      second_pipe  <= {second_pipe[8:1], second_step};
      border_pipe  <= {border_pipe[8:1], border_step};
    end
  end

  // SRAM read enable (E1)
  assign read_enable_e1 = read_pipe[1];

  // ==========================================================================
  // Clock-gate conditions
  // ==========================================================================

  // Each gate has its own enable register beside it, loaded from these one
  // cycle ahead of the edges that it lets through.
  assign capture_busy       = |read_pipe[2:1];
  assign current_busy       = |current_pipe[2:1];
  assign lanes_busy         = |read_pipe[7:3];
  assign current_lanes_busy = |current_pipe[7:3];
  assign window_busy        = output_pipe[8];
  assign backend_busy       = |output_pipe[12:9];

  // ==========================================================================
  // Run-level controls at their stages
  // ==========================================================================

  // Current-row parity for the black levels (E4)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_odd_e4 <= 1'b0;
    end else if (first_pipe[3]) begin
      current_odd_e4 <= run_pair[0];
    end
  end

  // Window controls (E9)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_select_e9 <= '0;
    end else if (first_pipe[8]) begin
      row_select_e9 <= run_select;
    end
  end

  assign mirror_left_e9  = second_pipe[9];
  assign mirror_right_e9 = border_pipe[9];

  // Output row parity (E10)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      center_odd_e10 <= 1'b0;
    end else if (first_pipe[9]) begin
      center_odd_e10 <= run_pair[0];
    end
  end

  // Output sideband (E10 to E14)
  logic [14:10] valid_pipe;
  logic [14:10] sof_pipe;
  logic [14:10] last_pipe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_pipe <= '0;
      sof_pipe   <= '0;
      last_pipe  <= '0;
    end else begin
      valid_pipe <= {valid_pipe[13:10], output_pipe[9] && !first_pipe[9]};
      sof_pipe   <= {sof_pipe[13:10], second_pipe[9] && run_first};
      last_pipe  <= {last_pipe[13:10], border_pipe[9]};
    end
  end

  assign valid_e14 = valid_pipe[14];
  assign sof_e14   = sof_pipe[14];
  assign last_e14  = last_pipe[14];

  // ==========================================================================
  // Format error pulses
  // ==========================================================================

  // The four events exclude each other, so each takes its own cycle.
  logic [3:0] format_events;

  assign format_events = {ignored_beat, malformed_run, early_frame, short_frame};

  // Cleared by the self-test hold synchronously, as the other status outputs
  always_ff @(posedge clk or negedge status_rst_n) begin
    if (!status_rst_n) begin
      sts_format_error <= 1'b0;
    end else if (hold_next) begin
      sts_format_error <= 1'b0;
    end else begin
      sts_format_error <= |format_events;
    end
  end

  property one_event_per_cycle;
    @(posedge clk) !$isunknown(format_events) |-> $onehot0(format_events);
  endproperty

  assert property (one_event_per_cycle)
    else $error("dms_row_timing: two format events in one cycle");

endmodule
