// Mojarra-DCE four-state reset testbench

`timescale 1ns/1ps

module four_state_tb;
  localparam real CORE_HALF_NS = 0.4715;
  localparam real MGMT_HALF_NS = 1.6;

  reg          core_clk;
  reg          mgmt_clk;
  reg          core_rst_n;
  reg          mgmt_rst_n;
  reg          rec_valid;
  reg  [1:0]   rec_kind;
  reg  [127:0] rec_data;
  reg          rec_second;
  reg          evt_ready;
  reg          scan_en;
  reg  [7:0]   scan_in;
  wire         rec_ready;
  wire         act_valid;
  wire [1:0]   act_kind;
  wire [95:0]  act_data;
  wire         evt_valid;
  wire [63:0]  evt_data;
  wire [7:0]   scan_out;

  reg          checking;
  integer      core_cycle;
  integer      core_checks;
  integer      mgmt_checks;
  integer      failures;
  integer      outputs_seen;
  integer      reads_seen;
  integer      events_taken;
  integer      ready_cycles;

  mojarra_dce dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .rec_valid  (rec_valid),
    .rec_kind   (rec_kind),
    .rec_data   (rec_data),
    .rec_second (rec_second),
    .rec_ready  (rec_ready),
    .act_valid  (act_valid),
    .act_kind   (act_kind),
    .act_data   (act_data),
    .mgmt_clk   (mgmt_clk),
    .mgmt_rst_n (mgmt_rst_n),
    .evt_valid  (evt_valid),
    .evt_ready  (evt_ready),
    .evt_data   (evt_data),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Run both clocks
  initial begin
    core_clk = 1'b0;
    forever #(CORE_HALF_NS) core_clk = ~core_clk;
  end

  initial begin
    mgmt_clk = 1'b0;
    #0.3;
    forever #(MGMT_HALF_NS) mgmt_clk = ~mgmt_clk;
  end

  // Check core-side control outputs in every cycle
  // Sampling at the falling edge sees the settled value of each cycle.
  always @(negedge core_clk) begin
    core_cycle = core_cycle + 1;
    if (checking) begin
      core_checks = core_checks + 1;
      if (^{rec_ready, act_valid, act_kind, scan_out} === 1'bx) begin
        failures = failures + 1;
        if (failures <= 20)
          $display("four_state: FAIL at %0.3f ns (core cycle %0d): rec_ready=%b act_valid=%b act_kind=%b scan_out=%b",
                   $realtime, core_cycle, rec_ready, act_valid, act_kind, scan_out);
      end
      if (rec_ready === 1'b1)
        ready_cycles = ready_cycles + 1;
      if (act_valid === 1'b1 && act_kind === 2'd0)
        outputs_seen = outputs_seen + 1;
      if (act_valid === 1'b1 && act_kind === 2'd1)
        reads_seen = reads_seen + 1;
    end
  end

  // Check the management-side control output in every cycle
  always @(negedge mgmt_clk) begin
    if (checking) begin
      mgmt_checks = mgmt_checks + 1;
      if (^evt_valid === 1'bx) begin
        failures = failures + 1;
        if (failures <= 20)
          $display("four_state: FAIL at %0.3f ns: evt_valid=%b", $realtime, evt_valid);
      end
    end
  end

  // Count events taken
  always @(posedge mgmt_clk) begin
    if (checking && evt_valid === 1'b1 && evt_ready === 1'b1)
      events_taken = events_taken + 1;
  end

  // Wait whole core cycles
  task idle(input integer cycles);
    integer i;
    begin
      for (i = 0; i < cycles; i = i + 1)
        @(negedge core_clk);
    end
  endtask

  // Present one packet for one cycle, then a gap
  // Called at a falling edge, so a gap of 0 sends packets back to back.
  task send(input [1:0] kind, input [127:0] data, input integer gap);
    begin
      rec_valid = 1'b1;
      rec_kind = kind;
      rec_data = data;
      @(negedge core_clk);
      rec_valid = 1'b0;
      rec_kind = 2'd0;
      rec_data = 128'd0;
      idle(gap);
    end
  endtask

  // Build an overhead record
  function [127:0] record(input [7:0] context_id, input [7:0] mfas, input [2:0] stat, input bdi, input [3:0] bip);
    integer level;
    begin
      record = 128'd0;
      record[7:0] = context_id;
      record[15:8] = mfas;
      for (level = 0; level < 7; level = level + 1) begin
        record[16 * level + 16 +: 3] = stat;
        record[16 * level + 19] = bdi;
        record[16 * level + 20 +: 4] = bip;
        record[16 * level + 24 +: 8] = mfas ^ level;
      end
    end
  endfunction

  // Build a level provisioning write
  function [127:0] provision(input [7:0] context_id, input [2:0] level, input [1:0] mode);
    begin
      provision = 128'd0;
      provision[7:0] = context_id;
      provision[11:8] = 4'd0;
      provision[14:12] = level;
      provision[47:16] = 32'h190a55ad;
      provision[49:48] = mode;
    end
  endfunction

  // Build a parent write
  function [127:0] parent(input [7:0] context_id, input [7:0] parent_id);
    begin
      parent = 128'd0;
      parent[7:0] = context_id;
      parent[11:8] = 4'd1;
      parent[23:16] = parent_id;
      parent[24] = 1'b1;
    end
  endfunction

  // Build a read request
  function [127:0] read_request(input [7:0] context_id, input [3:0] select);
    begin
      read_request = 128'd0;
      read_request[7:0] = context_id;
      read_request[11:8] = select;
    end
  endfunction

  // Wait for rec_ready with a limit
  task wait_ready;
    integer i;
    begin
      @(negedge core_clk);
      i = 0;
      while (rec_ready !== 1'b1 && i < 20) begin
        @(negedge core_clk);
        i = i + 1;
      end
      if (rec_ready !== 1'b1) begin
        failures = failures + 1;
        $display("four_state: FAIL rec_ready did not rise within 20 cycles of reset release");
      end
    end
  endtask

  // Send a burst of mixed traffic
  task traffic(input [7:0] base);
    integer i;
    begin
      send(2'd1, provision(base, 3'd0, 2'd2), 1);
      send(2'd1, provision(base + 1, 3'd1, 2'd1), 1);
      send(2'd1, parent(base + 1, base), 1);
      for (i = 0; i < 6; i = i + 1) begin
        send(2'd0, record(base, i, 3'b111, 1'b1, 4'd3), 1);
        send(2'd0, record(base + 1, i, 3'b010, 1'b0, 4'd0), 2);
      end
      @(negedge core_clk);
      rec_second = 1'b1;
      @(negedge core_clk);
      rec_second = 1'b0;
      send(2'd0, record(base + 2, 8'd0, 3'b000, 1'b0, 4'd1), 1);
      send(2'd2, read_request(base, 4'd12), 1);
      send(2'd2, read_request(base + 1, 4'd0), 1);
      send(2'd2, read_request(base, 4'd13), 1);

      // Break the spacing rule and send an undefined kind
      send(2'd0, record(base, 8'd6, 3'b111, 1'b1, 4'd0), 0);
      send(2'd0, record(base + 1, 8'd6, 3'b111, 1'b1, 4'd0), 1);
      send(2'd3, read_request(base, 4'd0), 1);
    end
  endtask

  initial begin
    checking = 1'b0;
    core_cycle = 0;
    core_checks = 0;
    mgmt_checks = 0;
    failures = 0;
    outputs_seen = 0;
    reads_seen = 0;
    events_taken = 0;
    ready_cycles = 0;
    core_rst_n = 1'b1;
    mgmt_rst_n = 1'b1;
    rec_valid = 1'b0;
    rec_kind = 2'd0;
    rec_data = 128'd0;
    rec_second = 1'b0;
    evt_ready = 1'b1;
    scan_en = 1'b0;
    scan_in = 8'd0;

    // Assert both resets before the first clock edge, every register unknown
    $display("four_state: clocks running, every register starts unknown");
    #0.2;
    core_rst_n = 1'b0;
    #0.1;
    mgmt_rst_n = 1'b0;
    $display("four_state: both resets asserted at %0.3f ns", $realtime);
    $display("four_state: at reset rec_ready=%b act_valid=%b act_kind=%b evt_valid=%b",
             rec_ready, act_valid, act_kind, evt_valid);

    // Give the resets four management cycles to act, then check
    #(8 * MGMT_HALF_NS);
    checking = 1'b1;
    $display("four_state: checking control outputs from %0.3f ns", $realtime);
    #(8 * MGMT_HALF_NS);

    // Release the core reset first, then the management reset
    #0.13;
    core_rst_n = 1'b1;
    $display("four_state: core_rst_n released at %0.3f ns", $realtime);
    #(6 * MGMT_HALF_NS + 0.4);
    mgmt_rst_n = 1'b1;
    $display("four_state: mgmt_rst_n released at %0.3f ns", $realtime);
    wait_ready;

    // Send traffic, then idle
    $display("four_state: traffic with configuration writes, records and reads");
    traffic(8'd5);
    idle(60);

    // Hold back events for a while
    $display("four_state: traffic with evt_ready low");
    evt_ready = 1'b0;
    traffic(8'd20);
    idle(40);
    evt_ready = 1'b1;
    idle(80);

    // Reset the core domain alone in mid-traffic
    $display("four_state: core reset alone in mid-traffic");
    fork
      traffic(8'd40);
      begin
        idle(17);
        #0.11;
        core_rst_n = 1'b0;
        idle(6);
        #0.07;
        core_rst_n = 1'b1;
      end
    join
    wait_ready;
    traffic(8'd41);
    idle(60);

    // Reset the management domain alone in mid-traffic
    $display("four_state: management reset alone in mid-traffic");
    fork
      traffic(8'd60);
      begin
        idle(23);
        #0.3;
        mgmt_rst_n = 1'b0;
        #(4 * MGMT_HALF_NS);
        mgmt_rst_n = 1'b1;
      end
    join
    traffic(8'd61);
    idle(100);

    // Report
    $display("four_state: %0d core cycles and %0d mgmt cycles checked, %0d with rec_ready high",
             core_checks, mgmt_checks, ready_cycles);
    $display("four_state: %0d defect records, %0d read responses and %0d events seen",
             outputs_seen, reads_seen, events_taken);
    $display("four_state: act_data and evt_data are data outputs and are not checked");
    if (core_checks < 300 || ready_cycles < 200 || outputs_seen == 0 || reads_seen == 0 || events_taken == 0) begin
      failures = failures + 1;
      $display("four_state: FAIL the run did not exercise the outputs it checks");
    end
    if (failures == 0)
      $display("four_state: PASS no control output was X or Z after reset");
    else
      $display("four_state: FAIL %0d unknown or missing control output observations", failures);
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #20000;
    $display("four_state: FAIL watchdog expired");
    $finish;
  end
endmodule
