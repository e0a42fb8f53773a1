// Mojarra-DCE reset branch delay

`timescale 1ns/1ps

module reset_branch_delay #(
  parameter int BRANCH = 0
) (
  input  wire in,
  output wire out
);
  int delay_ps = -1;
  logic delayed;
  realtime last_change = -1.0;

  // Read the delay of this branch
  initial begin
    string key;
    key = $sformatf("reset_branch_%0d=%%d", BRANCH);
    if (!$value$plusargs(key, delay_ps) || delay_ps < 0)
      $display("RESET BRANCH ERROR: branch %0d has no delay", BRANCH);
    delayed = in;
  end

  // Delay every change by the same time
  // A reset net holds each level for at least one clock cycle, so a change
  // that comes before the previous one has passed means a broken run.
  always @(in) begin
    if (delay_ps > 0 && last_change >= 0.0 && $realtime - last_change < real'(delay_ps) / 1000.0)
      $display("RESET BRANCH ERROR: branch %0d changed twice within %0d ps at %0.3f ns", BRANCH, delay_ps, $realtime);
    last_change = $realtime;
    delayed <= #(real'(delay_ps) / 1000.0) in;
  end

  assign out = (delay_ps <= 0) ? in : delayed;
endmodule
