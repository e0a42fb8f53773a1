// Mojarra-DCE scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;
  localparam integer CHAINS = 8;
  localparam integer EXTRA = 64;
  localparam integer MAX_CYCLES = 4096;
  localparam real PERIOD_NS = 10.0;

  reg          core_clk;
  reg          mgmt_clk;
  reg  [7:0]   scan_in;
  wire [7:0]   scan_out;
  wire         rec_ready;
  wire         act_valid;
  wire [1:0]   act_kind;
  wire [95:0]  act_data;
  wire         evt_valid;
  wire [63:0]  evt_data;

  integer      length [0:CHAINS-1];
  integer      parity [0:CHAINS-1];
  reg          pattern [0:CHAINS-1][0:MAX_CYCLES-1];
  integer      matched [0:CHAINS-1];
  integer      mismatched [0:CHAINS-1];
  integer      early [0:CHAINS-1];
  integer      skew_ps;
  integer      seed;
  integer      cycles;
  integer      longest;
  integer      cycle;
  integer      k;
  integer      failures;
  reg          expected;

  // Hold resets inactive and functional inputs idle
  mojarra_dce dut (
    .core_clk   (core_clk),
    .core_rst_n (1'b1),
    .rec_valid  (1'b0),
    .rec_kind   (2'd0),
    .rec_data   (128'd0),
    .rec_second (1'b0),
    .rec_ready  (rec_ready),
    .act_valid  (act_valid),
    .act_kind   (act_kind),
    .act_data   (act_data),
    .mgmt_clk   (mgmt_clk),
    .mgmt_rst_n (1'b1),
    .evt_valid  (evt_valid),
    .evt_ready  (1'b0),
    .evt_data   (evt_data),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Run both clocks at the shift rate
  // core_clk rises at 5 ns into every 10 ns cycle, mgmt_clk skew_ps later.
  initial begin
    core_clk = 1'b0;
    #(PERIOD_NS / 2);
    forever begin
      core_clk = 1'b1;
      #(PERIOD_NS / 2);
      core_clk = 1'b0;
      #(PERIOD_NS / 2);
    end
  end

  initial begin
    mgmt_clk = 1'b0;
    if (!$value$plusargs("skew_ps=%d", skew_ps))
      skew_ps = 0;
    #(PERIOD_NS / 2 + skew_ps / 1000.0);
    forever begin
      mgmt_clk = 1'b1;
      #(PERIOD_NS / 2);
      mgmt_clk = 1'b0;
      #(PERIOD_NS / 2);
    end
  end

  // Read the traced chains
  task read_chains;
    reg [8*16-1:0] name;
    integer        value;
    begin
      longest = 0;
      for (k = 0; k < CHAINS; k = k + 1) begin
        $sformat(name, "length%0d=%%d", k);
        if (!$value$plusargs(name, value)) begin
          $display("scan_shift: FAIL no +length%0d given", k);
          $finish;
        end
        length[k] = value;
        $sformat(name, "parity%0d=%%d", k);
        if (!$value$plusargs(name, value)) begin
          $display("scan_shift: FAIL no +parity%0d given", k);
          $finish;
        end
        parity[k] = value;
        if (length[k] > longest)
          longest = length[k];
        matched[k] = 0;
        mismatched[k] = 0;
        early[k] = 0;
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    read_chains;
    cycles = longest + EXTRA;
    failures = 0;
    scan_in = 8'd0;
    $display("scan_shift: %0d cycles at 100 MHz, mgmt_clk skew %0d ps, seed %0d", cycles, skew_ps, seed);

    // Draw the pattern
    for (cycle = 0; cycle < cycles; cycle = cycle + 1)
      for (k = 0; k < CHAINS; k = k + 1)
        pattern[k][cycle] = $random(seed);

    // Shift and compare
    // Bit c enters at the edge of cycle c and leaves the last flop after
    // the edge of cycle c + length - 1. Before that the output still comes
    // from a flop that has not been loaded and must be unknown.
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      #1;
      for (k = 0; k < CHAINS; k = k + 1)
        scan_in[k] = pattern[k][cycle];
      #8;
      for (k = 0; k < CHAINS; k = k + 1) begin
        if (cycle >= length[k] - 1) begin
          expected = pattern[k][cycle - length[k] + 1] ^ parity[k];
          if (scan_out[k] === expected) begin
            matched[k] = matched[k] + 1;
          end else begin
            mismatched[k] = mismatched[k] + 1;
            if (mismatched[k] <= 3)
              $display("scan_shift: chain %0d cycle %0d: scan_out %b, expected %b", k, cycle, scan_out[k], expected);
          end
        end else if (cycle == length[k] - 2 && scan_out[k] !== 1'bx) begin
          early[k] = 1;
          $display("scan_shift: chain %0d shows %b after %0d edges, before it can be full", k, scan_out[k], cycle + 1);
        end
      end
      #1;
      if (cycle % 200 == 0)
        $display("scan_shift: cycle %0d of %0d", cycle, cycles);
    end

    // Report each chain
    for (k = 0; k < CHAINS; k = k + 1) begin
      $display("scan_shift: chain %0d length %0d %s: %0d bits matched, %0d mismatched",
               k, length[k], parity[k] ? "inverting" : "non-inverting", matched[k], mismatched[k]);
      if (mismatched[k] != 0 || early[k] != 0 || matched[k] < EXTRA)
        failures = failures + 1;
    end
    if (failures == 0)
      $display("scan_shift: PASS every chain shifts its pattern with its length and polarity");
    else
      $display("scan_shift: FAIL %0d chains", failures);
    $finish;
  end
endmodule
