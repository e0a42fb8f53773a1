// Mojarra-DCE 64x64 two-port register file

module dce_rf_2p64x64 (
  input  logic        scan_en,
  input  logic        write_clk,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        read_clk,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data
);
  logic write_macro_clk;
  logic read_macro_clk;

  // Gate each macro clock with its enable
  // Both clock pins would otherwise toggle in idle. Without a read the macro
  // keeps its last word, which the FIFO captures only after a read.
  dce_clock_gate u_write_gate (
    .clk         (write_clk),
    .enable      (write_enable),
    .test_enable (scan_en),
    .gated_clk   (write_macro_clk)
  );

  dce_clock_gate u_read_gate (
    .clk         (read_clk),
    .enable      (read_enable),
    .test_enable (scan_en),
    .gated_clk   (read_macro_clk)
  );

  fakeregfile_64x64 u_macro (
    .wclk      (write_macro_clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}}),
    .rclk      (read_macro_clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data)
  );
endmodule
