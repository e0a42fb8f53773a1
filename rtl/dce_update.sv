// Mojarra-DCE word update

module dce_update
  import dce_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 scan_en,

  // A stage, for profile writes
  input  logic                 arrive_accept,
  input  packet_t              arrive_packet,

  // A register and stage pulses
  input  packet_t              packet,
  input  logic                 new_second,
  input  logic                 r_valid,
  input  logic                 m_valid,

  // Configuration merge of the R stage
  output logic [WORD_BITS-1:0] merge_mask,
  output logic [WORD_BITS-1:0] merge_value,

  // Word and lookups of the M stage
  input  logic [WORD_BITS-1:0] state,
  input  logic                 written,
  input  logic                 parent_fail,
  input  logic [7:0]           grandparent,
  input  logic                 grandparent_valid,
  input  logic                 context_fail,

  // Requests to the state array and server table
  output logic                 write_request,
  output logic                 fail_request,
  output logic                 parent_request,

  // M registers
  output logic [WORD_BITS-1:0] next_word,
  output result_t              result
);
  localparam int RESULT_GROUPS = (RESULT_BITS + SLICE_BITS - 1) / SLICE_BITS;
  localparam int RESULT_GROUP = (RESULT_BITS + RESULT_GROUPS - 1) / RESULT_GROUPS;

  profile_t [PROFILES-1:0]      profiles;
  logic [PROFILES-1:0]          profile_load_q;
  logic                         profile_write_q;
  level_fields_t [LEVELS-1:0]   fields;
  level_fields_t [LEVELS-1:0]   fields_next;
  logic [LEVELS-1:0][31:0]      crc_next;
  logic [LEVELS-1:0][6:0]       defects;
  logic [LEVELS-1:0][6:0]       defects_before;
  logic [4:0]                   position;
  logic                         signature_start;
  logic                         signature_continue;
  logic                         signature_check;
  logic [4:0]                   position_next;
  logic [WORD_BITS-1:0]         next_word_d;
  logic [63:0]                  read_data;
  logic [LEVELS-1:0]            clear_levels;
  logic [LEVELS-1:0]            provision_levels;
  logic [47:0]                  config_data;
  logic [LEVELS*FIELD_BITS-1:0] fields_next_bits;
  logic [LEVELS*32-1:0]         crc_next_bits;
  logic [LEVELS-1:0]            operational;
  logic [LEVELS-1:0]            tim_action;
  logic [7:0]                   parent_context;
  result_t                      result_d;
  logic [SLICES-1:0]            next_load_q;
  logic [RESULT_GROUPS-1:0]     result_load_q;
  logic [RESULT_BITS-1:0]       result_bits_d;
  logic [RESULT_BITS-1:0]       result_bits_q;

  // Build merge mask and value from the configuration packet
  assign clear_levels = packet.clear;
  assign provision_levels = packet.provision;
  assign config_data = packet.data;

  always_comb begin
    merge_mask = '0;
    merge_value = '0;
    for (int l = 0; l < LEVELS; l++) begin
      // Return the running state of the level to reset
      for (int b = 0; b < 32; b++)
        merge_mask[SLICE_BITS*l + b] = clear_levels[l];
      for (int b = 0; b < 37; b++)
        merge_mask[field_bit(l, b)] = clear_levels[l];

      // Replace the provisioned fields
      for (int b = 0; b < 32; b++) begin
        merge_mask[SLICE_BITS*l + 32 + b] = provision_levels[l];
        merge_value[SLICE_BITS*l + 32 + b] = provision_levels[l] & config_data[8 + b];
      end
      for (int b = 0; b < 4; b++) begin
        merge_mask[field_bit(l, 37 + b)] = provision_levels[l];
        merge_value[field_bit(l, 37 + b)] = provision_levels[l] & config_data[40 + b];
      end
      if (l > 0) begin
        for (int b = 0; b < 3; b++) begin
          merge_mask[RANK_BIT + 3*(l-1) + b] = provision_levels[l];
          merge_value[RANK_BIT + 3*(l-1) + b] = provision_levels[l] & config_data[44 + b];
        end
      end
    end

    // Replace the parent pointer
    merge_mask[PARENT_VALID_BIT] = packet.parent_write;
    merge_value[PARENT_VALID_BIT] = packet.parent_write & config_data[16];
    for (int b = 0; b < 4; b++) begin
      merge_mask[PARENT_LOW_BIT + b] = packet.parent_write;
      merge_value[PARENT_LOW_BIT + b] = packet.parent_write & config_data[8 + b];
      merge_mask[PARENT_HIGH_BIT + b] = packet.parent_write;
      merge_value[PARENT_HIGH_BIT + b] = packet.parent_write & config_data[12 + b];
    end
  end

  // Register profile write requests
  // The gates stay open for one edge after reset, so the write is also
  // qualified by a request flag, which reset clears.
  always_ff @(posedge clk) begin
    if (!reset_n)
      profile_write_q <= 1'b0;
    else
      profile_write_q <= arrive_accept & arrive_packet.profile_write;
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < PROFILES; k++) begin
      if (!reset_n)
        profile_load_q[k] <= 1'b1;
      else
        profile_load_q[k] <= arrive_accept & arrive_packet.profile_write & (arrive_packet.data[9:8] == 2'(k));
    end
  end

  // Store the monitor profiles
  for (genvar k = 0; k < PROFILES; k++) begin : g_profile
    logic profile_clk;

    dce_clock_gate u_gate (
      .clk         (clk),
      .enable      (profile_load_q[k]),
      .test_enable (scan_en),
      .gated_clk   (profile_clk)
    );

    profile_t entry;

    always_ff @(posedge profile_clk) begin
      if (!reset_n) begin
        entry <= '0;
      end else if (profile_write_q) begin
        entry.degthr <= packet.data[31:12];
        entry.degm <= packet.data[35:32];
        entry.tim_enable <= packet.data[36];
      end
    end

    assign profiles[k] = entry;
  end

  // Follow the trail trace position
  assign position = state[POSITION_BIT +: 5];
  assign signature_start = packet.position_start;
  assign signature_continue = packet.position_run & (position == packet.position);
  assign signature_check = signature_continue & packet.position_last;

  always_comb begin
    if (signature_start)
      position_next = 5'd1;
    else if (signature_continue && !packet.position_last)
      position_next = packet.position_next;
    else
      position_next = 5'd0;
  end

  // Run the seven level monitors
  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    assign fields[l] = level_fields(state, l);

    dce_level_monitor #(
      .LEVEL (l)
    ) u_monitor (
      .fields             (fields[l]),
      .crc                (state[SLICE_BITS*l +: 32]),
      .expected           (state[SLICE_BITS*l + 32 +: 32]),
      .terms              (packet.terms[l]),
      .record             (packet.record),
      .new_second         (new_second),
      .signature_start    (signature_start),
      .signature_continue (signature_continue),
      .signature_check    (signature_check),
      .profiles           (profiles),
      .fields_next        (fields_next[l]),
      .crc_next           (crc_next[l]),
      .defects            (defects[l]),
      .defects_before     (defects_before[l])
    );

    assign operational[l] = fields[l].mode[1];
    assign tim_action[l] = fields[l].mode != 2'd3;
    assign fields_next_bits[FIELD_BITS*l +: FIELD_BITS] = fields_next[l];
    assign crc_next_bits[32*l +: 32] = crc_next[l];
  end

  // Assemble the next word
  always_comb begin
    next_word_d = state;
    for (int l = 0; l < LEVELS; l++) begin
      next_word_d[SLICE_BITS*l +: 32] = crc_next_bits[32*l +: 32];
      for (int b = 0; b < FIELD_BITS; b++)
        next_word_d[field_bit(l, b)] = fields_next_bits[FIELD_BITS*l + b];
    end
    if (packet.record)
      next_word_d[POSITION_BIT +: 5] = position_next;
  end

  // Take the parent from the word
  assign parent_context = {state[PARENT_HIGH_BIT +: 4], state[PARENT_LOW_BIT +: 4]};

  // Select the read data
  always_comb begin
    read_data = '0;
    if (packet.data[3:0] < 4'd12)
      read_data = state[SLICE_BITS*packet.data[3:0] +: SLICE_BITS];
    else if (packet.data[3:0] == 4'd12)
      read_data[10:0] = {state[PARENT_VALID_BIT], parent_context, context_fail, written};
    else
      read_data[24:0] = profiles[packet.data[9:8]];
  end

  // Request writes of the W stage
  assign write_request = m_valid & packet.word_write;
  assign fail_request = m_valid & (packet.record | packet.context_reset);
  assign parent_request = m_valid & (packet.parent_write | packet.context_reset);

  // Collect the M results
  always_comb begin
    result_d.context_id = packet.context_id;
    result_d.mfas = packet.mfas;
    result_d.record = packet.record;
    result_d.read = packet.read;
    result_d.sets_pending = packet.sets_pending;
    result_d.read_select = packet.data[3:0];
    result_d.read_data = read_data;
    result_d.defects = defects;
    result_d.defects_before = defects_before;
    result_d.operational = operational;
    result_d.tim_action = tim_action;
    result_d.rank = state[RANK_BIT +: 18];
    result_d.parent_valid = state[PARENT_VALID_BIT];
    result_d.parent = parent_context;
    result_d.parent_fail = parent_fail;
    result_d.grandparent = grandparent;
    result_d.grandparent_valid = grandparent_valid;
  end

  // Register next word and results
  always_ff @(posedge clk) begin
    for (int k = 0; k < SLICES; k++) begin
      if (!reset_n)
        next_load_q[k] <= 1'b1;
      else
        next_load_q[k] <= r_valid;
    end
    for (int g = 0; g < RESULT_GROUPS; g++) begin
      if (!reset_n)
        result_load_q[g] <= 1'b1;
      else
        result_load_q[g] <= r_valid;
    end
  end

  for (genvar k = 0; k < SLICES; k++) begin : g_next
    logic next_clk;

    dce_clock_gate u_gate (
      .clk         (clk),
      .enable      (next_load_q[k]),
      .test_enable (scan_en),
      .gated_clk   (next_clk)
    );

    logic [SLICE_BITS-1:0] next_slice;

    always_ff @(posedge next_clk) begin
      next_slice <= next_word_d[SLICE_BITS*k +: SLICE_BITS];
    end

    assign next_word[SLICE_BITS*k +: SLICE_BITS] = next_slice;
  end

  assign result_bits_d = result_d;

  for (genvar g = 0; g < RESULT_GROUPS; g++) begin : g_result
    localparam int FIRST = g * RESULT_GROUP;
    localparam int COUNT = (RESULT_BITS - FIRST < RESULT_GROUP) ? RESULT_BITS - FIRST : RESULT_GROUP;

    logic result_clk;

    dce_clock_gate u_gate (
      .clk         (clk),
      .enable      (result_load_q[g]),
      .test_enable (scan_en),
      .gated_clk   (result_clk)
    );

    logic [COUNT-1:0] result_group;

    always_ff @(posedge result_clk) begin
      result_group <= result_bits_d[FIRST +: COUNT];
    end

    assign result_bits_q[FIRST +: COUNT] = result_group;
  end

  assign result = result_bits_q;
endmodule
