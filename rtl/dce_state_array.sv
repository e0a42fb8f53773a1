// Mojarra-DCE state array

module dce_state_array
  import dce_pkg::*;
#(
  parameter int CONTEXTS = 256
) (
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 scan_en,

  // Read in the A stage
  input  logic                 arrive_load,
  input  logic                 arrive_read,
  input  logic                 arrive_accept,
  input  logic [7:0]           arrive_context,
  input  logic                 arrive_word_write,
  input  logic                 arrive_context_reset,
  input  logic                 prior_valid,
  input  logic [7:0]           packet_context,
  input  logic                 packet_word_write,

  // Merge in the R stage
  input  logic [WORD_BITS-1:0] merge_mask,
  input  logic [WORD_BITS-1:0] merge_value,
  output logic [WORD_BITS-1:0] state,
  output logic                 written,
  output logic [15:0]          parent_low_select,
  output logic [15:0]          parent_high_select,

  // Write at the end of the W stage
  input  logic                 write_request,
  input  logic [7:0]           write_context,
  input  logic [WORD_BITS-1:0] next_word
);
  localparam int FLAG_GROUP = 64;
  localparam int FLAG_GROUPS = (CONTEXTS + FLAG_GROUP - 1) / FLAG_GROUP;

  logic [CONTEXTS-1:0]    written_flag;
  logic [FLAG_GROUPS-1:0] written_enable_q;
  logic                   written_request_q;
  logic                   written_now;
  logic                   forward;
  logic [SLICES-1:0]      select_forward_q;
  logic [SLICES-1:0]      select_macro_q;
  logic [SLICES-1:0]      state_load_q;
  logic                   write_slot_q;
  logic                   chip_enable;
  logic [7:0]             address;
  logic [WORD_BITS-1:0]   merged_word;
  logic                   parent_clk;

  // Look up the written flag
  always_comb begin
    written_now = 1'b0;
    for (int c = 0; c < CONTEXTS; c++)
      written_now = written_now | (written_flag[c] & (arrive_context == 8'(c)));
  end

  // Compare with the packet one slot ahead
  // The A register still holds that packet until this read edge.
  assign forward = prior_valid & (packet_context == arrive_context);

  // Register the word select per slice
  // Each slice has its own copy on its own gate, so that synthesis keeps the
  // copies apart and no select drives more than one slice. A context reset
  // takes neither source, so its word is the reset word.
  for (genvar k = 0; k < SLICES; k++) begin : g_select
    logic select_clk;

    dce_clock_gate u_gate (
      .clk         (clk),
      .enable      (arrive_load),
      .test_enable (scan_en),
      .gated_clk   (select_clk)
    );

    always_ff @(posedge select_clk) begin
      select_forward_q[k] <= forward & !arrive_context_reset;
      select_macro_q[k] <= !forward & written_now & !arrive_context_reset;
    end
  end

  always_ff @(posedge clk) begin
    written <= written_now;
  end

  // Register written flag requests
  // The gates stay open for one edge after reset, so the write is also
  // qualified by the request flag, which reset clears.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      written_enable_q <= '1;
      written_request_q <= 1'b0;
    end else begin
      written_request_q <= arrive_accept & (arrive_word_write | arrive_context_reset);
      for (int g = 0; g < FLAG_GROUPS; g++)
        written_enable_q[g] <= arrive_accept & (arrive_word_write | arrive_context_reset)
                               & (32'(arrive_context) / FLAG_GROUP == g);
    end
  end

  // Store written flags in gated groups
  for (genvar g = 0; g < FLAG_GROUPS; g++) begin : g_written
    localparam int FIRST = g * FLAG_GROUP;
    localparam int COUNT = (CONTEXTS - FIRST < FLAG_GROUP) ? CONTEXTS - FIRST : FLAG_GROUP;

    logic             written_clk;
    logic [COUNT-1:0] flags;

    dce_clock_gate u_gate (
      .clk         (clk),
      .enable      (written_enable_q[g]),
      .test_enable (scan_en),
      .gated_clk   (written_clk)
    );

    always_ff @(posedge written_clk) begin
      for (int c = 0; c < COUNT; c++) begin
        if (!reset_n)
          flags[c] <= 1'b0;
        else if (written_request_q && packet_context == 8'(FIRST + c))
          flags[c] <= packet_word_write;
      end
    end

    assign written_flag[FIRST +: COUNT] = flags;
  end

  // Register the write slot
  always_ff @(posedge clk) begin
    if (!reset_n)
      write_slot_q <= 1'b0;
    else
      write_slot_q <= write_request;
  end

  // Drive the shared macro controls
  // Reads happen only on read edges and writes only on write edges, so the
  // two requests never meet.
  assign chip_enable = arrive_read | write_slot_q;
  assign address = write_slot_q ? write_context : arrive_context;

  always_ff @(posedge clk) begin
    for (int k = 0; k < SLICES; k++) begin
      if (!reset_n)
        state_load_q[k] <= 1'b1;
      else
        state_load_q[k] <= arrive_accept;
    end
  end

  // Store one slice per macro
  for (genvar k = 0; k < SLICES; k++) begin : g_slice
    logic                  state_clk;
    logic [SLICE_BITS-1:0] read_data;
    logic [SLICE_BITS-1:0] selected;
    logic [SLICE_BITS-1:0] merged;
    logic [SLICE_BITS-1:0] state_slice;

    dce_sram_sp256x64 u_sram (
      .clk          (clk),
      .scan_en      (scan_en),
      .chip_enable  (chip_enable),
      .write_enable (write_slot_q),
      .address      (address),
      .write_data   (next_word[SLICE_BITS*k +: SLICE_BITS]),
      .read_data    (read_data)
    );

    // Select forwarded word, reset word or macro data
    // AND-OR form, so that data of a deselected macro never reaches the word.
    assign selected = ({SLICE_BITS{select_forward_q[k]}} & next_word[SLICE_BITS*k +: SLICE_BITS])
                    | ({SLICE_BITS{select_macro_q[k]}} & read_data);

    // Merge configuration fields
    assign merged = (selected & ~merge_mask[SLICE_BITS*k +: SLICE_BITS]) | merge_value[SLICE_BITS*k +: SLICE_BITS];

    dce_clock_gate u_state_gate (
      .clk         (clk),
      .enable      (state_load_q[k]),
      .test_enable (scan_en),
      .gated_clk   (state_clk)
    );

    always_ff @(posedge state_clk) begin
      state_slice <= merged;
    end

    assign state[SLICE_BITS*k +: SLICE_BITS] = state_slice;
    assign merged_word[SLICE_BITS*k +: SLICE_BITS] = merged;
  end

  // Predecode the parent pointer for the M lookups
  // The R stage has room for the decode, which takes it out of the M stage.
  dce_clock_gate u_parent_gate (
    .clk         (clk),
    .enable      (state_load_q[0]),
    .test_enable (scan_en),
    .gated_clk   (parent_clk)
  );

  always_ff @(posedge parent_clk) begin
    parent_low_select <= 16'd1 << merged_word[PARENT_LOW_BIT +: 4];
    parent_high_select <= 16'd1 << merged_word[PARENT_HIGH_BIT +: 4];
  end
endmodule
