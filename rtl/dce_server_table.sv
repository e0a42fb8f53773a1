// Mojarra-DCE server table

module dce_server_table #(
  parameter int CONTEXTS = 256
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,

  // Second flags, looked up in the A stage and written at the end of R
  input  logic        arrive_accept,
  input  logic [7:0]  arrive_context,
  input  logic        arrive_record,
  input  logic        arrive_boundary,
  output logic        second_seen,
  input  logic [7:0]  packet_context,
  input  logic        packet_record,
  input  logic        packet_boundary,

  // Lookups of the M stage
  input  logic [15:0] parent_low_select,
  input  logic [15:0] parent_high_select,
  output logic        parent_fail,
  output logic [7:0]  grandparent,
  output logic        grandparent_valid,
  output logic        context_fail,

  // Lookup of the W stage
  input  logic [7:0]  grandparent_context,
  output logic        grandparent_fail,

  // Server-fail and parent writes, requested in M, written at the end of W
  input  logic        fail_request,
  input  logic        parent_request,
  input  logic [7:0]  request_context,
  input  logic [7:0]  write_context,
  input  logic        fail_value,
  input  logic [8:0]  parent_value,

  // Pending flags, looked up in W, requested in O, written a cycle later
  input  logic [7:0]  pending_context,
  output logic        pending_now,
  output logic        pending,
  input  logic        pending_request,
  input  logic        pending_value,

  // FIFO write side in reset
  input  logic        pending_set
);
  localparam int FLAG_GROUP = 64;
  localparam int FLAG_GROUPS = (CONTEXTS + FLAG_GROUP - 1) / FLAG_GROUP;
  localparam int PARENT_GROUP = 7;
  localparam int PARENT_GROUPS = (CONTEXTS + PARENT_GROUP - 1) / PARENT_GROUP;

  logic [CONTEXTS-1:0] seen;
  logic [CONTEXTS-1:0] server_fail;
  logic [CONTEXTS-1:0] pending_flag;
  logic [8:0]          parent_entry [CONTEXTS];
  logic [CONTEXTS-1:0] parent_hit;

  logic [FLAG_GROUPS-1:0]   seen_enable_q;
  logic                     seen_request_q;
  logic                     fail_request_q;
  logic                     parent_request_q;
  logic                     pending_request_q;
  logic [FLAG_GROUPS-1:0]   fail_enable_q;
  logic [PARENT_GROUPS-1:0] parent_enable_q;
  logic [FLAG_GROUPS-1:0]   pending_enable_q;
  logic [7:0]               pending_context_q;
  logic                     pending_set_q;
  logic                     pending_lookup;
  logic                     pending_forward;

  // Register the requests
  // The gates stay open for one edge after reset, so every write is also
  // qualified by its request flag, which reset clears.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      seen_request_q <= 1'b0;
      fail_request_q <= 1'b0;
      parent_request_q <= 1'b0;
      pending_request_q <= 1'b0;
    end else begin
      seen_request_q <= arrive_accept & (arrive_boundary | arrive_record);
      fail_request_q <= fail_request;
      parent_request_q <= parent_request;
      pending_request_q <= pending_request;
    end
  end

  // Open second flag groups
  // A boundary clears every flag, so it opens every group.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      seen_enable_q <= '1;
    end else begin
      for (int g = 0; g < FLAG_GROUPS; g++)
        seen_enable_q[g] <= arrive_accept & (arrive_boundary | (arrive_record & (32'(arrive_context) / FLAG_GROUP == g)));
    end
  end

  // Open server-fail and parent groups
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fail_enable_q <= '1;
      parent_enable_q <= '1;
    end else begin
      for (int g = 0; g < FLAG_GROUPS; g++)
        fail_enable_q[g] <= fail_request & (32'(request_context) / FLAG_GROUP == g);
      for (int g = 0; g < PARENT_GROUPS; g++)
        parent_enable_q[g] <= parent_request & (32'(request_context) / PARENT_GROUP == g);
    end
  end

  // Open pending groups
  // Every group opens while the core or the FIFO write side is in reset, on
  // the same edges as the registered set below.
  always_ff @(posedge clk) begin
    if (!reset_n || pending_set) begin
      pending_enable_q <= '1;
    end else begin
      for (int g = 0; g < FLAG_GROUPS; g++)
        pending_enable_q[g] <= pending_request & (32'(pending_context) / FLAG_GROUP == g);
    end
  end

  always_ff @(posedge clk) begin
    pending_context_q <= pending_context;
  end

  // Register the set of every pending flag
  always_ff @(posedge clk) begin
    pending_set_q <= !reset_n | pending_set;
  end

  // Store one-bit flags in gated groups
  for (genvar g = 0; g < FLAG_GROUPS; g++) begin : g_flags
    localparam int FIRST = g * FLAG_GROUP;
    localparam int COUNT = (CONTEXTS - FIRST < FLAG_GROUP) ? CONTEXTS - FIRST : FLAG_GROUP;

    logic             seen_clk;
    logic             fail_clk;
    logic             pending_clk;
    logic [COUNT-1:0] seen_group;
    logic [COUNT-1:0] fail_group;
    logic [COUNT-1:0] pending_group;

    dce_clock_gate u_seen_gate (
      .clk         (clk),
      .enable      (seen_enable_q[g]),
      .test_enable (scan_en),
      .gated_clk   (seen_clk)
    );

    dce_clock_gate u_fail_gate (
      .clk         (clk),
      .enable      (fail_enable_q[g]),
      .test_enable (scan_en),
      .gated_clk   (fail_clk)
    );

    dce_clock_gate u_pending_gate (
      .clk         (clk),
      .enable      (pending_enable_q[g]),
      .test_enable (scan_en),
      .gated_clk   (pending_clk)
    );

    // Set own flag, clear all at a boundary
    always_ff @(posedge seen_clk) begin
      for (int c = 0; c < COUNT; c++) begin
        if (!reset_n)
          seen_group[c] <= 1'b0;
        else if (seen_request_q && packet_context == 8'(FIRST + c))
          seen_group[c] <= packet_record | (seen_group[c] & !packet_boundary);
        else if (seen_request_q && packet_boundary)
          seen_group[c] <= 1'b0;
      end
    end

    // Write server-fail flag
    always_ff @(posedge fail_clk) begin
      for (int c = 0; c < COUNT; c++) begin
        if (!reset_n)
          fail_group[c] <= 1'b0;
        else if (fail_request_q && write_context == 8'(FIRST + c))
          fail_group[c] <= fail_value;
      end
    end

    // Set all or write pending flag
    always_ff @(posedge pending_clk) begin
      for (int c = 0; c < COUNT; c++) begin
        if (pending_set_q)
          pending_group[c] <= 1'b1;
        else if (pending_request_q && pending_context_q == 8'(FIRST + c))
          pending_group[c] <= pending_value;
      end
    end

    assign seen[FIRST +: COUNT] = seen_group;
    assign server_fail[FIRST +: COUNT] = fail_group;
    assign pending_flag[FIRST +: COUNT] = pending_group;
  end

  // Store parent copies in gated groups
  for (genvar g = 0; g < PARENT_GROUPS; g++) begin : g_parents
    localparam int FIRST = g * PARENT_GROUP;
    localparam int COUNT = (CONTEXTS - FIRST < PARENT_GROUP) ? CONTEXTS - FIRST : PARENT_GROUP;

    logic       parent_clk;
    logic [8:0] entry [COUNT];

    dce_clock_gate u_parent_gate (
      .clk         (clk),
      .enable      (parent_enable_q[g]),
      .test_enable (scan_en),
      .gated_clk   (parent_clk)
    );

    // Write parent and valid bit
    always_ff @(posedge parent_clk) begin
      for (int c = 0; c < COUNT; c++) begin
        if (!reset_n)
          entry[c] <= '0;
        else if (parent_request_q && write_context == 8'(FIRST + c))
          entry[c] <= parent_value;
      end
    end

    for (genvar c = 0; c < COUNT; c++) begin : g_entry
      assign parent_entry[FIRST + c] = entry[c];
    end
  end

  // Look up the second flag
  always_comb begin
    second_seen = 1'b0;
    for (int c = 0; c < CONTEXTS; c++)
      second_seen = second_seen | (seen[c] & (arrive_context == 8'(c)));
  end

  // Look up parent flag and grandparent
  always_comb begin
    parent_fail = 1'b0;
    grandparent = '0;
    grandparent_valid = 1'b0;
    for (int c = 0; c < CONTEXTS; c++) begin
      parent_hit[c] = parent_low_select[c % 16] & parent_high_select[c / 16];
      parent_fail = parent_fail | (server_fail[c] & parent_hit[c]);
      grandparent = grandparent | (parent_entry[c][7:0] & {8{parent_hit[c]}});
      grandparent_valid = grandparent_valid | (parent_entry[c][8] & parent_hit[c]);
    end
  end

  // Look up own flag for read requests
  always_comb begin
    context_fail = 1'b0;
    for (int c = 0; c < CONTEXTS; c++)
      context_fail = context_fail | (server_fail[c] & (packet_context == 8'(c)));
  end

  // Look up grandparent flag
  always_comb begin
    grandparent_fail = 1'b0;
    for (int c = 0; c < CONTEXTS; c++)
      grandparent_fail = grandparent_fail | (server_fail[c] & (grandparent_context == 8'(c)));
  end

  // Look up pending flag
  always_comb begin
    pending_lookup = 1'b0;
    for (int c = 0; c < CONTEXTS; c++)
      pending_lookup = pending_lookup | (pending_flag[c] & (pending_context == 8'(c)));
  end

  // Take the flag of the packet one slot ahead, written at the end of this cycle
  // The set of every flag at the same edge wins over that write.
  assign pending_forward = pending_request_q & (pending_context_q == pending_context);

  assign pending_now = pending_set_q | (pending_forward ? pending_value : pending_lookup);

  always_ff @(posedge clk) begin
    pending <= pending_now;
  end
endmodule
