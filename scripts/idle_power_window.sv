// Mojarra-DCE power activity window

module idle_power_window (
  input logic core_clk,
  input logic rec_ready,
  input logic window_open
);
  string test_name = "workload";
  int skip_cycles = 200;
  int window_cycles = 2000;
  string dump_file = "activity.vcd";

  // Open the window, dump a fixed count of cycles, then stop
  // The idle run opens it once reset has long ended, the workload run once
  // the bench's sustained window has run for a while. The dump begins only
  // here, so the file spans exactly the window.
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("power_skip=%d", skip_cycles));
    void'($value$plusargs("power_cycles=%d", window_cycles));
    void'($value$plusargs("power_vcd=%s", dump_file));
    if (test_name == "idle")
      wait (rec_ready === 1'b1);
    else
      wait (window_open === 1'b1);
    repeat (skip_cycles) @(posedge core_clk);
    #0.1;
    $display("idle_power_window: %s window opens at %0.1f ns", test_name, $realtime);
    $dumpfile(dump_file);
    $dumpvars(0);
    repeat (window_cycles) @(posedge core_clk);
    #0.1;
    $dumpflush;
    $display("idle_power_window: %s window closes at %0.1f ns after %0d cycles", test_name, $realtime, window_cycles);
    $finish;
  end
endmodule

bind mojarra_dce_tb idle_power_window power_window (
  .core_clk    (core_clk),
  .rec_ready   (rec_ready),
  .window_open (window_open)
);
