// Mojarra-DCE reset synchronizer

module dce_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  output logic reset_n_out
);
  logic sync_first;
  logic sync_second;

  // Assert at once, release after two edges
  always_ff @(posedge clk or negedge reset_n_in) begin
    if (!reset_n_in) begin
      sync_first <= 1'b0;
      sync_second <= 1'b0;
    end else begin
      sync_first <= 1'b1;
      sync_second <= sync_first;
    end
  end

  assign reset_n_out = sync_second;
endmodule
