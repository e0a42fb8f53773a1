// Mojarra-DCE two-flop synchronizer

module dce_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);
  logic [WIDTH-1:0] sync_first;
  logic [WIDTH-1:0] sync_second;

  // Sample twice, clear in own reset
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sync_first <= '0;
      sync_second <= '0;
    end else begin
      sync_first <= data_in;
      sync_second <= sync_first;
    end
  end

  assign data_out = sync_second;
endmodule
