// Mojarra-DCE level monitor

module dce_level_monitor
  import dce_pkg::*;
#(
  parameter int LEVEL = 0
) (
  input  level_fields_t            fields,
  input  logic [31:0]              crc,
  input  logic [31:0]              expected,
  input  level_terms_t             terms,
  input  logic                     record,
  input  logic                     new_second,
  input  logic                     signature_start,
  input  logic                     signature_continue,
  input  logic                     signature_check,
  input  profile_t [PROFILES-1:0]  profiles,
  output level_fields_t            fields_next,
  output logic [31:0]              crc_next,
  output logic [6:0]               defects,
  output logic [6:0]               defects_before
);
  logic                stat_is_accepted;
  logic                stat_is_candidate;
  logic [31:0]         crc_shifted;
  logic                signature_mismatch;
  logic                tim_enable;
  logic [PROFILES-1:0] second_bad_by_profile;
  logic [PROFILES-1:0] run_reached_by_profile;
  logic                second_bad;
  logic                run_reached;
  logic                second_qualifies;
  logic                count_full;
  logic [19:0]         count_step;
  level_fields_t       updated;

  // Compare STAT with accepted and candidate
  assign stat_is_accepted = terms.stat == fields.stat_accepted;
  assign stat_is_candidate = terms.stat == fields.stat_candidate;

  // Advance the signature
  assign crc_shifted = crc_shift(crc);

  // Check the signature against the expected one
  // The complement of the final CRC is compared, so the expected value is
  // inverted instead to keep the XOR tree one level short.
  assign signature_mismatch = |(crc_shifted ^ terms.crc_term ^ ~expected);

  // Compare count and run with every profile, then select
  // Each comparison runs in parallel so that the profile select follows it.
  // A DEGTHR of 0 turns detection off, so an unprovisioned profile never
  // finds a bad second.
  always_comb begin
    for (int k = 0; k < PROFILES; k++) begin
      second_bad_by_profile[k] = (profiles[k].degthr != 20'd0) && (fields.deg_count >= profiles[k].degthr);
      run_reached_by_profile[k] = ({1'b0, fields.deg_run} + 5'd1) >= {1'b0, profiles[k].degm};
    end
  end

  assign second_bad = second_bad_by_profile[fields.profile];
  assign run_reached = run_reached_by_profile[fields.profile];
  assign tim_enable = profiles[fields.profile].tim_enable;
  assign second_qualifies = fields.deg ? !second_bad : second_bad;

  // Count errored blocks with saturation
  assign count_full = &fields.deg_count;
  assign count_step = fields.deg_count + {19'd0, terms.errored & !count_full};

  // Update the level fields
  always_comb begin
    updated = fields;

    // STAT persistence over three records
    if (stat_is_accepted) begin
      updated.stat_candidate = fields.stat_accepted;
      updated.stat_repeat = 1'b0;
    end else if (stat_is_candidate && fields.stat_repeat) begin
      updated.stat_accepted = terms.stat;
      updated.stat_candidate = terms.stat;
      updated.stat_repeat = 1'b0;
    end else if (stat_is_candidate) begin
      updated.stat_repeat = 1'b1;
    end else begin
      updated.stat_candidate = terms.stat;
      updated.stat_repeat = 1'b0;
    end

    // BDI persistence over five records
    if (terms.bdi == fields.bdi_accepted) begin
      updated.bdi_count = 3'd0;
    end else if (fields.bdi_count[2]) begin
      updated.bdi_accepted = terms.bdi;
      updated.bdi_count = 3'd0;
    end else begin
      updated.bdi_count = fields.bdi_count + 3'd1;
    end

    // Trail trace mismatch at the multiframe check
    if (signature_check)
      updated.tim = signature_mismatch & tim_enable;

    // Close the second or count the errored block
    if (new_second) begin
      updated.deg_count = {19'd0, terms.errored};
      if (second_qualifies && run_reached) begin
        updated.deg = !fields.deg;
        updated.deg_run = 4'd0;
      end else if (second_qualifies) begin
        updated.deg_run = fields.deg_run + 4'd1;
      end else begin
        updated.deg_run = 4'd0;
      end
    end else begin
      updated.deg_count = count_step;
    end
  end

  // Keep the word for packets other than records
  assign fields_next = record ? updated : fields;

  // Run the CRC register
  always_comb begin
    if (!record)
      crc_next = crc;
    else if (signature_start)
      crc_next = terms.crc_term;
    else if (signature_continue)
      crc_next = crc_shifted ^ terms.crc_term;
    else
      crc_next = crc;
  end

  // Derive raw defects before and after
  assign defects = raw_defects(fields_next, LEVEL);
  assign defects_before = raw_defects(fields, LEVEL);
endmodule
