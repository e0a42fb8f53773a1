// Mojarra-DCE reference model

package dce_model_pkg;

  localparam int CONTEXTS = 256;
  localparam int LEVELS = 7;

  typedef logic [767:0] state_word_t;
  typedef logic [40:0] level_fields_t;
  typedef logic [48:0] defects_t;

  // Outcome of one packet
  typedef struct {
    bit accepted;
    int code;
    bit has_output;
    logic [1:0] act_kind;
    logic [95:0] act_data;
    logic [95:0] act_mask;
    bit has_event;
    bit event_changed;
    bit event_pending;
    logic [7:0] event_context;
    defects_t event_defects;
    logic [63:0] error_event;
    bit sets_pending;
    bit clears_pending;
  } packet_result_t;

  // Advance the IEEE 802.3 CRC-32 register by one byte
  function automatic logic [31:0] crc32_byte(logic [31:0] crc, logic [7:0] data);
    logic [31:0] next;
    next = crc ^ {24'd0, data};
    for (int i = 0; i < 8; i++)
      next = next[0] ? ((next >> 1) ^ 32'hEDB88320) : (next >> 1);
    return next;
  endfunction

  // Return the signature of a byte string
  function automatic logic [31:0] crc32_bytes(logic [7:0] bytes[$]);
    logic [31:0] crc;
    crc = 32'hFFFFFFFF;
    foreach (bytes[i])
      crc = crc32_byte(crc, bytes[i]);
    return ~crc;
  endfunction

  class dce_model;
    state_word_t words[CONTEXTS];
    bit written[CONTEXTS];
    bit written_known[CONTEXTS];
    bit server_fail[CONTEXTS];
    logic [7:0] parent[CONTEXTS];
    bit parent_valid[CONTEXTS];
    bit pending[CONTEXTS];
    bit second_flag[CONTEXTS];
    logic [19:0] degthr[4];
    logic [3:0] degm[4];
    bit tim_enable[4];
    bit second_pending;

    function new();
      reset();
    endfunction

    // Return to the core reset state
    function void reset();
      for (int c = 0; c < CONTEXTS; c++) begin
        words[c] = '0;
        written[c] = 0;
        written_known[c] = 1;
        server_fail[c] = 0;
        parent[c] = '0;
        parent_valid[c] = 0;
        pending[c] = 1;
        second_flag[c] = 0;
      end
      for (int p = 0; p < 4; p++) begin
        degthr[p] = '0;
        degm[p] = '0;
        tim_enable[p] = 0;
      end
      second_pending = 0;
    endfunction

    // Set every pending flag at a reset of the event FIFO
    function void fifo_reset();
      for (int c = 0; c < CONTEXTS; c++)
        pending[c] = 1;
    endfunction

    // Note a second boundary seen at the port
    function void mark_second();
      second_pending = 1;
    endfunction

    // Extract the field group of a level
    static function level_fields_t get_fields(state_word_t w, int level);
      level_fields_t f;
      case (level)
        5: f = {w[570:553], w[511:489]};
        6: f = {w[698:681], w[639:617]};
        default: f = w[64*(7+level) +: 41];
      endcase
      return f;
    endfunction

    // Insert the field group of a level
    static function state_word_t set_fields(state_word_t w, int level, level_fields_t f);
      case (level)
        5: begin
          w[511:489] = f[22:0];
          w[570:553] = f[40:23];
        end
        6: begin
          w[639:617] = f[22:0];
          w[698:681] = f[40:23];
        end
        default: w[64*(7+level) +: 41] = f;
      endcase
      return w;
    endfunction

    static function logic [7:0] word_parent(state_word_t w);
      return {w[702:699], w[575:572]};
    endfunction

    static function logic [2:0] word_rank(state_word_t w, int level);
      return w[750+3*(level-1) +: 3];
    endfunction

    // Decode the raw defects of one level
    static function logic [6:0] level_defects(state_word_t w, int level);
      level_fields_t f;
      logic [6:0] d;
      f = get_fields(w, level);
      d = '0;
      if (f[38:37] != 2'd0) begin
        d[0] = (f[2:0] == 3'b111);
        d[1] = (f[2:0] == 3'b110);
        d[2] = (f[2:0] == 3'b101);
        d[3] = (level != 0) && (f[2:0] == 3'b000);
        d[4] = f[11];
        d[5] = f[7];
        d[6] = f[36];
      end
      return d;
    endfunction

    static function defects_t word_defects(state_word_t w);
      defects_t d;
      for (int level = 0; level < LEVELS; level++)
        d[7*level +: 7] = level_defects(w, level);
      return d;
    endfunction

    // Run STAT, BDI and dDEG rules of one level for one record
    function level_fields_t run_level(level_fields_t f, logic [15:0] field, bit close_second);
      logic [2:0] stat;
      bit bdi;
      bit errored;
      bit bad;
      logic [4:0] run_next;
      int window;
      logic [1:0] profile;

      stat = field[2:0];
      bdi = field[3];
      errored = (field[7:4] != 4'd0);
      profile = f[40:39];

      // Apply STAT persistence
      if (stat == f[2:0]) begin
        f[5:3] = f[2:0];
        f[6] = 0;
      end else if (stat == f[5:3]) begin
        if (f[6]) begin
          f[2:0] = stat;
          f[5:3] = stat;
          f[6] = 0;
        end else begin
          f[6] = 1;
        end
      end else begin
        f[5:3] = stat;
        f[6] = 0;
      end

      // Apply BDI persistence
      if (bdi == f[7]) begin
        f[10:8] = 3'd0;
      end else if (f[10:8] == 3'd4) begin
        f[7] = bdi;
        f[10:8] = 3'd0;
      end else begin
        f[10:8] = f[10:8] + 3'd1;
      end

      // Close the previous second or count into the current one
      if (close_second) begin
        bad = (degthr[profile] != 20'd0) && (f[31:12] >= degthr[profile]);
        window = (degm[profile] == 4'd0) ? 1 : int'(degm[profile]);
        run_next = {1'b0, f[35:32]} + 5'd1;
        if (!f[36]) begin
          if (bad) begin
            if (int'(run_next) >= window) begin
              f[36] = 1;
              f[35:32] = 4'd0;
            end else begin
              f[35:32] = run_next[3:0];
            end
          end else begin
            f[35:32] = 4'd0;
          end
        end else begin
          if (!bad) begin
            if (int'(run_next) >= window) begin
              f[36] = 0;
              f[35:32] = 4'd0;
            end else begin
              f[35:32] = run_next[3:0];
            end
          end else begin
            f[35:32] = 4'd0;
          end
        end
        f[31:12] = errored ? 20'd1 : 20'd0;
      end else if (errored && f[31:12] != 20'hFFFFF) begin
        f[31:12] = f[31:12] + 20'd1;
      end
      return f;
    endfunction

    // Run one overhead record on its context
    function void run_record(logic [127:0] data, ref packet_result_t r);
      int c;
      state_word_t w;
      defects_t defects_read;
      defects_t defects_new;
      logic [5:0] position;
      logic [4:0] next_position;
      bit restart;
      bit advance;
      bit check;
      bit close_second;
      bit own_fail[LEVELS];
      bit operational[LEVELS];
      bit tsf_in[LEVELS];
      bit ssf;
      bit any_tsf;
      bit fail_flag;
      logic [7:0] up;
      logic [6:0] d;
      logic [6:0] correlated;
      logic [95:0] out;

      c = int'(data[7:0]);
      w = words[c];
      defects_read = word_defects(w);
      close_second = !second_flag[c];

      // Classify the trail trace position
      position = data[13:8];
      next_position = w[749:745];
      restart = (position == 6'd0);
      advance = !restart && (position <= 6'd31) && (next_position != 5'd0) && (position[4:0] == next_position);
      check = advance && (position == 6'd31);

      for (int level = 0; level < LEVELS; level++) begin
        level_fields_t f;
        logic [15:0] field;
        logic [31:0] crc;
        field = data[16*level+16 +: 16];
        f = run_level(get_fields(w, level), field, close_second);
        crc = w[64*level +: 32];
        if (restart)
          crc = crc32_byte(32'hFFFFFFFF, field[15:8]);
        else if (advance)
          crc = crc32_byte(crc, field[15:8]);
        if (check)
          f[11] = (~crc != w[64*level+32 +: 32]) && tim_enable[f[40:39]];
        w[64*level +: 32] = crc;
        w = set_fields(w, level, f);
      end

      // Move the shared position
      if (restart)
        w[749:745] = 5'd1;
      else if (check)
        w[749:745] = 5'd0;
      else if (advance)
        w[749:745] = position[4:0] + 5'd1;
      else
        w[749:745] = 5'd0;

      defects_new = word_defects(w);

      // Look up the server-fail flags of parent and grandparent
      up = word_parent(w);
      ssf = w[571] && (server_fail[up] || (parent_valid[up] && server_fail[parent[up]]));

      // Derive the own trail signal fail of each level
      for (int level = 0; level < LEVELS; level++) begin
        level_fields_t f;
        f = get_fields(w, level);
        d = defects_new[7*level +: 7];
        operational[level] = (f[38:37] == 2'd2) || (f[38:37] == 2'd3);
        own_fail[level] = d[0] || d[1] || d[2] || d[3] || (d[4] && f[38:37] != 2'd3);
      end

      // Apply the TCM nesting
      for (int level = 0; level < LEVELS; level++) begin
        bit enclosing;
        enclosing = 0;
        for (int j = 1; j < LEVELS; j++) begin
          if (j == level || !operational[j] || !own_fail[j])
            continue;
          if (level == 0 || word_rank(w, j) < word_rank(w, level))
            enclosing = 1;
        end
        tsf_in[level] = ssf || enclosing;
      end

      // Build the defect and action record
      out = '0;
      out[7:0] = data[7:0];
      out[15:8] = data[15:8];
      any_tsf = 0;
      fail_flag = 0;
      for (int level = 0; level < LEVELS; level++) begin
        bit signal_fail;
        d = defects_new[7*level +: 7];
        signal_fail = d[0] || d[1] || d[2] || d[3];
        correlated[3:0] = d[3:0] & {4{!tsf_in[level]}};
        correlated[4] = d[4] && !tsf_in[level] && !signal_fail;
        correlated[5] = d[5] && !tsf_in[level] && !own_fail[level];
        correlated[6] = d[6] && !tsf_in[level] && !own_fail[level];
        out[7*level+16 +: 7] = correlated;
        out[65+level] = operational[level] && (tsf_in[level] || own_fail[level]);
        out[72+level] = operational[level] && (tsf_in[level] || signal_fail || d[4]);
        out[79+level] = operational[level] && d[6];
        any_tsf = any_tsf || out[65+level];
        fail_flag = fail_flag || (operational[level] && own_fail[level]);
      end
      out[86] = ssf;
      out[87] = ssf || any_tsf;

      // Commit the context state
      words[c] = w;
      written[c] = 1;
      written_known[c] = 1;
      server_fail[c] = fail_flag;
      second_flag[c] = 1;

      r.has_output = 1;
      r.act_kind = 2'd0;
      r.act_data = out;

      // Offer an event for a change or a pending flag
      r.event_context = data[7:0];
      r.event_defects = defects_new;
      r.event_changed = (defects_new != defects_read);
      r.event_pending = pending[c];
      r.has_event = r.event_changed || pending[c];
      if (r.has_event)
        pending[c] = 0;
    endfunction

    // Apply one configuration write
    function void run_config(logic [127:0] data);
      int c;
      state_word_t w;
      c = int'(data[7:0]);
      w = words[c];
      case (data[11:8])
        4'd0: begin
          int level;
          level_fields_t f;
          level = int'(data[14:12]);
          f = get_fields(w, level);
          w[64*level+32 +: 32] = data[47:16];
          f[38:37] = data[49:48];
          f[40:39] = data[51:50];
          if (level != 0)
            w[750+3*(level-1) +: 3] = data[54:52];
          if (data[55]) begin
            w[64*level +: 32] = '0;
            f[36:0] = '0;
          end
          words[c] = set_fields(w, level, f);
          written[c] = 1;
          written_known[c] = 1;
          pending[c] = 1;
        end
        4'd1: begin
          w[571] = data[24];
          w[575:572] = data[19:16];
          w[702:699] = data[23:20];
          words[c] = w;
          parent[c] = data[23:16];
          parent_valid[c] = data[24];
          written[c] = 1;
          written_known[c] = 1;
          pending[c] = 1;
        end
        4'd2: begin
          degthr[data[17:16]] = data[39:20];
          degm[data[17:16]] = data[43:40];
          tim_enable[data[17:16]] = data[44];
        end
        4'd3: begin
          words[c] = '0;
          server_fail[c] = 0;
          parent[c] = '0;
          parent_valid[c] = 0;

          // Accept either value of the written flag, since both show the reset word
          written_known[c] = 0;
          pending[c] = 1;
        end
        default: ;
      endcase
    endfunction

    // Answer one read request
    function void run_read(logic [127:0] data, ref packet_result_t r);
      int c;
      logic [63:0] value;
      logic [63:0] mask;
      logic [1:0] profile;
      c = int'(data[7:0]);
      value = '0;
      mask = '0;
      profile = data[17:16];
      if (data[11:8] <= 4'd11) begin
        value = words[c][64*data[11:8] +: 64];
      end else if (data[11:8] == 4'd12) begin
        value[0] = written[c];
        mask[0] = !written_known[c];
        value[1] = server_fail[c];
        value[9:2] = parent[c];
        value[10] = parent_valid[c];
        value[11] = pending[c];
      end else begin
        value[19:0] = degthr[profile];
        value[23:20] = degm[profile];
        value[24] = tim_enable[profile];
      end

      // Accept either value of the written flag, since a read may write the word back
      if (!written[c] && written_known[c])
        written_known[c] = 0;

      r.has_output = 1;
      r.act_kind = 2'd1;
      r.act_data = '0;
      r.act_data[7:0] = data[7:0];
      r.act_data[11:8] = data[11:8];
      r.act_data[79:16] = value;
      r.act_mask = '0;
      r.act_mask[79:16] = mask;
    endfunction

    // Find the engine error of a packet, 0 when it is legal
    function int error_code(logic [1:0] kind, logic [127:0] data, bit spacing_error);
      if (spacing_error)
        return 1;
      if (kind == 2'd3)
        return 2;
      if (int'(data[7:0]) >= CONTEXTS)
        return 3;
      if (kind == 2'd1 && data[11:8] == 4'd1 && int'(data[23:16]) >= CONTEXTS)
        return 4;
      if (kind == 2'd1 && (data[11:8] >= 4'd4 || (data[11:8] == 4'd0 && data[14:12] == 3'd7)))
        return 5;
      if (kind == 2'd2 && data[11:8] >= 4'd14)
        return 6;
      return 0;
    endfunction

    // Process one packet seen while rec_ready is high
    function packet_result_t packet(logic [1:0] kind, logic [127:0] data, bit spacing_error);
      packet_result_t r;
      r = '{default: '0};
      r.code = error_code(kind, data, spacing_error);
      if (r.code != 0) begin
        r.error_event = '0;
        r.error_event[63:62] = 2'd2;
        r.error_event[7:0] = data[7:0];
        r.error_event[9:8] = kind;
        r.error_event[13:10] = r.code[3:0];
        return r;
      end
      r.accepted = 1;

      // Apply a waiting second boundary ahead of the packet
      if (second_pending) begin
        for (int c = 0; c < CONTEXTS; c++)
          second_flag[c] = 0;
        second_pending = 0;
      end

      case (kind)
        2'd0: run_record(data, r);
        2'd1: begin
          run_config(data);
          r.sets_pending = (data[11:8] != 4'd2);
          r.clears_pending = (data[11:8] == 4'd3);
          r.event_context = data[7:0];
        end
        default: run_read(data, r);
      endcase
      return r;
    endfunction
  endclass

endpackage
