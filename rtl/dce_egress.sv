// Mojarra-DCE egress

module dce_egress
  import dce_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        m_valid,
  input  logic        packet_record,
  input  logic        packet_read,
  input  logic        w_valid,
  input  result_t     result,
  input  logic [71:0] actions,
  input  logic        pending,
  output logic        act_valid,
  output logic [1:0]  act_kind,
  output logic [95:0] act_data
);
  logic [63:0] read_data;
  logic [95:0] act_data_d;
  logic [1:0]  act_load_q;
  logic        output_next;
  logic        output_q;

  // Add the pending flag to a context entry read
  always_comb begin
    read_data = result.read_data;
    read_data[11] = result.read_data[11] | (pending & (result.read_select == 4'd12));
  end

  // Format record or read response
  assign act_data_d = result.read ? {16'd0, read_data, 4'd0, result.read_select, result.context_id}
                                  : {8'd0, actions, result.mfas, result.context_id};

  // Present one output per record or read
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      act_valid <= 1'b0;
      act_kind <= 2'd0;
    end else begin
      act_valid <= w_valid & (result.record | result.read);
      act_kind <= {1'b0, w_valid & result.read};
    end
  end

  // Register output data at the east edge
  // Reset clears the request flag, so the open gates of the first edge
  // after reset keep the cleared word.
  assign output_next = m_valid & (packet_record | packet_read);

  always_ff @(posedge clk) begin
    if (!reset_n)
      output_q <= 1'b0;
    else
      output_q <= output_next;
    for (int g = 0; g < 2; g++) begin
      if (!reset_n)
        act_load_q[g] <= 1'b1;
      else
        act_load_q[g] <= output_next;
    end
  end

  for (genvar g = 0; g < 2; g++) begin : g_act
    logic        act_clk;
    logic [47:0] act_group;

    dce_clock_gate u_gate (
      .clk         (clk),
      .enable      (act_load_q[g]),
      .test_enable (scan_en),
      .gated_clk   (act_clk)
    );

    always_ff @(posedge act_clk) begin
      if (!reset_n)
        act_group <= '0;
      else if (output_q)
        act_group <= act_data_d[48*g +: 48];
    end

    assign act_data[48*g +: 48] = act_group;
  end
endmodule
