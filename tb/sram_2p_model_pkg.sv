// ============================================================================
// sram_2p_model_pkg.sv
// Fault selection and access record of the SRAM model
// ============================================================================

package sram_2p_model_pkg;

  // ==========================================================================
  // Planted fault
  // ==========================================================================

  localparam int FAULT_NONE    = 0;
  localparam int FAULT_STUCK_0 = 1;
  localparam int FAULT_STUCK_1 = 2;
  localparam int FAULT_ADDRESS = 3;

  // Macro index as in the result bits: 2k for the high-gain SRAM of pair k,
  // 2k+1 for the low-gain one. A stuck fault holds one bit of one word. An
  // address fault sends every access of fault_address, on both ports, to
  // the word whose address differs in bit fault_bit.
  int fault_macro   = -1;
  int fault_kind    = FAULT_NONE;
  int fault_address = 0;
  int fault_bit     = 0;

  function automatic void plant(input int macro, input int kind, input int address, input int bit_index);
    fault_macro   = macro;
    fault_kind    = kind;
    fault_address = address;
    fault_bit     = bit_index;
  endfunction

  function automatic void clear();
    plant(-1, FAULT_NONE, 0, 0);
  endfunction

  // ==========================================================================
  // Instances
  // ==========================================================================

  localparam int MACROS = 8;

  int instances [MACROS] = '{default: 0};
  int unplaced           = 0;

  // Index from the instance path, in the RTL (g_pair[1].u_low.u_macro) and in
  // a flat netlist, whose escaped names hold the same text.
  function automatic int macro_index(input string path);
    int pair = -1;
    int side = -1;

    for (int position = 0; position < path.len(); position++) begin
      if (pair < 0 && position + 8 < path.len() && path.substr(position, position + 6) == "g_pair[" &&
          path[position + 8] == "]" && path[position + 7] >= "0" && path[position + 7] <= "3") begin
        pair = path[position + 7] - "0";
      end
      else if (pair >= 0 && side < 0) begin
        if (path.substr(position, position + 5) == "u_high") side = 0;
        if (path.substr(position, position + 4) == "u_low") side = 1;
      end
    end
    return (pair >= 0 && side >= 0) ? 2 * pair + side : -1;
  endfunction

  function automatic void register(input int macro);
    if (macro >= 0 && macro < MACROS) begin
      instances[macro]++;
    end
    else begin
      unplaced++;
    end
  endfunction

  // ==========================================================================
  // Access record
  // ==========================================================================

  // The bench copies its cycle count here, so an access is placed at the edge
  // that ends that cycle. Accesses are recorded while observing is high, and
  // rule breaks while watching is high.
  bit     observing   = 1'b0;
  bit     watching    = 1'b0;
  longint bench_cycle = 0;

  localparam int MAX_ELEMENTS = 32;

  // Per macro: operations under test, their first and last edge, and rule
  // breaks seen at the pins
  int     operations        [MACROS];
  longint first_edge        [MACROS];
  longint last_edge         [MACROS];
  int     shared_edges      [MACROS];
  int     wrong_masks       [MACROS];
  int     enable_changes    [MACROS] = '{default: 0};
  int     functional_access [MACROS] = '{default: 0};

  // Per macro, the elements as seen: each is a run of word visits with one
  // pattern (write-only, read then write, or read-only), one written value
  // and one address direction.
  int          element_count     [MACROS];
  int          element_pattern   [MACROS][MAX_ELEMENTS];
  logic [23:0] element_value     [MACROS][MAX_ELEMENTS];
  int          element_direction [MACROS][MAX_ELEMENTS];
  int          element_first     [MACROS][MAX_ELEMENTS];
  int          element_last      [MACROS][MAX_ELEMENTS];
  int          element_words     [MACROS][MAX_ELEMENTS];

  localparam int PATTERN_WRITE      = 1;
  localparam int PATTERN_READ       = 2;
  localparam int PATTERN_READ_WRITE = 3;

  // Word visit under way
  int          visit_address [MACROS];
  int          visit_pattern [MACROS];
  logic [23:0] visit_value   [MACROS];
  longint      previous_edge [MACROS];

  function automatic void start_record();
    for (int macro = 0; macro < MACROS; macro++) begin
      operations[macro]        = 0;
      first_edge[macro]        = -1;
      last_edge[macro]         = -1;
      shared_edges[macro]      = 0;
      wrong_masks[macro]       = 0;
      element_count[macro]     = 0;
      visit_address[macro]     = -1;
      visit_pattern[macro]     = 0;
      visit_value[macro]       = '0;
      previous_edge[macro]     = -1;
    end
    observing = 1'b1;
  endfunction

  function automatic void stop_record();
    for (int macro = 0; macro < MACROS; macro++) begin
      close_visit(macro);
    end
    observing = 1'b0;
  endfunction

  // A finished visit extends the last element when it has the same pattern
  // and value and continues its address run, and starts a new one otherwise.
  function automatic void close_visit(input int macro);
    int index;
    int step;

    if (visit_pattern[macro] == 0) return;
    index = element_count[macro] - 1;
    step  = index >= 0 ? visit_address[macro] - element_last[macro][index] : 0;
    if (index >= 0 && element_pattern[macro][index] == visit_pattern[macro] &&
        element_value[macro][index] == visit_value[macro] &&
        (step == 1 || step == -1) &&
        (element_direction[macro][index] == 0 || element_direction[macro][index] == step)) begin
      element_direction[macro][index] = step;
      element_last[macro][index]      = visit_address[macro];
      element_words[macro][index]++;
    end
    else if (element_count[macro] < MAX_ELEMENTS) begin
      index = element_count[macro]++;
      element_pattern[macro][index]   = visit_pattern[macro];
      element_value[macro][index]     = visit_value[macro];
      element_direction[macro][index] = 0;
      element_first[macro][index]     = visit_address[macro];
      element_last[macro][index]      = visit_address[macro];
      element_words[macro][index]     = 1;
    end
    visit_pattern[macro] = 0;
  endfunction

  // One access through the BIST inputs, in the order of the edges. A read
  // after a write, or an access of another address, starts a new visit.
  function automatic void record_access(input int macro, input bit write, input int address,
                                        input logic [31:0] data, input logic [31:0] mask);
    longint edge_number;

    if (!observing || macro < 0 || macro >= MACROS) return;
    edge_number = bench_cycle + 1;
    if (edge_number == previous_edge[macro]) shared_edges[macro]++;
    previous_edge[macro] = edge_number;
    if (first_edge[macro] < 0) first_edge[macro] = edge_number;
    last_edge[macro] = edge_number;
    operations[macro]++;
    if (write && mask !== 32'h00FF_FFFF) wrong_masks[macro]++;

    if (address != visit_address[macro] || (!write && visit_pattern[macro] != 0 &&
                                             visit_pattern[macro] != PATTERN_READ)) begin
      close_visit(macro);
    end
    visit_address[macro] = address;
    if (write) begin
      visit_pattern[macro] = visit_pattern[macro] == PATTERN_READ ? PATTERN_READ_WRITE : PATTERN_WRITE;
      visit_value[macro]   = data[23:0];
    end
    else begin
      visit_pattern[macro] = PATTERN_READ;
      visit_value[macro]   = '0;
    end
  endfunction

  function automatic void record_enable_change(input int macro);
    if (watching && macro >= 0 && macro < MACROS) enable_changes[macro]++;
  endfunction

  function automatic void record_functional_access(input int macro);
    if (watching && macro >= 0 && macro < MACROS) functional_access[macro]++;
  endfunction

endpackage
