// Mojarra-DCE ingress

module dce_ingress
  import dce_pkg::*;
#(
  parameter int CONTEXTS = 256
) (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  // Record input pins
  input  logic         rec_valid,
  input  logic [1:0]   rec_kind,
  input  logic [127:0] rec_data,
  input  logic         rec_second,
  output logic         rec_ready,

  // A stage
  output logic         arrive_load,
  output logic         arrive_read,
  output logic         arrive_accept,
  output packet_t      arrive_packet,
  input  logic         second_seen,

  // A register, held from the read edge for R and M
  output packet_t      packet,
  output logic         new_second,

  // Stage valid pulses
  output logic         r_valid,
  output logic         m_valid,
  output logic         w_valid,
  output logic         o_valid,

  // Engine errors
  output logic         error_valid,
  output logic [3:0]   error_code,
  output logic [1:0]   error_kind,
  output logic [7:0]   error_context,
  output logic         sampling
);
  localparam int INPUT_BITS = 130;
  localparam int REGISTER_BITS = PACKET_BITS + 1;
  localparam int GROUP_LIMIT = 64;
  localparam int INPUT_GROUPS = (INPUT_BITS + GROUP_LIMIT - 1) / GROUP_LIMIT;
  localparam int INPUT_GROUP = (INPUT_BITS + INPUT_GROUPS - 1) / INPUT_GROUPS;
  localparam int REGISTER_GROUPS = (REGISTER_BITS + GROUP_LIMIT - 1) / GROUP_LIMIT;
  localparam int REGISTER_GROUP = (REGISTER_BITS + REGISTER_GROUPS - 1) / REGISTER_GROUPS;

  logic                       read_edge_q;
  logic                       rec_valid_q;
  logic                       spacing_q;
  logic                       boundary_q;
  logic [INPUT_BITS-1:0]      input_q;
  logic [INPUT_BITS-1:0]      pins;
  logic                       input_load;
  logic [9:0]                 sampled_q;
  logic                       sampled_clk;
  logic                       wait_valid_q;
  logic                       wait_boundary_q;
  logic [REGISTER_GROUPS-1:0] register_load_q;
  logic [REGISTER_BITS-1:0]   register_d;
  logic [REGISTER_BITS-1:0]   register_q;

  logic [1:0]                 input_kind;
  logic [127:0]               input_data;
  logic [3:0]                 check_code;
  logic                       input_accept;
  logic [3:0]                 target;
  logic                       config_packet;
  logic [5:0]                 position;
  logic [31:0]                start_term;
  logic [LEVELS-1:0]          provision;
  level_terms_t [LEVELS-1:0]  terms;

  // Report ready out of reset
  always_ff @(posedge clk) begin
    if (!reset_n)
      rec_ready <= 1'b0;
    else
      rec_ready <= 1'b1;
  end

  // Run the slot phase
  // read_edge_q is high in every cycle that ends on a macro read edge.
  always_ff @(posedge clk) begin
    if (!reset_n)
      read_edge_q <= 1'b0;
    else
      read_edge_q <= !read_edge_q;
  end

  // Sample packet presence and spacing
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rec_valid_q <= 1'b0;
      spacing_q <= 1'b0;
    end else begin
      rec_valid_q <= rec_valid & rec_ready;
      spacing_q <= rec_valid & rec_ready & rec_valid_q;
    end
  end

  // Capture the packet at the pins
  // The register keeps its packet when the next one breaks the spacing rule,
  // so a packet that waits for its read edge needs no second copy. The clock
  // gate takes rec_valid itself, which has the input budget's slack.
  assign pins = {rec_kind, rec_data};
  assign input_load = rec_valid & !rec_valid_q;

  for (genvar g = 0; g < INPUT_GROUPS; g++) begin : g_input
    localparam int FIRST = g * INPUT_GROUP;
    localparam int COUNT = (INPUT_BITS - FIRST < INPUT_GROUP) ? INPUT_BITS - FIRST : INPUT_GROUP;

    logic             input_clk;
    logic [COUNT-1:0] group_q;

    dce_clock_gate u_gate (
      .clk         (clk),
      .enable      (input_load),
      .test_enable (scan_en),
      .gated_clk   (input_clk)
    );

    always_ff @(posedge input_clk) begin
      group_q <= pins[FIRST +: COUNT];
    end

    assign input_q[FIRST +: COUNT] = group_q;
  end

  assign input_kind = input_q[129:128];
  assign input_data = input_q[127:0];

  // Keep kind and context of every sampled packet for its error report
  dce_clock_gate u_sampled_gate (
    .clk         (clk),
    .enable      (rec_valid),
    .test_enable (scan_en),
    .gated_clk   (sampled_clk)
  );

  always_ff @(posedge sampled_clk) begin
    sampled_q <= {rec_kind, rec_data[7:0]};
  end

  // Check the packet in the cycle after it is sampled
  always_comb begin
    target = input_data[11:8];
    if (spacing_q)
      check_code = 4'd1;
    else if (input_kind == 2'd3)
      check_code = 4'd2;
    else if ({1'b0, input_data[7:0]} >= 9'(CONTEXTS))
      check_code = 4'd3;
    else if (input_kind == KIND_CONFIG && target == 4'd1 && {1'b0, input_data[23:16]} >= 9'(CONTEXTS))
      check_code = 4'd4;
    else if (input_kind == KIND_CONFIG && (target >= 4'd4 || (target == 4'd0 && input_data[14:12] == 3'd7)))
      check_code = 4'd5;
    else if (input_kind == KIND_READ && input_data[11:9] == 3'b111)
      check_code = 4'd6;
    else
      check_code = 4'd0;
  end

  assign input_accept = rec_valid_q & (check_code == 4'd0);

  // Report the failing check
  assign error_valid = rec_valid_q & (check_code != 4'd0);
  assign error_code = check_code;
  assign error_kind = sampled_q[9:8];
  assign error_context = sampled_q[7:0];

  assign sampling = rec_valid & rec_ready;

  // Hold a second boundary for the next accepted packet
  always_ff @(posedge clk) begin
    if (!reset_n)
      boundary_q <= 1'b0;
    else
      boundary_q <= (rec_second & rec_ready) | (boundary_q & !input_accept);
  end

  // Let a packet wait one cycle for its read edge
  always_ff @(posedge clk) begin
    if (!reset_n)
      wait_valid_q <= 1'b0;
    else
      wait_valid_q <= input_accept & !read_edge_q;
  end

  always_ff @(posedge clk) begin
    wait_boundary_q <= boundary_q;
  end

  // Present the packet of the A stage
  assign arrive_accept = wait_valid_q | (input_accept & read_edge_q);

  // Read the macros for any packet in the A stage
  // A packet that fails its checks is read too, which keeps the checks out
  // of the chip enable path; nothing uses its word.
  assign arrive_read = wait_valid_q | (rec_valid_q & !spacing_q & read_edge_q);

  // Decode kind and configuration target
  assign config_packet = input_kind == KIND_CONFIG;
  assign position = input_data[13:8];
  assign start_term = crc_shift(32'hFFFF_FFFF);

  always_comb begin
    arrive_packet.context_id = input_data[7:0];
    arrive_packet.mfas = input_data[15:8];
    arrive_packet.record = input_kind == KIND_RECORD;
    arrive_packet.read = input_kind == KIND_READ;
    arrive_packet.sets_pending = config_packet && input_data[11:8] != 4'd2;
    arrive_packet.word_write = input_kind == KIND_RECORD || (config_packet && input_data[11:9] == 3'd0);
    arrive_packet.context_reset = config_packet && input_data[11:8] == 4'd3;
    arrive_packet.parent_write = config_packet && input_data[11:8] == 4'd1;
    arrive_packet.profile_write = config_packet && input_data[11:8] == 4'd2;
    arrive_packet.provision = provision;
    arrive_packet.clear = provision & {LEVELS{input_data[55]}};
    arrive_packet.boundary = wait_valid_q ? wait_boundary_q : boundary_q;

    // Decode the trail trace position
    arrive_packet.position_start = position == 6'd0;
    arrive_packet.position_run = !position[5] && position != 6'd0;
    arrive_packet.position_last = position == 6'd31;
    arrive_packet.position = position[4:0];
    arrive_packet.position_next = position[4:0] + 5'd1;
    arrive_packet.data = input_data[55:8];

    arrive_packet.terms = terms;
  end

  // Select the provisioned level
  assign provision = (config_packet && input_data[11:8] == 4'd0) ? LEVELS'(1 << input_data[14:12]) : '0;

  // Compute record-only terms of every level
  for (genvar l = 0; l < LEVELS; l++) begin : g_terms
    assign terms[l] = {input_data[16*l+16 +: 3],
                       input_data[16*l+19],
                       input_data[16*l+20 +: 4] != 4'd0,
                       crc_byte_term(input_data[16*l+24 +: 8]) ^ (start_term & {32{position == 6'd0}})};
  end

  // Load the A register on the read edge
  assign register_d = {arrive_packet.boundary | !second_seen, arrive_packet};

  always_ff @(posedge clk) begin
    for (int g = 0; g < REGISTER_GROUPS; g++) begin
      if (!reset_n)
        register_load_q[g] <= 1'b1;
      else
        register_load_q[g] <= !read_edge_q & ((rec_valid & rec_ready) | rec_valid_q);
    end
  end

  for (genvar g = 0; g < REGISTER_GROUPS; g++) begin : g_register
    localparam int FIRST = g * REGISTER_GROUP;
    localparam int COUNT = (REGISTER_BITS - FIRST < REGISTER_GROUP) ? REGISTER_BITS - FIRST : REGISTER_GROUP;

    logic             register_clk;
    logic [COUNT-1:0] group_q;

    dce_clock_gate u_gate (
      .clk         (clk),
      .enable      (register_load_q[g]),
      .test_enable (scan_en),
      .gated_clk   (register_clk)
    );

    always_ff @(posedge register_clk) begin
      group_q <= register_d[FIRST +: COUNT];
    end

    assign register_q[FIRST +: COUNT] = group_q;
  end

  assign arrive_load = register_load_q[0];
  assign packet = register_q[PACKET_BITS-1:0];
  assign new_second = register_q[PACKET_BITS];

  // Pass the packet's slot down the stages
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      r_valid <= 1'b0;
      m_valid <= 1'b0;
      w_valid <= 1'b0;
      o_valid <= 1'b0;
    end else begin
      r_valid <= arrive_accept;
      m_valid <= r_valid;
      w_valid <= m_valid;
      o_valid <= w_valid;
    end
  end
endmodule
