// Mojarra-DCE package

package dce_pkg;

  // Sizes
  localparam int LEVELS = 7;
  localparam int SLICES = 12;
  localparam int SLICE_BITS = 64;
  localparam int WORD_BITS = SLICES * SLICE_BITS;
  localparam int FIELD_BITS = 41;
  localparam int PROFILES = 4;

  // Shared fields of the state word
  localparam int PARENT_VALID_BIT = 571;
  localparam int PARENT_LOW_BIT = 572;
  localparam int PARENT_HIGH_BIT = 699;
  localparam int POSITION_BIT = 745;
  localparam int RANK_BIT = 750;

  // Packet kinds
  localparam logic [1:0] KIND_RECORD = 2'd0;
  localparam logic [1:0] KIND_CONFIG = 2'd1;
  localparam logic [1:0] KIND_READ = 2'd2;

  // Event types
  localparam logic [1:0] EVENT_CHANGE = 2'd0;
  localparam logic [1:0] EVENT_PENDING = 2'd1;
  localparam logic [1:0] EVENT_ERROR = 2'd2;

  // Level fields, bit 0 of the group at stat_accepted[0]
  typedef struct packed {
    logic [1:0]  profile;
    logic [1:0]  mode;
    logic        deg;
    logic [3:0]  deg_run;
    logic [19:0] deg_count;
    logic        tim;
    logic [2:0]  bdi_count;
    logic        bdi_accepted;
    logic        stat_repeat;
    logic [2:0]  stat_candidate;
    logic [2:0]  stat_accepted;
  } level_fields_t;

  // Record-only terms of one level
  typedef struct packed {
    logic [2:0]  stat;
    logic        bdi;
    logic        errored;
    logic [31:0] crc_term;
  } level_terms_t;

  // Monitor profile entry
  typedef struct packed {
    logic        tim_enable;
    logic [3:0]  degm;
    logic [19:0] degthr;
  } profile_t;

  // Packet after the A stage
  typedef struct packed {
    logic [7:0]                  context_id;
    logic [7:0]                  mfas;
    logic                        record;
    logic                        read;
    logic                        sets_pending;
    logic                        word_write;
    logic                        context_reset;
    logic                        parent_write;
    logic                        profile_write;
    logic [LEVELS-1:0]           provision;
    logic [LEVELS-1:0]           clear;
    logic                        boundary;
    logic                        position_start;
    logic                        position_run;
    logic                        position_last;
    logic [4:0]                  position;
    logic [4:0]                  position_next;
    logic [47:0]                 data;
    level_terms_t [LEVELS-1:0]   terms;
  } packet_t;

  localparam int PACKET_BITS = 358;

  // Results of the M stage
  typedef struct packed {
    logic [7:0]          context_id;
    logic [7:0]          mfas;
    logic                record;
    logic                read;
    logic                sets_pending;
    logic [3:0]          read_select;
    logic [63:0]         read_data;
    logic [7*LEVELS-1:0] defects;
    logic [7*LEVELS-1:0] defects_before;
    logic [LEVELS-1:0]   operational;
    logic [LEVELS-1:0]   tim_action;
    logic [17:0]         rank;
    logic                parent_valid;
    logic [7:0]          parent;
    logic                parent_fail;
    logic [7:0]          grandparent;
    logic                grandparent_valid;
  } result_t;

  localparam int RESULT_BITS = 236;

  // Map bit index of a level's field group to its word bit
  function automatic int field_bit(int level, int index);
    if (level < 5)
      return SLICE_BITS * (7 + level) + index;
    else if (level == 5 && index < 23)
      return 489 + index;
    else if (level == 5)
      return 553 + index - 23;
    else if (index < 23)
      return 617 + index;
    else
      return 681 + index - 23;
  endfunction

  // Take a level's field group from the word
  function automatic level_fields_t level_fields(logic [WORD_BITS-1:0] word, int level);
    logic [FIELD_BITS-1:0] fields;
    for (int b = 0; b < FIELD_BITS; b++)
      fields[b] = word[field_bit(level, b)];
    return fields;
  endfunction

  // Advance the reflected CRC-32 by eight zero bits
  function automatic logic [31:0] crc_shift(logic [31:0] crc);
    logic [31:0] value;
    value = crc;
    for (int i = 0; i < 8; i++)
      value = value[0] ? ((value >> 1) ^ 32'hEDB8_8320) : (value >> 1);
    return value;
  endfunction

  // Contribution of one data byte to the CRC-32
  function automatic logic [31:0] crc_byte_term(logic [7:0] data);
    return crc_shift({24'd0, data});
  endfunction

  // Raw defects of a level: AIS, OCI, LCK, LTC, TIM, BDI, DEG
  function automatic logic [6:0] raw_defects(level_fields_t fields, int level);
    logic active;
    active = fields.mode != 2'd0;
    return {fields.deg, fields.bdi_accepted, fields.tim, (level != 0) && fields.stat_accepted == 3'b000,
            fields.stat_accepted == 3'b101, fields.stat_accepted == 3'b110, fields.stat_accepted == 3'b111}
           & {7{active}};
  endfunction

endpackage
