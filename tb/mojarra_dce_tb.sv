// Mojarra-DCE top-level testbench

`timescale 1ns/1ps

module mojarra_dce_tb;
  import dce_model_pkg::*;

  localparam int LATENCY_EVEN = 5;
  localparam int LATENCY_LIMIT = 8;

  // Ports
  logic core_clk = 0;
  logic core_rst_n = 0;
  logic rec_valid = 0;
  logic [1:0] rec_kind = '0;
  logic [127:0] rec_data = '0;
  logic rec_second = 0;
  logic rec_ready;
  logic act_valid;
  logic [1:0] act_kind;
  logic [95:0] act_data;
  logic mgmt_clk = 0;
  logic mgmt_rst_n = 0;
  logic evt_valid;
  logic evt_ready = 0;
  logic [63:0] evt_data;
  logic scan_en = 0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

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

  // Clocks
  real core_period = 0.943;
  real core_high = 0.471;
  string test_name = "workload";
  int unsigned seed = 1;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    core_high = $floor(core_period * 500.0) / 1000.0;
    #0.2;
    forever begin
      core_clk = 1;
      #(core_high);
      core_clk = 0;
      #(core_period - core_high);
    end
  end

  initial begin
    #1.1;
    forever begin
      mgmt_clk = 1;
      #1.6;
      mgmt_clk = 0;
      #1.6;
    end
  end

  // Run-wide state
  dce_model model;
  longint cycle = 0;
  bit checks_on = 0;
  bit events_exact = 1;
  bit pending_uncertain = 0;

  // Failure reporting
  int failures = 0;

  function automatic void fail(string message);
    $display("BENCH FAIL %s (%0.1f ns, cycle %0d)", message, $realtime, cycle);
    failures++;
    if (failures >= 5)
      $finish;
  endfunction

  // Expected outputs
  typedef struct {
    logic [1:0] kind;
    logic [95:0] data;
    logic [95:0] mask;
    longint t0;
    bit in_window;
  } expected_output_t;

  expected_output_t expected_outputs[$];
  expected_output_t grace_outputs[$];
  bit phase_known = 0;
  bit phase_parity = 0;
  int max_latency = 0;
  longint outputs_checked = 0;
  int output_latency[longint];

  // Output held while act_valid is low
  logic [95:0] act_hold = '0;
  longint act_hold_cycle = -1;
  logic [1:0] act_hold_kind = '0;
  longint idle_cycles_checked = 0;

  // Levels whose profiles have DEGTHR 0 report no dDEG
  bit deg_off = 0;

  // Sustained window
  bit window_open = 0;
  longint window_first = -1;
  longint window_last = -1;
  longint window_good = 0;

  // Event candidates
  typedef struct {
    bit is_record;
    int context_id;
    defects_t defects;
    bit changed;
    bit strict;
    bit in_reset;
    longint t0;
  } event_item_t;

  typedef struct {
    logic [63:0] word;
    bit strict;
  } error_item_t;

  event_item_t record_events[$];
  error_item_t error_events[$];
  bit pending_state[CONTEXTS];
  defects_t last_reported[CONTEXTS];
  bit fresh_record[CONTEXTS];
  int events_since_reset[CONTEXTS];

  // Words in flight when a reset pin fell, which may still be taken
  logic [63:0] stale_words[$];
  bit lost_owed = 0;
  bit loss_seen = 0;
  bit reset_window = 0;
  bit lost_on_error = 0;
  longint events_seen = 0;
  longint events_lost = 0;
  longint errors_seen = 0;

  // Words taken while a directed check collects them
  bit capture_on = 0;
  logic [63:0] captured_words[$];

  // Reset tracking
  bit core_grace = 0;
  bit core_in_reset = 1;
  bit release_tracking = 0;
  int release_count = 0;
  bit mgmt_grace = 0;
  int mgmt_grace_edges = 0;
  int valid_low_edge = 2;
  bit previous_seen = 0;

  // Own random generator
  int unsigned rng_state = 32'h1234_5678;

  function automatic int unsigned rand32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic int unsigned urange(int unsigned low, int unsigned high);
    return low + (rand32() % (high - low + 1));
  endfunction

  function automatic bit chance(int unsigned per_thousand);
    return (rand32() % 1000) < per_thousand;
  endfunction

  // Packet builders
  function automatic logic [127:0] cfg_level(int context_id, int level, logic [31:0] signature, int mode, int profile, int rank, bit clear);
    logic [127:0] d;
    d = '0;
    d[7:0] = context_id;
    d[11:8] = 4'd0;
    d[14:12] = level;
    d[47:16] = signature;
    d[49:48] = mode;
    d[51:50] = profile;
    d[54:52] = rank;
    d[55] = clear;
    return d;
  endfunction

  function automatic logic [127:0] cfg_parent(int context_id, int parent_id, bit valid);
    logic [127:0] d;
    d = '0;
    d[7:0] = context_id;
    d[11:8] = 4'd1;
    d[23:16] = parent_id;
    d[24] = valid;
    return d;
  endfunction

  function automatic logic [127:0] cfg_profile(int context_id, int profile, int threshold, int window, bit tim_enable);
    logic [127:0] d;
    d = '0;
    d[7:0] = context_id;
    d[11:8] = 4'd2;
    d[17:16] = profile;
    d[39:20] = threshold;
    d[43:40] = window;
    d[44] = tim_enable;
    return d;
  endfunction

  function automatic logic [127:0] cfg_reset(int context_id);
    logic [127:0] d;
    d = '0;
    d[7:0] = context_id;
    d[11:8] = 4'd3;
    return d;
  endfunction

  function automatic logic [127:0] read_req(int context_id, int select, int profile);
    logic [127:0] d;
    d = '0;
    d[7:0] = context_id;
    d[11:8] = select;
    d[17:16] = profile;
    return d;
  endfunction

  // Per-context line conditions for realistic records
  logic [7:0] mfas[CONTEXTS];
  logic [2:0] line_stat[CONTEXTS][LEVELS];
  bit line_bdi[CONTEXTS][LEVELS];
  int episode_left[CONTEXTS];
  int error_per_thousand[CONTEXTS];
  int tti_variant[CONTEXTS];

  function automatic logic [7:0] tti_byte(int context_id, int level, int position, int variant);
    logic [31:0] h;
    h = context_id * 32'h9E3779B1 ^ level * 32'h85EBCA77 ^ position * 32'hC2B2AE3D ^ variant * 32'h27D4EB2F;
    h ^= h >> 15;
    h *= 32'h2C1B3C6D;
    h ^= h >> 12;
    return h[7:0];
  endfunction

  function automatic logic [31:0] tti_signature(int context_id, int level, int variant);
    logic [7:0] bytes[$];
    for (int p = 0; p < 32; p++)
      bytes.push_back(tti_byte(context_id, level, p, variant));
    return crc32_bytes(bytes);
  endfunction

  function automatic logic [127:0] build_record(int context_id, logic [7:0] frame, logic [2:0] stat[LEVELS], bit bdi[LEVELS], logic [3:0] bip[LEVELS], int variant);
    logic [127:0] d;
    d = '0;
    d[7:0] = context_id;
    d[15:8] = frame;
    for (int level = 0; level < LEVELS; level++) begin
      d[16*level+16 +: 3] = stat[level];
      d[16*level+19] = bdi[level];
      d[16*level+20 +: 4] = bip[level];
      d[16*level+24 +: 8] = tti_byte(context_id, level, frame[5:0], variant);
    end
    return d;
  endfunction

  // Return the next realistic record of a context
  function automatic logic [127:0] line_record(int context_id);
    logic [2:0] stat[LEVELS];
    bit bdi[LEVELS];
    logic [3:0] bip[LEVELS];
    logic [127:0] d;
    if (episode_left[context_id] > 0) begin
      episode_left[context_id]--;
      if (episode_left[context_id] == 0) begin
        for (int level = 0; level < LEVELS; level++) begin
          line_stat[context_id][level] = (level <= 2) ? 3'b001 : 3'b000;
          line_bdi[context_id][level] = 0;
        end
      end
    end else if (chance(12)) begin
      int level;
      int kind;
      level = urange(0, 2);
      kind = urange(0, 4);
      episode_left[context_id] = urange(2, 12);
      case (kind)
        0: line_stat[context_id][level] = 3'b111;
        1: line_stat[context_id][level] = 3'b110;
        2: line_stat[context_id][level] = 3'b101;
        3: line_bdi[context_id][level] = 1;
        default: line_stat[context_id][level] = 3'b010;
      endcase
    end
    for (int level = 0; level < LEVELS; level++) begin
      stat[level] = line_stat[context_id][level];
      bdi[level] = line_bdi[context_id][level];
      bip[level] = chance(error_per_thousand[context_id]) ? 4'(urange(1, 15)) : 4'd0;
    end
    d = build_record(context_id, mfas[context_id], stat, bdi, bip, tti_variant[context_id]);
    mfas[context_id] = mfas[context_id] + 8'd1;
    return d;
  endfunction

  function automatic void line_init();
    for (int c = 0; c < CONTEXTS; c++) begin
      mfas[c] = 8'(c * 7);
      episode_left[c] = 0;
      error_per_thousand[c] = (c % 5 == 0) ? 40 : 4;
      tti_variant[c] = 0;
      for (int level = 0; level < LEVELS; level++) begin
        line_stat[c][level] = (level <= 2) ? 3'b001 : 3'b000;
        line_bdi[c][level] = 0;
      end
    end
  endfunction

  // Match one observed engine-error event
  function automatic void observe_error(logic [63:0] word);
    bit lost;
    bit done;
    lost = word[61];
    errors_seen++;
    done = 0;
    while (!done) begin
      if (error_events.size() == 0) begin
        fail($sformatf("unexpected engine-error event %h", word));
        done = 1;
      end else if (error_events[0].word == {word[63:62], 1'b0, word[60:0]}) begin
        if (error_events[0].strict && lost != lost_owed)
          fail($sformatf("engine-error event %h: lost flag %0d, expected %0d", word, lost, lost_owed));
        if (!lost && lost_owed)
          fail($sformatf("engine-error event %h without the lost flag after a reset", word));
        void'(error_events.pop_front());
        lost_owed = 0;
        if (lost)
          lost_on_error = 1;
        done = 1;
      end else if (error_events[0].strict) begin
        fail($sformatf("engine-error event %h, expected %h", word, error_events[0].word));
        void'(error_events.pop_front());
        done = 1;
      end else begin
        events_lost++;
        void'(error_events.pop_front());
      end
    end
  endfunction

  // Match one observed record event against the candidates
  function automatic void observe_record_event(logic [63:0] word);
    bit lost;
    bit done;
    lost = word[61];
    done = 0;
    while (!done) begin
      event_item_t item;
      bit needed;
      bit is_match;
      logic [63:0] expected;
      if (record_events.size() == 0) begin
        fail($sformatf("unexpected event %h", word));
        done = 1;
      end else begin
        item = record_events.pop_front();
        if (!item.is_record) begin
          pending_state[item.context_id] = 1;
        end else begin
          needed = item.changed || pending_state[item.context_id] == 1;
          expected = '0;
          expected[63:62] = item.changed ? 2'd0 : 2'd1;
          expected[56:8] = item.defects;
          expected[7:0] = item.context_id;
          is_match = needed && (word[63:62] == expected[63:62]) && (word[60:0] == expected[60:0]);
          if (is_match) begin
            if (item.strict && lost != lost_owed)
              fail($sformatf("event %h: lost flag %0d, expected %0d", word, lost, lost_owed));
            if (!lost && (lost_owed || (loss_seen && !lost_on_error)))
              fail($sformatf("event %h without the lost flag after a loss", word));
            pending_state[item.context_id] = 0;
            last_reported[item.context_id] = item.defects;
            events_since_reset[item.context_id]++;
            lost_owed = 0;
            loss_seen = 0;
            lost_on_error = 0;
            done = 1;
          end else if (needed && item.strict) begin
            fail($sformatf("event %h, expected %h", word, expected));
            done = 1;
          end else if (needed) begin
            pending_state[item.context_id] = 1;
            if (!item.in_reset)
              loss_seen = 1;
            events_lost++;
          end
        end
      end
    end
  endfunction

  // Match one observed event
  function automatic void observe_event(logic [63:0] word);
    events_seen++;
    if (capture_on)
      captured_words.push_back(word);
    if (word[63:62] == 2'd2)
      observe_error(word);
    else if (word[63:62] == 2'd3)
      fail($sformatf("event of type 3: %h", word));
    else
      observe_record_event(word);
  endfunction

  // Resolve every candidate left after the FIFO has drained
  function automatic void settle_events(bit strict_check);
    while (record_events.size() > 0) begin
      event_item_t item;
      item = record_events[0];
      void'(record_events.pop_front());
      if (!item.is_record) begin
        pending_state[item.context_id] = 1;
      end else if (item.changed || pending_state[item.context_id] == 1) begin
        if (item.strict && strict_check)
          fail($sformatf("missing event of context %0d, defects %h, changed %0d", item.context_id, item.defects, item.changed));
        pending_state[item.context_id] = 1;
        lost_owed = 1;
        events_lost++;
      end
    end
    while (error_events.size() > 0) begin
      if (error_events[0].strict && strict_check)
        fail($sformatf("missing engine-error event %h", error_events[0].word));
      void'(error_events.pop_front());
    end
  endfunction

  // Keep the candidates in flight as words that may still be taken
  function automatic void keep_stale_words();
    foreach (record_events[i]) begin
      logic [63:0] word;
      if (!record_events[i].is_record)
        continue;
      word = '0;
      word[56:8] = record_events[i].defects;
      word[7:0] = record_events[i].context_id;
      if (record_events[i].changed)
        stale_words.push_back(word);
      word[63:62] = 2'd1;
      stale_words.push_back(word);
    end
    foreach (error_events[i])
      stale_words.push_back(error_events[i].word);
  endfunction

  // Restart the per-context event tracking at a reset
  // Management keeps the last state it was sent, so last_reported survives
  // both resets; every pending flag is set, so every context owes its state.
  // Records around a reset repeat the same type 1 words, so a word can match
  // an earlier record whose event was lost; the lost flag that the reset owes
  // covers those losses, and skipping them does not call for another.
  function automatic void events_restart();
    for (int c = 0; c < CONTEXTS; c++) begin
      pending_state[c] = 1;
      fresh_record[c] = 0;
      events_since_reset[c] = 0;
    end
    lost_owed = 1;
    loss_seen = 0;
    lost_on_error = 0;
    reset_window = 1;
  endfunction

  // Forget the candidates at a core reset
  function automatic void events_core_reset();
    keep_stale_words();
    record_events.delete();
    error_events.delete();
    events_restart();
  endfunction

  // Resolve the candidates at a FIFO reset from the management side
  // The FIFO's contents are lost and the write side sets every pending flag
  // while it is in reset, so every candidate so far becomes a stale word.
  function automatic void events_mgmt_reset();
    keep_stale_words();
    record_events.delete();
    error_events.delete();
    events_restart();
    model.fifo_reset();
    pending_uncertain = 1;
  endfunction

  // Take a word at the edge on which a reset pin is seen
  function automatic void observe_stale(logic [63:0] word);
    bit found;
    found = 0;
    foreach (stale_words[i])
      if (stale_words[i] == {word[63:62], 1'b0, word[60:0]})
        found = 1;
    events_seen++;
    if (!found)
      fail($sformatf("event %h taken at a reset is no word written before it", word));
    else if (word[63:62] != 2'd2)
      last_reported[word[7:0]] = word[56:8];
  endfunction

  // Check that an offered word is one the model expects
  function automatic void check_offered(logic [63:0] word);
    bit found;
    found = 0;
    if (word[63:62] == 2'd2) begin
      foreach (error_events[i])
        if (error_events[i].word == {word[63:62], 1'b0, word[60:0]})
          found = 1;
    end else begin
      foreach (record_events[i])
        if (record_events[i].is_record && record_events[i].context_id == int'(word[7:0]) && record_events[i].defects == word[56:8]
            && (word[63:62] == 2'd1 || record_events[i].changed) && (word[63:62] == 2'd0 || !record_events[i].changed))
          found = 1;
    end
    if (!found)
      fail($sformatf("evt_valid offers %h, which the model does not expect", word));
  endfunction

  // Compare management's last known state with the model
  // Only contexts with a record since the last reset or provisioning write
  // whose event could not be lost are compared.
  function automatic void check_last_known(string where);
    int compared;
    compared = 0;
    for (int c = 0; c < CONTEXTS; c++) begin
      if (!fresh_record[c])
        continue;
      compared++;
      if (last_reported[c] !== model.word_defects(model.words[c]))
        fail($sformatf("%s: context %0d, last event state %h, model %h", where, c, last_reported[c], model.word_defects(model.words[c])));
    end
    $display("[%0.1f ns] %s: last known state of %0d contexts matches the model", $realtime, where, compared);
  endfunction

  // Take one packet seen by the engine
  function automatic void take_packet(logic [1:0] kind, logic [127:0] data, bit spacing_error);
    packet_result_t r;
    if (events_exact)
      reset_window = 0;
    r = model.packet(kind, data, spacing_error);
    if (!r.accepted) begin
      error_item_t e;
      e.word = r.error_event;
      e.strict = events_exact;
      error_events.push_back(e);
      return;
    end
    if (window_open) begin
      if (window_first < 0)
        window_first = cycle;
      window_last = cycle;
      if (!r.has_output)
        window_good++;
    end
    if (r.has_output) begin
      expected_output_t o;
      o.kind = r.act_kind;
      o.data = r.act_data;
      o.mask = r.act_mask;
      if (r.act_kind == 2'd1 && data[11:8] == 4'd12 && pending_uncertain)
        o.mask[27] = 1;
      o.t0 = cycle;
      o.in_window = window_open;
      expected_outputs.push_back(o);
    end
    if (kind == 2'd0) begin
      event_item_t item;
      item.is_record = 1;
      item.context_id = int'(data[7:0]);
      item.defects = r.event_defects;
      item.changed = r.event_changed;
      item.strict = events_exact;
      item.in_reset = reset_window;
      item.t0 = cycle;
      record_events.push_back(item);
      fresh_record[item.context_id] = events_exact;
      if (!events_exact)
        pending_uncertain = 1;
    end else if (r.sets_pending) begin
      event_item_t item;
      item.is_record = 0;
      item.context_id = int'(data[7:0]);
      fresh_record[item.context_id] = 0;
      item.defects = '0;
      item.changed = 0;
      item.strict = events_exact;
      item.in_reset = reset_window;
      item.t0 = cycle;
      record_events.push_back(item);
    end
  endfunction

  // Check one output against the oldest expected one
  function automatic void check_output(ref expected_output_t queue[$]);
    expected_output_t o;
    int latency;
    if (queue.size() == 0) begin
      fail($sformatf("unexpected output kind %0d data %h", act_kind, act_data));
      return;
    end
    o = queue.pop_front();
    latency = int'(cycle - o.t0);
    if (deg_off && act_kind === 2'd0) begin
      for (int level = 0; level < LEVELS; level++)
        if (act_data[7*level+22] !== 1'b0 || act_data[79+level] !== 1'b0)
          fail($sformatf("dDEG of level %0d in the output of the packet at cycle %0d with DEGTHR 0: %h", level, o.t0, act_data));
    end
    if (act_kind !== o.kind || ((act_data ^ o.data) & ~o.mask) !== '0) begin
      fail($sformatf("output of the packet at cycle %0d: kind %0d data %h, expected kind %0d data %h (differing bits %h)",
                     o.t0, act_kind, act_data, o.kind, o.data, (act_data ^ o.data) & ~o.mask));
      return;
    end
    if (latency != LATENCY_EVEN && latency != LATENCY_EVEN + 1) begin
      fail($sformatf("latency %0d of the packet at cycle %0d", latency, o.t0));
      return;
    end
    if (!phase_known) begin
      phase_known = 1;
      phase_parity = (latency == LATENCY_EVEN) ? o.t0[0] : !o.t0[0];
    end else if ((latency == LATENCY_EVEN) != (o.t0[0] == phase_parity)) begin
      fail($sformatf("latency %0d of the packet at cycle %0d does not follow the slot phase", latency, o.t0));
      return;
    end
    output_latency[o.t0] = latency;
    if (latency > max_latency)
      max_latency = latency;
    outputs_checked++;
    if (o.in_window)
      window_good++;
  endfunction

  // Keep the output just presented
  function automatic void hold_output();
    act_hold = act_data;
    act_hold_kind = act_kind;
    act_hold_cycle = cycle;
  endfunction

  // Check a cycle with act_valid low
  // In a core reset the word clears at a reset edge, so until rec_ready rises
  // either the last output or 0 is seen; afterwards only 0 until the next output.
  function automatic void check_idle_output();
    string history;
    idle_cycles_checked++;
    history = (act_hold_cycle < 0) ? "no output since the reset"
                                  : $sformatf("last output kind %0d at cycle %0d", act_hold_kind, act_hold_cycle);
    if (act_kind !== 2'd0)
      fail($sformatf("act_kind %b with act_valid low (%s)", act_kind, history));
    if (core_in_reset && act_data === '0) begin
      act_hold = '0;
      act_hold_cycle = -1;
    end else if (act_data !== act_hold) begin
      fail($sformatf("act_data %h with act_valid low, expected %h (%s, core reset %s)",
                     act_data, act_hold, history, core_in_reset ? "in progress" : "released"));
      act_hold = act_data;
    end
  endfunction

  // Core-side monitor
  always @(negedge core_rst_n) begin
    if (checks_on) begin
      grace_outputs = expected_outputs;
      expected_outputs.delete();
      core_grace = 1;
      model.reset();
      events_core_reset();
      pending_uncertain = 0;
      phase_known = 0;
    end
    core_in_reset = 1;
    release_tracking = 0;
    mgmt_grace = 1;
    mgmt_grace_edges = 0;
    valid_low_edge = 4;
  end

  always @(posedge core_rst_n) begin
    release_tracking = 1;
    release_count = 0;
  end

  always @(negedge mgmt_rst_n) begin
    if (checks_on)
      events_mgmt_reset();
    if (!mgmt_grace)
      valid_low_edge = 2;
    mgmt_grace = 1;
    mgmt_grace_edges = 0;
  end

  always @(posedge core_clk) begin
    bit seen;
    cycle++;
    if (release_tracking)
      release_count++;
    if (checks_on) begin
      if (core_grace) begin
        if (act_valid === 1'b1) begin
          check_output(grace_outputs);
          hold_output();
        end else begin
          check_idle_output();
        end
        grace_outputs.delete();
        core_grace = 0;
        phase_known = 0;
        previous_seen = 0;
      end else begin
        if (act_valid === 1'b1) begin
          check_output(expected_outputs);
          hold_output();
        end else if (act_valid !== 1'b0) begin
          fail("act_valid unknown");
        end else begin
          check_idle_output();
        end
        if (core_rst_n === 1'b0 && rec_ready !== 1'b0)
          fail("rec_ready high during core reset");
        if (rec_ready !== 1'b0 && rec_ready !== 1'b1)
          fail("rec_ready unknown");
        seen = (rec_ready === 1'b1) && (core_rst_n === 1'b1);
        if (seen && rec_second === 1'b1)
          model.mark_second();
        if (seen && rec_valid === 1'b1)
          take_packet(rec_kind, rec_data, previous_seen);
        previous_seen = seen && rec_valid;
        if (expected_outputs.size() > 0 && cycle - expected_outputs[0].t0 > LATENCY_LIMIT) begin
          fail($sformatf("no output for the packet at cycle %0d", expected_outputs[0].t0));
          void'(expected_outputs.pop_front());
        end
      end
    end
  end

  always @(negedge core_clk) begin
    if (release_tracking && rec_ready === 1'b1) begin
      release_tracking = 0;
      core_in_reset = 0;
      if (act_hold !== '0 && checks_on)
        fail($sformatf("act_data %h when rec_ready rose after the core reset, expected 0 (last output at cycle %0d)", act_hold, act_hold_cycle));
      act_hold = '0;
      act_hold_cycle = -1;
      if (checks_on && (release_count < 2 || release_count > 3))
        fail($sformatf("rec_ready rose %0d cycles after the core reset release", release_count));
    end
  end

  // Management-side monitor
  logic [63:0] offered_word = '0;
  bit offered = 0;

  // An event offered before the read side enters reset may still be taken,
  // but only as a word written before the reset. evt_valid must be low from
  // the second edge after mgmt_rst_n falls and the fourth after core_rst_n falls.
  always @(posedge mgmt_clk) begin
    if (checks_on) begin
      if (mgmt_grace) begin
        mgmt_grace_edges++;
        if (mgmt_grace_edges >= valid_low_edge && (core_rst_n === 1'b0 || mgmt_rst_n === 1'b0) && evt_valid !== 1'b0)
          fail("evt_valid high during a reset");
        if (evt_valid === 1'b1 && evt_ready === 1'b1)
          observe_stale(evt_data);
        if (core_rst_n === 1'b1 && mgmt_rst_n === 1'b1 && mgmt_grace_edges >= valid_low_edge) begin
          mgmt_grace = 0;
          stale_words.delete();
        end
        offered = 0;
      end else begin
        if (evt_valid !== 1'b0 && evt_valid !== 1'b1)
          fail("evt_valid unknown");
        if (offered && evt_valid !== 1'b1)
          fail("evt_valid fell before the event was taken");
        if (offered && evt_valid === 1'b1 && evt_data !== offered_word)
          fail($sformatf("evt_data changed from %h to %h before it was taken", offered_word, evt_data));
        if (evt_valid === 1'b1 && !offered)
          check_offered(evt_data);
        offered = 0;
        if (evt_valid === 1'b1) begin
          if (evt_ready === 1'b1)
            observe_event(evt_data);
          else begin
            offered = 1;
            offered_word = evt_data;
          end
        end
      end
    end
  end

  // Outputs change only on their own clock edge
  realtime core_edge_time = -1.0;
  realtime mgmt_edge_time = -1.0;

  always @(posedge core_clk)
    core_edge_time = $realtime;

  always @(posedge mgmt_clk)
    mgmt_edge_time = $realtime;

  always @(evt_valid or evt_data)
    if (checks_on && $realtime != mgmt_edge_time)
      fail($sformatf("evt_valid or evt_data changed %0.3f ns after the last mgmt_clk edge", $realtime - mgmt_edge_time));

  always @(act_valid or act_kind or act_data)
    if (checks_on && $realtime != core_edge_time)
      fail($sformatf("act_valid, act_kind or act_data changed %0.3f ns after the last core_clk edge", $realtime - core_edge_time));

`ifdef DCE_TB_FIFO_PROBES
  // Check the FIFO reset handshake flops against their own clocks
  // These names are internal to the event FIFO, so the check is left out of
  // the sign-off bench, which must not reach inside the design.
  int write_reset_changes = 0;
  int read_request_changes = 0;
  int read_reset_changes = 0;

  always @(dut.u_event_fifo.write_reset_q)
    if (checks_on) begin
      write_reset_changes++;
      if ($realtime != core_edge_time)
        fail($sformatf("write_reset_q changed %0.3f ns after the last core_clk edge", $realtime - core_edge_time));
    end

  always @(dut.u_event_fifo.read_request_q)
    if (checks_on) begin
      read_request_changes++;
      if ($realtime != mgmt_edge_time)
        fail($sformatf("read_request_q changed %0.3f ns after the last mgmt_clk edge", $realtime - mgmt_edge_time));
    end

  always @(dut.u_event_fifo.read_reset_q)
    if (checks_on) begin
      read_reset_changes++;
      if ($realtime != mgmt_edge_time)
        fail($sformatf("read_reset_q changed %0.3f ns after the last mgmt_clk edge", $realtime - mgmt_edge_time));
    end

  // Require the handshake flops to have moved in a reset run
  function automatic void check_probes_moved(bit request);
    $display("handshake flop changes: write_reset_q %0d, read_request_q %0d, read_reset_q %0d",
             write_reset_changes, read_request_changes, read_reset_changes);
    if (write_reset_changes == 0 || read_reset_changes == 0 || (request && read_request_changes == 0))
      fail("a reset handshake flop never changed");
  endfunction
`else
  function automatic void check_probes_moved(bit request);
  endfunction
`endif

  // Management read pace: 0 stopped, 1 every cycle, N one cycle in N
  int read_pace = 1;
  int read_count = 0;

  always @(negedge mgmt_clk) begin
    read_count++;
    if (read_pace == 0)
      evt_ready = 0;
    else if (read_pace == 1)
      evt_ready = 1;
    else
      evt_ready = (read_count % read_pace) == 0;
  end

  // Drive one packet and wait for the next slot
  task automatic send(logic [1:0] kind, logic [127:0] data, int spacing = 2, bit second = 0);
    rec_valid = 1;
    rec_kind = kind;
    rec_data = data;
    rec_second = second;
    @(negedge core_clk);
    rec_valid = 0;
    rec_second = 0;
    rec_kind = '0;
    rec_data = '0;
    repeat (spacing - 1) @(negedge core_clk);
  endtask

  task automatic idle(int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  task automatic pulse_second();
    rec_second = 1;
    @(negedge core_clk);
    rec_second = 0;
  endtask

  // Wait until the FIFO is drained and every candidate is resolved
  task automatic drain_events(bit strict_check = 1);
    int quiet;
    int saved;
    saved = read_pace;
    read_pace = 1;
    idle(20);
    quiet = 0;
    while (quiet < 400) begin
      @(negedge core_clk);
      if (evt_valid === 1'b1)
        quiet = 0;
      else
        quiet++;
    end
    settle_events(strict_check);
    read_pace = saved;
  endtask

  task automatic progress(string what);
    $display("[%0.1f ns] %s: cycle %0d, outputs %0d, events %0d (errors %0d, lost %0d)",
             $realtime, what, cycle, outputs_checked, events_seen, errors_seen, events_lost);
  endtask

  // Reset both domains at the start
  task automatic initial_reset();
    core_rst_n = 0;
    mgmt_rst_n = 0;
    repeat (8) @(negedge core_clk);
    model = new();
    events_core_reset();
    for (int c = 0; c < CONTEXTS; c++)
      last_reported[c] = '0;
    stale_words.delete();
    checks_on = 1;
    mgmt_grace = 1;
    mgmt_grace_edges = 0;
    repeat (8) @(negedge core_clk);
    #0.3;
    mgmt_rst_n = 1;
    #1.7;
    core_rst_n = 1;
    wait (rec_ready === 1'b1);
    @(negedge core_clk);
    progress("reset released");
  endtask

  // Provision a set of contexts for realistic traffic
  task automatic provision_line(int first, int last, bit parents);
    send(2'd1, cfg_profile(0, 0, 20, 3, 1));
    send(2'd1, cfg_profile(0, 1, 2, 2, 1));
    send(2'd1, cfg_profile(0, 2, 1, 0, 0));
    send(2'd1, cfg_profile(0, 3, 1000, 5, 1));
    for (int c = first; c <= last; c++) begin
      tti_variant[c] = (c % 11 == 3) ? 1 : 0;
      send(2'd1, cfg_level(c, 0, tti_signature(c, 0, 0), (c % 7 == 0) ? 1 : ((c % 13 == 0) ? 3 : 2), c % 4, 0, 0));
      if (c % 3 != 0)
        send(2'd1, cfg_level(c, 1, tti_signature(c, 1, 0), 2, (c + 1) % 4, 1, 0));
      if (c % 4 == 1)
        send(2'd1, cfg_level(c, 2, tti_signature(c, 2, 1), 1, 1, 2, 0));
      if (parents && c >= 16)
        send(2'd1, cfg_parent(c, c / 4, c % 5 != 0));
    end
  endtask

  // Send one record per context, slowly enough for every event to be written
  task automatic sweep(int first, int last, int spacing);
    for (int c = first; c <= last; c++)
      send(2'd0, line_record(c), spacing);
  endtask

  // Pick one packet of mixed traffic
  task automatic mixed_packet(int c, int spacing, int config_per_thousand, int read_per_thousand, bit second = 0);
    int pick;
    pick = urange(0, 999);
    if (pick < config_per_thousand) begin
      int which;
      which = urange(0, 9);
      if (which < 5)
        send(2'd1, cfg_level(c, urange(0, 2), tti_signature(c, 0, urange(0, 1)), urange(0, 3), urange(0, 3), urange(0, 7), chance(200)), spacing, second);
      else if (which < 7)
        send(2'd1, cfg_parent(c, urange(0, CONTEXTS - 1), chance(700)), spacing, second);
      else if (which < 9)
        send(2'd1, cfg_profile(c, urange(0, 3), urange(0, 40), urange(0, 6), chance(800)), spacing, second);
      else
        send(2'd1, cfg_reset(c), spacing, second);
    end else if (pick < config_per_thousand + read_per_thousand) begin
      send(2'd2, read_req(c, urange(0, 13), urange(0, 3)), spacing, second);
    end else begin
      send(2'd0, line_record(c), spacing, second);
    end
  endtask

  // Sustained workload
  task automatic test_workload();
    int order[$];
    int c;
    int hot[4];
    line_init();
    provision_line(0, CONTEXTS - 1, 1);
    progress("provisioned");
    sweep(0, CONTEXTS - 1, 4);
    drain_events();
    progress("first sweep");

    window_open = 1;
    for (int pass = 0; pass < 8; pass++) begin
      for (int i = 0; i < CONTEXTS; i++)
        mixed_packet(i, 2, 15, 15);
      for (int i = CONTEXTS - 1; i >= 0; i--)
        mixed_packet(i, 2, 15, 15);
      order.delete();
      for (int i = 0; i < CONTEXTS; i++)
        order.push_back(i);
      for (int i = CONTEXTS - 1; i > 0; i--) begin
        int j;
        int t;
        j = urange(0, i);
        t = order[i];
        order[i] = order[j];
        order[j] = t;
      end
      foreach (order[i])
        mixed_packet(order[i], 2, 15, 15, i % 64 == 63);
      for (int k = 0; k < 4; k++)
        hot[k] = urange(0, CONTEXTS - 1);
      for (int i = 0; i < 400; i++) begin
        int pick;
        pick = urange(0, 99);
        if (pick < 30)
          c = hot[0];
        else if (pick < 50)
          c = hot[1];
        else if (pick < 60)
          c = hot[2];
        else if (pick < 70)
          c = hot[3];
        else
          c = urange(0, CONTEXTS - 1);
        mixed_packet(c, 2, 15, 25);
      end
      progress($sformatf("workload pass %0d", pass));
    end
    window_open = 0;
    idle(12);

    // Repeat one context at every spacing in both slot phases
    for (int phase = 0; phase < 2; phase++) begin
      idle(phase + 1);
      for (int spacing = 2; spacing <= 5; spacing++) begin
        for (int k = 0; k < 40; k++) begin
          c = urange(0, CONTEXTS - 1);
          send(2'd0, line_record(c), spacing);
          send(2'd0, line_record(c), 2);
          send(2'd2, read_req(c, urange(7, 12), 0), spacing);
          send(2'd0, line_record(c), 2);
          send(2'd0, line_record(urange(0, CONTEXTS - 1)), 2);
        end
      end
      progress($sformatf("spacing repeats, phase %0d", phase));
    end
    drain_events();
    $display("FIGURE records_per_kcycle %0d", (window_good * 1000) / (window_last - window_first + 2));
    $display("FIGURE max_latency_cycles %0d", max_latency);
  endtask

  // Clocks only
  task automatic test_idle();
    repeat (4000) begin
      @(negedge core_clk);
      if (rec_ready !== 1'b1)
        fail("rec_ready low while idle");
      if (evt_valid !== 1'b0)
        fail("evt_valid while idle");
    end
  endtask

  // Build a record of one context with the same STAT on the chosen levels
  function automatic logic [127:0] plain_record(int context_id, int frame, logic [2:0] stat[LEVELS], bit bdi[LEVELS], logic [3:0] bip[LEVELS], int variant);
    return build_record(context_id, 8'(frame), stat, bdi, bip, variant);
  endfunction

  function automatic void quiet_levels(ref logic [2:0] stat[LEVELS], ref bit bdi[LEVELS], ref logic [3:0] bip[LEVELS]);
    for (int level = 0; level < LEVELS; level++) begin
      stat[level] = 3'b001;
      bdi[level] = 0;
      bip[level] = 4'd0;
    end
  endfunction

  // Read every slice and the entry of a context
  task automatic read_context(int c, int spacing = 2);
    for (int select = 0; select <= 12; select++)
      send(2'd2, read_req(c, select, 0), spacing);
  endtask

  bit traffic_stop = 0;

  // Read the four monitor profiles
  task automatic read_profiles(int context_id, int spacing = 2);
    for (int profile = 0; profile < 4; profile++)
      send(2'd2, read_req(context_id, 13, profile), spacing);
  endtask

  // Look up a grandparent through the parent copy of every context
  // The last context fails, and no parent is written after the reset but the
  // child's own, so every copy must show no valid grandparent.
  task automatic grandparent_sweep();
    logic [2:0] stat[LEVELS];
    bit bdi[LEVELS];
    logic [3:0] bip[LEVELS];
    int child;
    quiet_levels(stat, bdi, bip);
    stat[0] = 3'b111;
    send(2'd1, cfg_level(CONTEXTS - 1, 0, 32'h0, 2, 0, 0, 0), 2);
    for (int i = 0; i < 3; i++) begin
      send(2'd0, plain_record(CONTEXTS - 1, mfas[CONTEXTS - 1], stat, bdi, bip, 0), 2);
      mfas[CONTEXTS - 1] = mfas[CONTEXTS - 1] + 8'd1;
    end
    quiet_levels(stat, bdi, bip);
    for (int c = 0; c < CONTEXTS; c++) begin
      child = (c == CONTEXTS - 2) ? CONTEXTS - 3 : CONTEXTS - 2;
      send(2'd1, cfg_parent(child, c, 1), 2);
      send(2'd0, plain_record(child, mfas[child], stat, bdi, bip, 0), 2);
      mfas[child] = mfas[child] + 8'd1;
    end
    send(2'd1, cfg_reset(CONTEXTS - 1), 2);
    send(2'd1, cfg_reset(CONTEXTS - 2), 2);
    send(2'd1, cfg_reset(CONTEXTS - 3), 2);
    progress("grandparent lookups through every parent copy");
  endtask

  // Run errored seconds on levels in modes 1 to 3 with the reset profiles
  // Every profile has DEGTHR 0 after a core reset, so no dDEG may appear.
  task automatic reset_profile_seconds(int first, int last, int seconds);
    logic [2:0] stat[LEVELS];
    bit bdi[LEVELS];
    logic [3:0] bip[LEVELS];
    for (int c = first; c <= last; c++)
      for (int level = 0; level < 4; level++)
        send(2'd1, cfg_level(c, level, 32'h0, 1 + (c + level) % 3, (c + level) % 4, level, 0), 2);
    deg_off = 1;
    for (int s = 0; s < seconds; s++) begin
      for (int r = 0; r < 3; r++)
        for (int c = first; c <= last; c++) begin
          quiet_levels(stat, bdi, bip);
          for (int level = 0; level < LEVELS; level++)
            bip[level] = (r + s + level) % 4 == 3 ? 4'd0 : 4'(urange(1, 15));
          send(2'd0, plain_record(c, mfas[c], stat, bdi, bip, 0), 2, r == 0 && c == first && s % 2 == 1);
          mfas[c] = mfas[c] + 8'd1;
        end
      if (s % 2 == 0)
        pulse_second();
    end
    for (int c = first; c <= last; c += 5)
      send(2'd2, read_req(c, 7 + c % 5, 0), 2);
    idle(10);
    deg_off = 0;
    progress("no dDEG with the reset profiles");
  endtask

  // Core reset in mid-traffic, short and long
  task automatic core_reset_case(real width, bit train, bit parents_to_last);
    int sent;
    line_init();
    provision_line(0, 31, 1);
    sweep(0, 31, 4);

    // Point every parent copy at the last context, which a reset must undo
    if (parents_to_last)
      for (int c = 0; c < CONTEXTS; c++)
        send(2'd1, cfg_parent(c, CONTEXTS - 1, 1), 2);
    drain_events();

    // Queue events in the FIFO
    read_pace = 0;
    for (int c = 0; c < 20; c++)
      send(2'd1, cfg_level(c, 0, 32'h0, 1, 0, 0, 0), 2);
    sweep(0, 19, 2);
    idle(30);
    progress($sformatf("events queued before the core reset (%0.1f ns)", width));

    // Assert the reset while records keep arriving
    traffic_stop = 0;
    fork
      begin
        for (int i = 0; !traffic_stop; i++)
          send(2'd0, line_record(i % 32), (i % 3 == 0) ? 3 : 2);
      end
      begin
        idle(30);
        #0.37;
        events_exact = 0;
        core_rst_n = 0;
        #(width / 2.0);
        traffic_stop = 1;
        #(width / 2.0);
        core_rst_n = 1;
      end
    join
    if (train) begin
      // Present a packet on every cycle across the release
      while (rec_ready !== 1'b1)
        send(2'd0, line_record(3), 1);
      send(2'd2, read_req(3, 7, 0), 1);
      send(2'd0, line_record(4), 1);
      send(2'd0, line_record(5), 2);
    end else begin
      // Present a packet in the first cycle with rec_ready high
      while (rec_ready !== 1'b1)
        @(negedge core_clk);
      send(2'd2, read_req(5, 7, 0), 2);
      send(2'd2, read_req(5, 12, 0), 2);
      send(2'd2, read_req(0, 13, 1), 2);
    end
    read_pace = 1;
    idle(40);
    events_exact = 1;
    progress("core reset released");

    // Check the reset state and run again
    for (int c = 0; c < CONTEXTS; c++)
      send(2'd2, read_req(c, 12, 0), 2);
    read_profiles(0);
    read_context(1);
    read_context(6, 4);
    grandparent_sweep();
    reset_profile_seconds(0, 31, 3);
    provision_line(0, 31, 1);
    sweep(0, 31, 4);
    for (int i = 0; i < 200; i++)
      mixed_packet(urange(0, 31), 2, 20, 20);
    drain_events();
    check_last_known("after the core reset");
    progress("traffic after the core reset");
  endtask

  // Leave no stale alarm when a reset loses a queued clearing event
  // Kind 0 pulses mgmt_rst_n and kind 1 core_rst_n after the clearing event of
  // context 7 is queued; kind 2 pulses core_rst_n while the alarm still stands.
  task automatic stale_alarm_case(int kind);
    logic [2:0] stat[LEVELS];
    bit bdi[LEVELS];
    logic [3:0] bip[LEVELS];
    int c;
    c = 7;
    read_pace = 1;
    send(2'd1, cfg_level(c, 0, 32'h0, 2, 0, 0, 0), 2);
    quiet_levels(stat, bdi, bip);
    stat[0] = 3'b111;
    for (int i = 0; i < 3; i++)
      send(2'd0, plain_record(c, 40 + i, stat, bdi, bip, 0), 4);
    drain_events();
    if (last_reported[c][0] !== 1'b1)
      fail("context 7: AIS was not reported before the reset");

    // Queue the clearing event and hold it in the FIFO
    read_pace = 0;
    idle(4);
    stat[0] = 3'b001;
    if (kind != 2)
      for (int i = 0; i < 3; i++)
        send(2'd0, plain_record(c, 43 + i, stat, bdi, bip, 0), 4);
    idle(20);
    if (kind != 2 && evt_valid !== 1'b1)
      fail("context 7: the clearing event is not waiting in the FIFO");
    progress($sformatf("stale alarm case %0d: %s", kind, kind == 2 ? string'("alarm standing") : string'("clearing event queued")));

    // Pulse one reset pin between clock edges
    events_exact = 0;
    @(posedge mgmt_clk);
    #1.13;
    if (kind == 0)
      mgmt_rst_n = 0;
    else
      core_rst_n = 0;
    #2.1;
    mgmt_rst_n = 1;
    core_rst_n = 1;
    while (rec_ready !== 1'b1)
      @(negedge core_clk);
    read_pace = 1;
    idle(60);
    events_exact = 1;

    // Send records of context 7 with no change
    for (int i = 0; i < 2; i++)
      send(2'd0, plain_record(c, 46 + i, stat, bdi, bip, 0), 4);
    drain_events();
    if (events_since_reset[c] == 0)
      fail("context 7: no event after the reset");
    if (last_reported[c][0] !== 1'b0)
      fail("context 7: management still sees AIS after the reset");
    check_last_known($sformatf("stale alarm case %0d", kind));
  endtask

  // Pulse one reset pin between clock edges while events flow
  task automatic reset_edge_case(bit core, real width);
    logic [2:0] stat[LEVELS];
    bit bdi[LEVELS];
    logic [3:0] bip[LEVELS];
    line_init();
    provision_line(0, 31, 1);
    sweep(0, 31, 4);
    drain_events();
    read_pace = 1;
    traffic_stop = 0;
    fork
      begin
        for (int i = 0; !traffic_stop; i++) begin
          quiet_levels(stat, bdi, bip);
          stat[0] = ((i / 96) % 2) ? 3'b111 : 3'b001;
          send(2'd0, plain_record(i % 32, 40 + (i % 20), stat, bdi, bip, 0), 2 + (i % 2));
        end
      end
      begin
        idle(60);
        @(posedge mgmt_clk);
        #1.13;
        events_exact = 0;
        if (core)
          core_rst_n = 0;
        else
          mgmt_rst_n = 0;
        #(width);
        core_rst_n = 1;
        mgmt_rst_n = 1;
        idle(120);
        traffic_stop = 1;
      end
    join
    idle(60);
    events_exact = 1;
    progress($sformatf("%s pulse of %0.2f ns between clock edges", core ? string'("core_rst_n") : string'("mgmt_rst_n"), width));
    sweep(0, 31, 4);
    drain_events();
    check_last_known($sformatf("%s pulse of %0.2f ns", core ? string'("core_rst_n") : string'("mgmt_rst_n"), width));
  endtask

  task automatic test_core_reset();
    core_reset_case(1.3, 0, 1);
    core_reset_case(60.0, 1, 0);
    core_reset_case(0.6, 1, 1);
    core_reset_case(25.0, 0, 0);
    stale_alarm_case(1);
    stale_alarm_case(2);
    reset_edge_case(1, 1.3);
    reset_edge_case(1, 0.6);
    check_probes_moved(0);
  endtask

  // Management reset in mid-traffic
  task automatic mgmt_reset_case(real width);
    line_init();
    provision_line(0, 31, 1);
    sweep(0, 31, 4);
    drain_events();

    // Queue events in the FIFO
    read_pace = 0;
    for (int c = 0; c < 24; c++)
      send(2'd1, cfg_level(c, 1, 32'h0, (c % 2) ? 2 : 0, 1, 1, 0), 2);
    sweep(0, 23, 2);
    idle(30);
    progress($sformatf("events queued before the management reset (%0.1f ns)", width));

    // Assert the reset while records keep arriving
    fork
      begin
        for (int i = 0; i < 300; i++) begin
          if (i % 37 == 5)
            send(2'd1, cfg_level(i % 32, 0, 32'h0, urange(1, 3), urange(0, 3), 0, 0), 2);
          else
            send(2'd0, line_record(i % 32), 2);
        end
      end
      begin
        idle(40);
        #1.13;
        events_exact = 0;
        mgmt_rst_n = 0;
        #(width);
        mgmt_rst_n = 1;
        @(posedge mgmt_clk);
        #0.1;
        read_pace = 1;
        idle(60);
        events_exact = 1;
      end
    join
    progress("management reset released");

    // Check that the core state survived
    read_context(2);
    read_context(9, 4);
    sweep(0, 31, 4);
    for (int i = 0; i < 200; i++)
      mixed_packet(urange(0, 31), 2, 20, 20);
    drain_events();
    check_last_known("after the management reset");
    progress("traffic after the management reset");
  endtask

  task automatic test_mgmt_reset();
    mgmt_reset_case(2.1);
    mgmt_reset_case(100.0);
    mgmt_reset_case(0.9);
    stale_alarm_case(0);
    reset_edge_case(0, 2.1);
    reset_edge_case(0, 0.6);
    check_probes_moved(1);
  endtask

  bit storm_errors = 0;

  // Line failure over every context
  task automatic storm_sweeps(logic [2:0] stat_value, int sweeps, int spacing = 2);
    logic [2:0] stat[LEVELS];
    bit bdi[LEVELS];
    logic [3:0] bip[LEVELS];
    quiet_levels(stat, bdi, bip);
    stat[0] = stat_value;
    stat[1] = stat_value;
    for (int s = 0; s < sweeps; s++)
      for (int c = 0; c < CONTEXTS; c++) begin
        if (storm_errors && c % 8 == 0) begin
          send(2'd0, plain_record(c, mfas[c], stat, bdi, bip, 0), 1);
          send(2'd3, plain_record(c, mfas[c], stat, bdi, bip, 0), 1);
          send(2'd2, read_req(c, 15, 0), spacing);
        end else begin
          send(2'd0, plain_record(c, mfas[c], stat, bdi, bip, 0), spacing);
        end
        mfas[c] = mfas[c] + 8'd1;
      end
  endtask

  task automatic test_storm();
    line_init();
    provision_line(0, CONTEXTS - 1, 1);
    storm_sweeps(3'b001, 1, 4);
    drain_events();
    progress("provisioned");
    for (int pace = 1; pace <= 9; pace += 8) begin
      read_pace = pace;
      events_exact = 0;
      storm_sweeps(3'b111, 3);
      storm_errors = 1;
      storm_sweeps(3'b001, 3);
      storm_errors = 0;
      storm_sweeps(3'b101, 3);
      progress($sformatf("storm with read pace %0d", pace));
      drain_events(0);

      // One more record per context, slowly
      read_pace = 1;
      events_exact = 1;
      storm_sweeps(3'b101, 1, 4);
      drain_events();
      check_last_known("after the storm");
      for (int c = 0; c < CONTEXTS; c++)
        if (last_reported[c] !== model.word_defects(model.words[c]))
          fail($sformatf("context %0d: last event state %h, model %h", c, last_reported[c], model.word_defects(model.words[c])));
      progress($sformatf("final states checked after read pace %0d", pace));
    end
  endtask

  // Fill the FIFO with one type 1 event from each of 66 contexts
  // A context reset sets the pending flag, so each record sends its state,
  // which is all zeros with every level off.
  localparam int FIFO_EVENTS = 66;

  task automatic fill_fifo(int first);
    logic [2:0] stat[LEVELS];
    bit bdi[LEVELS];
    logic [3:0] bip[LEVELS];
    quiet_levels(stat, bdi, bip);
    for (int c = first; c <= first + FIFO_EVENTS; c++)
      send(2'd1, cfg_reset(c), 2);
    drain_events();

    // Stop management and fill every entry
    read_pace = 0;
    captured_words.delete();
    capture_on = 1;
    for (int c = first; c < first + FIFO_EVENTS; c++)
      send(2'd0, plain_record(c, 0, stat, bdi, bip, 0), 4);
    idle(40);
  endtask

  // Compare the words taken after the FIFO drained with the expected ones
  function automatic void check_full_drain(string where, logic [63:0] expected[$]);
    int error_count;
    int failures_before;
    failures_before = failures;
    error_count = 0;
    foreach (captured_words[i])
      if (captured_words[i][63:62] == 2'd2 && captured_words[i][60:0] == expected[FIFO_EVENTS][60:0])
        error_count++;
    if (error_count != 1)
      fail($sformatf("%s: engine-error event %h taken %0d times", where, expected[FIFO_EVENTS], error_count));
    if (captured_words.size() != expected.size())
      fail($sformatf("%s: %0d events taken, expected %0d", where, captured_words.size(), expected.size()));
    foreach (expected[i])
      if (i < captured_words.size() && captured_words[i] !== expected[i])
        fail($sformatf("%s: event %0d is %h, expected %h", where, i, captured_words[i], expected[i]));
    if (failures == failures_before)
      $display("[%0.1f ns] %s: %0d events taken in the expected order", $realtime, where, captured_words.size());
  endfunction

  // Build the words of the full FIFO and of one engine error
  function automatic void full_words(int first, ref logic [63:0] expected[$]);
    expected.delete();
    for (int c = first; c < first + FIFO_EVENTS; c++)
      expected.push_back({2'd1, 54'd0, 8'(c)});
  endfunction

  function automatic logic [63:0] error_word(bit lost, int code, logic [1:0] kind, logic [7:0] context_id);
    return {2'd2, lost, 47'd0, 4'(code), kind, context_id};
  endfunction

  // Engine errors while the FIFO is full
  // An error that meets a full FIFO waits in the one-entry buffer and is
  // written once management frees an entry, so it follows the 66 words.
  task automatic errors_at_full_fifo();
    logic [63:0] expected[$];
    logic [127:0] d;
    logic [2:0] stat[LEVELS];
    bit bdi[LEVELS];
    logic [3:0] bip[LEVELS];
    int lost_index;
    quiet_levels(stat, bdi, bip);

    // Error alone, nothing lost
    fill_fifo(100);
    d = '0;
    d[7:0] = 8'd77;
    send(2'd3, d, 4);
    idle(60);
    drain_events();
    capture_on = 0;
    full_words(100, expected);
    expected.push_back(error_word(0, 2, 2'd3, 8'd77));
    check_full_drain("error at a full FIFO", expected);

    // Record event lost next to a spacing error
    // The record's event is lost, so the waiting error carries the lost flag
    // and the next record of context 232 sends its state as pending.
    fill_fifo(166);
    send(2'd0, plain_record(232, 1, stat, bdi, bip, 0), 1);
    send(2'd2, read_req(9, 7, 0), 4);

    // Drop the lost record from the candidates
    // The error's lost flag is left to the check below, because the matcher
    // owes a flag only for losses that it resolves itself.
    lost_index = -1;
    foreach (record_events[i])
      if (record_events[i].is_record && record_events[i].context_id == 232)
        lost_index = i;
    if (lost_index < 0)
      fail("record of context 232 was not taken");
    else
      record_events.delete(lost_index);
    pending_state[232] = 1;
    events_lost++;
    foreach (error_events[i])
      if (error_events[i].word == error_word(0, 1, 2'd2, 8'd9))
        error_events[i].strict = 0;
    idle(60);
    drain_events();
    send(2'd0, plain_record(232, 2, stat, bdi, bip, 0), 4);
    drain_events();
    capture_on = 0;
    full_words(166, expected);
    expected.push_back(error_word(1, 1, 2'd2, 8'd9));
    expected.push_back({2'd1, 54'd0, 8'd232});
    check_full_drain("record event lost at a full FIFO", expected);
    read_pace = 1;
    progress("errors at a full FIFO");
  endtask

  // Engine errors
  task automatic test_errors();
    logic [127:0] d;
    line_init();
    provision_line(0, 15, 1);
    sweep(0, 15, 4);
    drain_events();

    // Back to back and runs of three
    for (int k = 0; k < 8; k++) begin
      send(2'd0, line_record(k), 1);
      send(2'd0, line_record(k + 1), 3);
      send(2'd1, cfg_level(k, 0, 32'h0, 3, 1, 0, 0), 1);
      send(2'd2, read_req(k, 7, 0), 1);
      send(2'd1, cfg_level(k, 1, 32'h0, 0, 0, 0, 1), 4);
      send(2'd2, read_req(k, 7, 0), 4);
      send(2'd0, line_record(k), 1);
      send(2'd3, read_req(k, 7, 0), 4);
      idle(20);
    end
    progress("spacing errors");

    // Undefined kind, targets, levels and selects
    for (int k = 0; k < 4; k++) begin
      send(2'd3, line_record(k), 4);
      d = line_record(k);
      send(2'd3, d, 4);
      for (int target = 4; target <= 15; target++) begin
        d = cfg_level(k, 1, 32'hFFFF_FFFF, 3, 3, 7, 1);
        d[11:8] = target;
        send(2'd1, d, 4);
      end
      send(2'd1, cfg_level(k, 7, 32'hFFFF_FFFF, 3, 3, 7, 1), 4);
      send(2'd2, read_req(k, 14, 0), 4);
      send(2'd2, read_req(k, 15, 3), 4);
      send(2'd1, cfg_parent(k, 255, 1), 4);
      send(2'd1, cfg_parent(255, 255, 0), 4);
      read_context(k, 4);
      send(2'd0, line_record(k), 4);
      idle(30);
    end
    progress("field errors");

    // Second boundary on a discarded packet
    send(2'd0, line_record(2), 1);
    send(2'd0, line_record(3), 3, 1);
    send(2'd0, line_record(2), 2);
    send(2'd0, line_record(3), 2);
    read_context(2);
    read_context(3);

    // Errors next to record events
    for (int k = 0; k < 30; k++) begin
      send(2'd1, cfg_level(k % 16, 0, 32'h0, urange(1, 3), 0, 0, 0), 2);
      send(2'd0, line_record(k % 16), 1);
      send(2'd3, line_record(k % 16), 3);
      idle(6);
    end
    drain_events();
    progress("errors next to record events");

    errors_at_full_fifo();
  endtask

  // Trail trace and signature slices read back from the array
  task automatic trail_run(int c, int first, int last, int skip, int variant, int spacing);
    logic [2:0] stat[LEVELS];
    bit bdi[LEVELS];
    logic [3:0] bip[LEVELS];
    quiet_levels(stat, bdi, bip);
    for (int p = first; p <= last; p++)
      if (p != skip)
        send(2'd0, plain_record(c, p, stat, bdi, bip, variant), spacing);
  endtask

  task automatic test_trail();
    logic [2:0] stat[LEVELS];
    bit bdi[LEVELS];
    logic [3:0] bip[LEVELS];
    send(2'd1, cfg_profile(0, 0, 5, 2, 1));
    send(2'd1, cfg_profile(0, 1, 5, 2, 0));
    for (int c = 10; c <= 15; c++)
      for (int level = 0; level < LEVELS; level++)
        send(2'd1, cfg_level(c, level, tti_signature(c, level, level % 2), (level == 3) ? 3 : ((level == 5) ? 1 : 2), (c == 11) ? 1 : 0, level, 0), 2);

    // Complete runs, interleaved so that repeats come at 2, 4 and 6 cycles
    for (int p = 0; p < 32; p++) begin
      quiet_levels(stat, bdi, bip);
      send(2'd0, plain_record(10, p, stat, bdi, bip, 0), 2);
      send(2'd0, plain_record(11, p, stat, bdi, bip, 0), 2);
      if (p % 2 == 0)
        send(2'd0, plain_record(12, p, stat, bdi, bip, 0), 2);
    end
    read_context(10, 4);
    read_context(11, 2);
    progress("complete runs");

    // Broken, restarted and ignored positions
    trail_run(12, 0, 31, 10, 0, 4);
    trail_run(13, 0, 15, -1, 1, 2);
    trail_run(13, 0, 31, -1, 1, 4);
    trail_run(14, 0, 20, -1, 0, 5);
    trail_run(14, 40, 40, -1, 0, 4);
    trail_run(14, 21, 31, -1, 0, 4);
    trail_run(15, 32, 63, -1, 0, 3);
    trail_run(15, 1, 31, -1, 0, 2);
    read_context(12, 4);
    read_context(13, 4);
    read_context(14, 4);
    read_context(15, 4);
    progress("broken runs");

    // Enable detection through the profile in mid-run
    trail_run(11, 0, 20, -1, 0, 2);
    send(2'd1, cfg_profile(0, 1, 5, 2, 1), 2);
    trail_run(11, 21, 31, -1, 0, 2);
    read_context(11, 4);

    // Clear a level and read the cleared fields back
    for (int c = 10; c <= 13; c++) begin
      quiet_levels(stat, bdi, bip);
      for (int i = 0; i < 4; i++) begin
        bdi[0] = 1;
        bdi[2] = 1;
        stat[1] = 3'b111;
        stat[2] = (i < 2) ? 3'b101 : 3'b110;
        bip[0] = 4'd3;
        send(2'd0, plain_record(c, i, stat, bdi, bip, 0), 4);
        send(2'd2, read_req(c, 7, 0), 4);
        send(2'd2, read_req(c, 9, 0), 4);
      end
      send(2'd1, cfg_level(c, 0, tti_signature(c, 0, 1), 2, 0, 0, 1), 4);
      send(2'd1, cfg_level(c, 2, tti_signature(c, 2, 1), 2, 0, 3, 1), 4);
      read_context(c, 4);
      quiet_levels(stat, bdi, bip);
      for (int i = 0; i < 6; i++) begin
        bdi[0] = (i % 3) != 0;
        send(2'd0, plain_record(c, 4 + i, stat, bdi, bip, 0), 4 + (i % 3));
        send(2'd2, read_req(c, 7, 0), 4);
      end
      read_context(c, 6);
    end
    progress("cleared fields");

    // Signatures of every level against their slices
    for (int c = 10; c <= 15; c++) begin
      trail_run(c, 0, 31, -1, c % 2, 2);
      for (int level = 0; level < LEVELS; level++)
        send(2'd2, read_req(c, level, 0), 2);
    end
    drain_events();
    progress("signatures read back");
  endtask

  // Degraded signal over seconds
  task automatic degrade_second(int errored_per_thousand, int records, bit boundary_on_packet);
    logic [2:0] stat[LEVELS];
    bit bdi[LEVELS];
    logic [3:0] bip[LEVELS];
    for (int i = 0; i < records; i++) begin
      int c;
      c = 20 + (i % 8);
      if (c == 24 && degrade_idle)
        c = 25;
      quiet_levels(stat, bdi, bip);
      for (int level = 0; level < LEVELS; level++)
        bip[level] = chance(errored_per_thousand) ? 4'(urange(1, 15)) : 4'd0;
      send(2'd0, plain_record(c, mfas[c], stat, bdi, bip, 0), 2, boundary_on_packet && i == 0);
      mfas[c] = mfas[c] + 8'd1;
    end
  endtask

  bit degrade_idle = 0;

  // Give every context a second boundary carried by a packet of its own
  // Each context's level 0 uses a profile with DEGTHR 1 and DEGM 1, so a
  // second closed at the wrong record turns dDEG the wrong way.
  task automatic boundary_sweep(int kind);
    logic [2:0] stat[LEVELS];
    bit bdi[LEVELS];
    logic [3:0] bip[LEVELS];
    int c;
    bit on_packet;
    for (int i = 0; i < CONTEXTS; i++) begin
      c = (i * 77 + kind * 5) % CONTEXTS;
      quiet_levels(stat, bdi, bip);

      // Count an errored block, except in seconds in which the context is idle
      if (i % 4 != 3) begin
        bip[0] = 4'(1 + i % 15);
        send(2'd0, plain_record(c, mfas[c], stat, bdi, bip, 0), 2);
        mfas[c] = mfas[c] + 8'd1;
      end

      // Mark the boundary ahead of the packet, once or twice, or with it
      on_packet = (i % 3 != 1);
      if (!on_packet) begin
        pulse_second();
        if (i % 6 == 4) begin
          idle(1);
          pulse_second();
        end
      end

      // Send the packet of the context that carries the boundary
      bip[0] = (i % 5 == 0) ? 4'd2 : 4'd0;
      case (kind)
        0: begin
          send(2'd0, plain_record(c, mfas[c], stat, bdi, bip, 0), 2, on_packet);
          mfas[c] = mfas[c] + 8'd1;
        end
        1: send(2'd1, cfg_level(c, 0, 32'h0, 2, 3, 0, 0), 2, on_packet);
        default: send(2'd2, read_req(c, 7, 0), 2, on_packet);
      endcase

      // Close the second at the next record and read the count back
      bip[0] = (i % 2 == 0) ? 4'd1 : 4'd0;
      send(2'd0, plain_record(c, mfas[c], stat, bdi, bip, 0), 2);
      mfas[c] = mfas[c] + 8'd1;
      send(2'd0, plain_record(c, mfas[c], stat, bdi, bip, 0), 2);
      mfas[c] = mfas[c] + 8'd1;
      send(2'd2, read_req(c, 7, 0), 2);
    end
  endtask

  int silence_gaps[$] = '{1, 15, 16, 17, 20, 33};

  // Resume a context after a silence of many second boundaries
  // Profile 2 has DEGTHR 5 and DEGM 2. The second before the silence is bad
  // and is closed by the first record after it; a stamp that wraps would add
  // its count to the new second instead.
  task automatic silence_case(int gap);
    logic [2:0] stat[LEVELS];
    bit bdi[LEVELS];
    logic [3:0] bip[LEVELS];
    level_fields_t f;
    int c;
    int other;
    c = 60;
    other = 61;
    send(2'd1, cfg_reset(c), 2);
    send(2'd1, cfg_level(c, 0, 32'h0, 2, 2, 0, 0), 2);
    send(2'd1, cfg_level(c, 1, 32'h0, 1, 2, 1, 0), 2);
    quiet_levels(stat, bdi, bip);

    // Count 8 errored blocks in second k
    pulse_second();
    send(2'd0, plain_record(other, 40, stat, bdi, bip, 0), 2);
    bip[0] = 4'd3;
    bip[1] = 4'd1;
    for (int i = 0; i < 8; i++)
      send(2'd0, plain_record(c, 40 + i, stat, bdi, bip, 0), 2);

    // Let the other context run through the silence
    quiet_levels(stat, bdi, bip);
    for (int g = 0; g < gap; g++) begin
      if (g % 2 == 0) begin
        pulse_second();
        send(2'd0, plain_record(other, 41 + g % 20, stat, bdi, bip, 0), 2);
      end else begin
        send(2'd0, plain_record(other, 41 + g % 20, stat, bdi, bip, 0), 2, 1);
      end
    end

    // Resume with 3 errored blocks and read the count back
    bip[0] = 4'd2;
    bip[1] = 4'd2;
    for (int i = 0; i < 3; i++)
      send(2'd0, plain_record(c, 50 + i, stat, bdi, bip, 0), 2);
    send(2'd2, read_req(c, 7, 0), 2);
    send(2'd2, read_req(c, 8, 0), 2);
    f = dce_model::get_fields(model.words[c], 0);
    if (f[31:12] != 20'd3 || f[35:32] != 4'd1 || f[36] != 1'b0)
      fail($sformatf("silence of %0d seconds: model count %0d run %0d dDEG %0d, expected 3, 1, 0", gap, f[31:12], f[35:32], f[36]));

    // Make the resumed second bad too, so dDEG rises at its close
    for (int i = 0; i < 3; i++)
      send(2'd0, plain_record(c, 53 + i, stat, bdi, bip, 0), 2);
    pulse_second();
    quiet_levels(stat, bdi, bip);
    send(2'd0, plain_record(c, 56, stat, bdi, bip, 0), 2);
    send(2'd2, read_req(c, 7, 0), 2);
    f = dce_model::get_fields(model.words[c], 0);
    if (f[36] != 1'b1)
      fail($sformatf("silence of %0d seconds: model dDEG %0d after two bad seconds", gap, f[36]));

    // Clear dDEG with two good seconds
    for (int s = 0; s < 2; s++) begin
      pulse_second();
      send(2'd0, plain_record(c, 57 + s, stat, bdi, bip, 0), 2);
    end
    send(2'd2, read_req(c, 7, 0), 2);
    f = dce_model::get_fields(model.words[c], 0);
    if (f[36] != 1'b0)
      fail($sformatf("silence of %0d seconds: model dDEG %0d after two good seconds", gap, f[36]));
    progress($sformatf("silence of %0d seconds", gap));
  endtask

  // Mark a second boundary against the slot phase of an errored record
  // Profile 3 has DEGTHR 4 and DEGM 1. The context has 3 errored blocks; a
  // fourth in the cycle before rec_second makes the old second bad, while a
  // fourth in the same cycle as rec_second belongs to the new second.
  int phase_seen[2][2];

  task automatic phase_case(int offset, bit same_cycle);
    logic [2:0] stat[LEVELS];
    bit bdi[LEVELS];
    logic [3:0] bip[LEVELS];
    level_fields_t f;
    longint sampled;
    int c;
    c = 62;
    send(2'd1, cfg_reset(c), 2);
    send(2'd1, cfg_level(c, 0, 32'h0, 2, 3, 0, 0), 2);
    quiet_levels(stat, bdi, bip);
    pulse_second();
    send(2'd0, plain_record(63, 40, stat, bdi, bip, 0), 2);
    bip[0] = 4'd5;
    for (int i = 0; i < 3; i++)
      send(2'd0, plain_record(c, 40 + i, stat, bdi, bip, 0), 2);

    // Choose the parity of the cycle that samples the record
    idle(2);
    if ((cycle + 1) % 2 != offset % 2)
      idle(1);

    // Present the fourth errored record and the boundary
    if (same_cycle) begin
      send(2'd0, plain_record(c, 43, stat, bdi, bip, 0), 1, 1);
      sampled = cycle;
    end else begin
      send(2'd0, plain_record(c, 43, stat, bdi, bip, 0), 1);
      sampled = cycle;
      pulse_second();
    end
    idle(3);

    // Close the old second with a clean record
    quiet_levels(stat, bdi, bip);
    send(2'd0, plain_record(c, 44, stat, bdi, bip, 0), 2);
    send(2'd2, read_req(c, 7, 0), 2);
    idle(10);
    f = dce_model::get_fields(model.words[c], 0);
    if (f[36] != !same_cycle || f[31:12] != (same_cycle ? 20'd1 : 20'd0))
      fail($sformatf("boundary %s the record: model dDEG %0d count %0d", same_cycle ? string'("with") : string'("after"), f[36], f[31:12]));
    if (!output_latency.exists(sampled))
      fail($sformatf("no output latency for the record at cycle %0d", sampled));
    else
      phase_seen[same_cycle][output_latency[sampled] - LATENCY_EVEN] = 1;
    progress($sformatf("boundary %s the record, offset %0d, latency %0d", same_cycle ? string'("with") : string'("one cycle after"),
                       offset, output_latency.exists(sampled) ? output_latency[sampled] : -1));
  endtask

  task automatic test_degrade();
    send(2'd1, cfg_profile(0, 0, 3, 2, 0));
    send(2'd1, cfg_profile(0, 1, 20'hFFFFF, 1, 0));
    send(2'd1, cfg_profile(0, 2, 1, 0, 0));
    send(2'd1, cfg_profile(0, 3, 1, 1, 0));
    for (int c = 20; c < 28; c++)
      for (int level = 0; level < LEVELS; level++)
        send(2'd1, cfg_level(c, level, 32'h0, (level % 3 == 2) ? 1 : 2, (c + level) % 4, level, 0), 2);

    for (int s = 0; s < 16; s++) begin
      int rate;
      rate = (s % 4 == 0) ? 0 : ((s % 4 == 1) ? 100 : ((s % 4 == 2) ? 600 : 30));
      degrade_idle = (s >= 5 && s <= 9);
      degrade_second(rate, 24 + (s % 3) * 8, s % 3 == 1);
      if (s % 5 == 3) begin
        pulse_second();
        idle(3);
        pulse_second();
        idle(2);
      end else if (s % 5 == 4) begin
        send(2'd0, line_record(20), 1);
        send(2'd0, line_record(21), 2, 1);
      end else if (s % 3 != 1) begin
        pulse_second();
        idle(1);
      end
      for (int c = 20; c < 28; c += 3)
        send(2'd2, read_req(c, 7 + (s % 5), 0), 2);
      progress($sformatf("second %0d", s));
    end

    // Close seconds on every context, with reads and writes ahead of the records
    for (int c = 0; c < CONTEXTS; c++)
      send(2'd1, cfg_level(c, 0, 32'h0, 2, 3, 0, 0), 2);
    for (int s = 0; s < 5; s++) begin
      logic [2:0] stat[LEVELS];
      bit bdi[LEVELS];
      logic [3:0] bip[LEVELS];
      pulse_second();
      for (int c = 0; c < CONTEXTS; c++) begin
        quiet_levels(stat, bdi, bip);
        bip[0] = ((c + s) % 3 == 0) ? 4'd2 : 4'd0;
        if ((c + s) % 4 == 1)
          send(2'd2, read_req(c, 7, 0), 2);
        else if ((c + s) % 4 == 2)
          send(2'd1, cfg_level(c, 0, 32'h0, 2, 3, 0, 0), 2);
        send(2'd0, plain_record(c, mfas[c], stat, bdi, bip, 0), 4);
        mfas[c] = mfas[c] + 8'd1;
      end
      progress($sformatf("all contexts, second %0d", s));
    end

    // Carry boundaries on each context's own packets, in every group of 64
    for (int kind = 0; kind < 3; kind++) begin
      boundary_sweep(kind);
      progress($sformatf("boundaries carried by packet kind %0d on every context", kind));
    end

    // Lower the window and threshold in mid-run
    send(2'd1, cfg_profile(0, 0, 1, 1, 0), 2);
    send(2'd1, cfg_profile(0, 1, 0, 3, 0), 2);
    for (int s = 0; s < 6; s++) begin
      degrade_second((s % 2) ? 500 : 0, 24, s % 2);
      if (s % 2 == 0)
        pulse_second();
      for (int c = 20; c < 28; c++)
        send(2'd2, read_req(c, 7 + (c % 5), 0), 2);
    end
    drain_events();
    progress("profile changes");

    // Close a second after long silences, 4-bit stamp aliases included
    send(2'd1, cfg_profile(0, 2, 5, 2, 0), 2);
    send(2'd1, cfg_profile(0, 3, 4, 1, 0), 2);
    foreach (silence_gaps[i])
      silence_case(silence_gaps[i]);

    // Mark the boundary against both slot phases
    for (int offset = 0; offset < 4; offset++) begin
      phase_case(offset, 0);
      phase_case(offset, 1);
    end
    for (int same = 0; same < 2; same++)
      for (int phase = 0; phase < 2; phase++)
        if (!phase_seen[same][phase])
          fail($sformatf("boundary %s the record never met latency %0d", same ? string'("with") : string'("after"), LATENCY_EVEN + phase));
    drain_events();
  endtask


  // Suppression across parents and TCM nesting
  task automatic test_suppress();
    logic [2:0] stat[LEVELS];
    bit bdi[LEVELS];
    logic [3:0] bip[LEVELS];
    logic [2:0] level_stat[64][LEVELS];
    int group[$];
    int c;
    group = '{40, 41, 42, 43, 44, 45, 46, 47, 48, 49};
    send(2'd1, cfg_profile(0, 0, 5, 2, 1));
    send(2'd1, cfg_profile(0, 1, 5, 2, 0));

    // Chains, a self parent and a mutual pair
    send(2'd1, cfg_parent(41, 40, 1));
    send(2'd1, cfg_parent(42, 41, 1));
    send(2'd1, cfg_parent(43, 43, 1));
    send(2'd1, cfg_parent(44, 45, 1));
    send(2'd1, cfg_parent(45, 44, 1));
    send(2'd1, cfg_parent(46, 42, 1));
    send(2'd1, cfg_parent(47, 40, 0));
    send(2'd1, cfg_parent(48, 47, 1));
    send(2'd1, cfg_parent(49, 48, 1));
    foreach (group[i])
      for (int level = 0; level < LEVELS; level++)
        send(2'd1, cfg_level(group[i], level, tti_signature(group[i], level, 0), (group[i] + level) % 4, (level == 4) ? 1 : 0, (group[i] * 3 + level) % 5, 0), 2);
    for (int i = 0; i < 64; i++)
      for (int level = 0; level < LEVELS; level++)
        level_stat[i][level] = 3'b001;

    for (int step = 0; step < 600; step++) begin
      int pick;
      c = group[urange(0, group.size() - 1)];
      pick = urange(0, 99);
      if (pick < 8) begin
        int level;
        level = urange(0, LEVELS - 1);
        case (urange(0, 5))
          0: level_stat[c - 40][level] = 3'b111;
          1: level_stat[c - 40][level] = 3'b110;
          2: level_stat[c - 40][level] = 3'b101;
          3: level_stat[c - 40][level] = 3'b000;
          default: level_stat[c - 40][level] = 3'b001;
        endcase
      end else if (pick < 11) begin
        send(2'd1, cfg_level(c, urange(0, LEVELS - 1), tti_signature(c, 0, 0), urange(0, 3), urange(0, 1), urange(0, 7), 0), urange(2, 4));
        continue;
      end else if (pick < 13) begin
        send(2'd1, cfg_parent(c, group[urange(0, group.size() - 1)], chance(800)), 2);
        send(2'd0, plain_record(c, mfas[c], level_stat[c - 40], bdi, bip, 0), 2);
        mfas[c] = mfas[c] + 8'd1;
        continue;
      end
      quiet_levels(stat, bdi, bip);
      for (int level = 0; level < LEVELS; level++) begin
        stat[level] = level_stat[c - 40][level];
        bdi[level] = (level_stat[c - 40][level] == 3'b000) && level > 0;
      end
      send(2'd0, plain_record(c, mfas[c], stat, bdi, bip, (c + step / 64) % 2), urange(2, 5));
      mfas[c] = mfas[c] + 8'd1;

      // Parent record then child record two cycles later
      if (step % 25 == 0) begin
        send(2'd0, plain_record(40, mfas[40], level_stat[0], bdi, bip, 0), 2);
        mfas[40] = mfas[40] + 8'd1;
        send(2'd0, plain_record(41, mfas[41], level_stat[1], bdi, bip, 0), 2);
        mfas[41] = mfas[41] + 8'd1;
        send(2'd0, plain_record(42, mfas[42], level_stat[2], bdi, bip, 0), 2);
        mfas[42] = mfas[42] + 8'd1;
      end
      if (step % 100 == 99)
        progress($sformatf("suppression step %0d", step + 1));
    end
    foreach (group[i])
      send(2'd2, read_req(group[i], 12, 0), 3);
    drain_events();

    // Use every context as parent and as grandparent
    for (int c = 0; c < CONTEXTS; c++) begin
      send(2'd1, cfg_level(c, 0, 32'h0, 2, 1, 0, 0), 2);
      send(2'd1, cfg_parent(c, (c + 1) % CONTEXTS, 1), 2);
    end
    for (int round = 0; round < 3; round++) begin
      for (int pass = 0; pass < 3; pass++)
        for (int c = 0; c < CONTEXTS; c++) begin
          quiet_levels(stat, bdi, bip);
          stat[0] = ((c + round) % 3 == 0) ? 3'b111 : 3'b001;
          send(2'd0, plain_record(c, mfas[c], stat, bdi, bip, 0), 4);
          mfas[c] = mfas[c] + 8'd1;
        end
      for (int c = 0; c < CONTEXTS; c++) begin
        if ((c + round) % 5 == 0)
          send(2'd1, cfg_reset(c), 2);
        else if ((c + round) % 5 == 2)
          send(2'd1, cfg_parent(c, (c + 1) % CONTEXTS, 0), 2);
        if ((c + round) % 7 == 3)
          send(2'd2, read_req(c, 12, 0), 2);
      end
      for (int c = 0; c < CONTEXTS; c++) begin
        quiet_levels(stat, bdi, bip);
        stat[0] = ((c + round) % 3 == 0) ? 3'b111 : 3'b001;
        send(2'd0, plain_record(c, mfas[c], stat, bdi, bip, 0), 4);
        mfas[c] = mfas[c] + 8'd1;
      end
      for (int c = 0; c < CONTEXTS; c++) begin
        send(2'd1, cfg_level(c, 0, 32'h0, 2, 1, 0, 0), 2);
        send(2'd1, cfg_parent(c, (c + 1) % CONTEXTS, 1), 2);
      end
      progress($sformatf("parent table round %0d", round));
    end
    drain_events();

    // Keep every parent copy through later writes to its group
    // The copies are written in groups of seven behind one clock gate. Every
    // context but the last points at the last, which fails, and is looked up
    // as the parent of the last after the writes, in both orders.
    for (int c = 0; c < CONTEXTS; c++)
      send(2'd1, cfg_reset(c), 2);
    quiet_levels(stat, bdi, bip);
    stat[0] = 3'b111;
    send(2'd1, cfg_level(CONTEXTS - 1, 0, 32'h0, 2, 1, 0, 0), 2);
    for (int i = 0; i < 3; i++) begin
      send(2'd0, plain_record(CONTEXTS - 1, mfas[CONTEXTS - 1], stat, bdi, bip, 0), 2);
      mfas[CONTEXTS - 1] = mfas[CONTEXTS - 1] + 8'd1;
    end
    for (int down = 0; down < 2; down++) begin
      for (int i = 0; i < CONTEXTS - 1; i++)
        send(2'd1, cfg_parent(down ? CONTEXTS - 2 - i : i, CONTEXTS - 1, 1), 2);
      for (int c = 0; c < CONTEXTS - 1; c++) begin
        send(2'd1, cfg_parent(CONTEXTS - 1, c, 1), 2);
        send(2'd0, plain_record(CONTEXTS - 1, mfas[CONTEXTS - 1], stat, bdi, bip, 0), 2);
        mfas[CONTEXTS - 1] = mfas[CONTEXTS - 1] + 8'd1;
      end
      progress($sformatf("parent copies after writes %s", down ? "downwards" : "upwards"));
    end
    drain_events();
  endtask

  // Return random packet bits that read like a profile write of a profile
  function automatic logic [127:0] profile_lookalike(int context_id, int profile);
    logic [127:0] d;
    for (int k = 0; k < 4; k++)
      d[32*k +: 32] = rand32();
    d[7:0] = context_id;
    d[11:8] = 4'd2;
    d[17:16] = profile;
    return d;
  endfunction

  // Run seconds of errored blocks on contexts whose levels use every profile
  task automatic profile_seconds(int contexts[$], int seconds);
    logic [2:0] stat[LEVELS];
    bit bdi[LEVELS];
    logic [3:0] bip[LEVELS];
    for (int s = 0; s < seconds; s++) begin
      for (int r = 0; r < 4; r++)
        foreach (contexts[i]) begin
          int c;
          c = contexts[i];
          quiet_levels(stat, bdi, bip);
          for (int level = 0; level < LEVELS; level++)
            bip[level] = (r < (s + level + i) % 5) ? 4'(urange(1, 15)) : 4'd0;
          send(2'd0, plain_record(c, mfas[c], stat, bdi, bip, 0), 2 + (r + i) % 2);
          mfas[c] = mfas[c] + 8'd1;
        end
      pulse_second();
    end
  endtask

  // Hold profile-write bits on the pins while rec_valid is low
  task automatic lookalike_pins(int cycles);
    rec_kind = 2'd1;
    for (int i = 0; i < cycles; i++) begin
      rec_data = cfg_profile(urange(0, CONTEXTS - 1), i % 4, urange(100, 900), urange(1, 15), 1);
      @(negedge core_clk);
    end
    rec_kind = '0;
    rec_data = '0;
  endtask

  // Monitor profile table against packets that look like profile writes
  task automatic test_profiles();
    int contexts[$];
    int c;
    logic [127:0] d;
    contexts = '{3, 70, 141, 212, 255};
    line_init();

    // Write every profile from contexts of every group and read it back
    for (int profile = 0; profile < 4; profile++)
      send(2'd1, cfg_profile(64 * profile + 9, profile, 2 + profile, profile + 1, profile % 2), 2);
    read_profiles(5);
    foreach (contexts[i])
      for (int level = 0; level < LEVELS; level++)
        send(2'd1, cfg_level(contexts[i], level, 32'h0, 1 + (level + i) % 3, (level + i) % 4, level, 0), 2);
    profile_seconds(contexts, 4);
    drain_events();
    progress("profiles written and used");

    // Present packets whose bits read like profile writes
    for (int round = 0; round < 8; round++) begin
      for (int k = 0; k < 16; k++) begin
        c = urange(0, CONTEXTS - 1);
        send(2'd0, profile_lookalike(c, k % 4), 4);
        send(2'd2, profile_lookalike(c, (k + 1) % 4), 4);
        d = profile_lookalike(c, (k + 2) % 4);
        d[11:8] = 4'd0;
        d[14:12] = 3'(urange(0, 6));
        send(2'd1, d, 4);
        d = profile_lookalike(c, (k + 3) % 4);
        d[11:8] = 4'd1;
        send(2'd1, d, 4);
        send(2'd3, cfg_profile(c, k % 4, 20'hABCDE, 15, 1), 4);
        send(2'd1, profile_lookalike(c, k % 4), 4);
        d = profile_lookalike(c, k % 4);
        d[11:8] = 4'(urange(14, 15));
        send(2'd2, d, 4);

        // Break the spacing rule with a profile write
        send(2'd0, line_record(c), 1);
        send(2'd1, cfg_profile(c, (k + 1) % 4, 20'h12345, 9, 1), 4);
        send(2'd2, read_req(c, 12, 0), 1);
        send(2'd1, cfg_profile(c, (k + 2) % 4, 20'h54321, 7, 0), 4);
        lookalike_pins(3);
        idle(1);
      end
      read_profiles(urange(0, CONTEXTS - 1));

      // Rewrite one profile so later lookalikes meet new values
      send(2'd1, cfg_profile(urange(0, CONTEXTS - 1), round % 4, 1 + round % 3, round % 4, round % 2), 2);
      read_profiles(urange(0, CONTEXTS - 1), 3);
      foreach (contexts[i])
        for (int level = 0; level < LEVELS; level++)
          send(2'd1, cfg_level(contexts[i], level, 32'h0, 1 + (level + i) % 3, (level + i + round) % 4, level, 0), 2);
      profile_seconds(contexts, 2);
      drain_events();
      progress($sformatf("lookalike round %0d", round));
    end

    // Turn detection off with DEGTHR 0 while dDEG is set, then keep it off
    for (int profile = 0; profile < 4; profile++)
      send(2'd1, cfg_profile(0, profile, 1, 1, 0), 2);
    profile_seconds(contexts, 2);
    for (int profile = 0; profile < 4; profile++)
      send(2'd1, cfg_profile(0, profile, 0, profile * 2, 0), 2);
    read_profiles(0);
    profile_seconds(contexts, 8);
    deg_off = 1;
    profile_seconds(contexts, 4);
    idle(10);
    deg_off = 0;
    drain_events();
    progress("DEGTHR 0");

    // Reset the core with a profile write presented during the reset
    events_exact = 0;
    #0.37;
    core_rst_n = 0;
    idle(2);
    send(2'd1, cfg_profile(0, 1, 5, 5, 1), 2);
    lookalike_pins(2);
    core_rst_n = 1;
    while (rec_ready !== 1'b1)
      @(negedge core_clk);
    send(2'd2, read_req(0, 13, 1), 2);
    read_profiles(200);
    idle(20);
    events_exact = 1;
    line_init();
    reset_profile_seconds(0, 7, 3);
    reset_profile_seconds(240, 255, 2);
    drain_events();
    progress("reset profiles");
  endtask

  // Mixed random traffic
  task automatic test_random();
    int c;
    int spacing;
    logic [127:0] d;
    line_init();
    for (int k = 0; k < 24; k++)
      send(2'd1, cfg_level(urange(0, 15), urange(0, 6), tti_signature(urange(0, 15), 0, 0), urange(0, 3), urange(0, 3), urange(0, 7), 0), urange(2, 3));
    for (int step = 0; step < 2500; step++) begin
      int pick;
      c = chance(900) ? urange(0, 15) : urange(0, CONTEXTS - 1);
      spacing = chance(20) ? 1 : urange(2, 7);
      pick = urange(0, 999);
      if (chance(8))
        pulse_second();
      if (pick < 60) begin
        d = cfg_level(c, urange(0, 7), tti_signature(c, urange(0, 6), urange(0, 1)), urange(0, 3), urange(0, 3), urange(0, 7), chance(100));
        send(2'd1, d, spacing, chance(10));
      end else if (pick < 80) begin
        send(2'd1, cfg_parent(c, chance(700) ? urange(0, 15) : urange(0, 255), chance(700)), spacing);
      end else if (pick < 100) begin
        send(2'd1, cfg_profile(c, urange(0, 3), urange(0, 12), urange(0, 7), chance(600)), spacing);
      end else if (pick < 105) begin
        send(2'd1, cfg_reset(c), spacing);
      end else if (pick < 110) begin
        d = cfg_level(c, 0, 32'h0, 0, 0, 0, 0);
        d[11:8] = urange(4, 15);
        send(2'd1, d, spacing);
      end else if (pick < 115) begin
        send(2'd3, line_record(c), spacing);
      end else if (pick < 200) begin
        send(2'd2, read_req(c, urange(0, 15), urange(0, 3)), spacing, chance(20));
      end else begin
        send(2'd0, line_record(c), spacing, chance(10));
      end
      if (step % 500 == 499)
        progress($sformatf("random step %0d", step + 1));
    end
    drain_events();
  endtask

  task automatic main();
    case (test_name)
      "workload": test_workload();
      "idle": test_idle();
      "core_reset": test_core_reset();
      "mgmt_reset": test_mgmt_reset();
      "storm": test_storm();
      "errors": test_errors();
      "trail": test_trail();
      "degrade": test_degrade();
      "suppress": test_suppress();
      "random": test_random();
      "profiles": test_profiles();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

  // Watchdog
  initial begin
    #400000;
    fail("watchdog");
    $finish;
  end

  initial begin
    rng_state = 32'h1234_5678 ^ (seed * 32'h9E37_79B9);
    if (rng_state == 0)
      rng_state = 1;
    evt_ready = 0;
    read_pace = 1;
    line_init();
    @(negedge core_clk);
    initial_reset();
    main();
    drain_events();
    if (expected_outputs.size() != 0)
      fail("outputs still expected at the end");
    progress("done");
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d failures", failures);
    $finish;
  end

endmodule
