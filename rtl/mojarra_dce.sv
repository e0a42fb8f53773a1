// Mojarra-DCE defect correlation engine

module mojarra_dce
  import dce_pkg::*;
#(
  parameter int CONTEXTS = 256
) (
  input  logic         core_clk,
  input  logic         core_rst_n,

  // Record input, west edge
  input  logic         rec_valid,
  input  logic [1:0]   rec_kind,
  input  logic [127:0] rec_data,
  input  logic         rec_second,
  output logic         rec_ready,

  // Defect and action output, east edge
  output logic         act_valid,
  output logic [1:0]   act_kind,
  output logic [95:0]  act_data,

  // Event FIFO read side, north edge
  input  logic         mgmt_clk,
  input  logic         mgmt_rst_n,
  output logic         evt_valid,
  input  logic         evt_ready,
  output logic [63:0]  evt_data,

  // Scan
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);
  logic                 reset_n;

  logic                 arrive_load;
  logic                 arrive_read;
  logic                 arrive_accept;
  packet_t              arrive_packet;
  packet_t              packet;
  logic                 new_second;
  logic                 second_seen;
  logic                 r_valid;
  logic                 m_valid;
  logic                 w_valid;
  logic                 o_valid;

  logic                 error_valid;
  logic [3:0]           error_code;
  logic [1:0]           error_kind;
  logic [7:0]           error_context;
  logic                 sampling;

  logic [WORD_BITS-1:0] merge_mask;
  logic [WORD_BITS-1:0] merge_value;
  logic [WORD_BITS-1:0] state;
  logic                 written;
  logic [WORD_BITS-1:0] next_word;
  logic                 write_request;
  result_t              result;

  logic [15:0]          parent_low_select;
  logic [15:0]          parent_high_select;
  logic                 parent_fail;
  logic [7:0]           grandparent;
  logic                 grandparent_valid;
  logic                 context_fail;
  logic                 grandparent_fail;
  logic                 fail_request;
  logic                 parent_request;
  logic                 fail_value;
  logic                 pending_now;
  logic                 pending;
  logic                 pending_request;
  logic                 pending_value;

  logic [71:0]          actions;

  logic                 push;
  logic [63:0]          push_data;
  logic                 room;
  logic                 flushed;
  logic                 fifo_write_reset;

  // Synchronize the core reset
  dce_reset_sync u_core_reset_sync (
    .clk         (core_clk),
    .reset_n_in  (core_rst_n),
    .reset_n_out (reset_n)
  );

  // Stitched by the scan insertion of the flow
  assign scan_out = '0;

  dce_ingress #(
    .CONTEXTS (CONTEXTS)
  ) u_ingress (
    .clk                  (core_clk),
    .reset_n              (reset_n),
    .scan_en              (scan_en),
    .rec_valid            (rec_valid),
    .rec_kind             (rec_kind),
    .rec_data             (rec_data),
    .rec_second           (rec_second),
    .rec_ready            (rec_ready),
    .arrive_load          (arrive_load),
    .arrive_read          (arrive_read),
    .arrive_accept        (arrive_accept),
    .arrive_packet        (arrive_packet),
    .second_seen          (second_seen),
    .packet               (packet),
    .new_second           (new_second),
    .r_valid              (r_valid),
    .m_valid              (m_valid),
    .w_valid              (w_valid),
    .o_valid              (o_valid),
    .error_valid          (error_valid),
    .error_code           (error_code),
    .error_kind           (error_kind),
    .error_context        (error_context),
    .sampling             (sampling)
  );

  dce_state_array #(
    .CONTEXTS (CONTEXTS)
  ) u_state_array (
    .clk                  (core_clk),
    .reset_n              (reset_n),
    .scan_en              (scan_en),
    .arrive_load          (arrive_load),
    .arrive_read          (arrive_read),
    .arrive_accept        (arrive_accept),
    .arrive_context       (arrive_packet.context_id),
    .arrive_word_write    (arrive_packet.word_write),
    .arrive_context_reset (arrive_packet.context_reset),
    .prior_valid          (m_valid),
    .packet_context       (packet.context_id),
    .packet_word_write    (packet.word_write),
    .merge_mask           (merge_mask),
    .merge_value          (merge_value),
    .state                (state),
    .written              (written),
    .parent_low_select    (parent_low_select),
    .parent_high_select   (parent_high_select),
    .write_request        (write_request),
    .write_context        (result.context_id),
    .next_word            (next_word)
  );

  dce_update u_update (
    .clk               (core_clk),
    .reset_n           (reset_n),
    .scan_en           (scan_en),
    .arrive_accept     (arrive_accept),
    .arrive_packet     (arrive_packet),
    .packet            (packet),
    .new_second        (new_second),
    .r_valid           (r_valid),
    .m_valid           (m_valid),
    .merge_mask        (merge_mask),
    .merge_value       (merge_value),
    .state             (state),
    .written           (written),
    .parent_fail       (parent_fail),
    .grandparent       (grandparent),
    .grandparent_valid (grandparent_valid),
    .context_fail      (context_fail),
    .write_request     (write_request),
    .fail_request      (fail_request),
    .parent_request    (parent_request),
    .next_word         (next_word),
    .result            (result)
  );

  dce_server_table #(
    .CONTEXTS (CONTEXTS)
  ) u_server_table (
    .clk                 (core_clk),
    .reset_n             (reset_n),
    .scan_en             (scan_en),
    .arrive_accept       (arrive_accept),
    .arrive_context      (arrive_packet.context_id),
    .arrive_record       (arrive_packet.record),
    .arrive_boundary     (arrive_packet.boundary),
    .second_seen         (second_seen),
    .packet_context      (packet.context_id),
    .packet_record       (packet.record),
    .packet_boundary     (packet.boundary),
    .parent_low_select   (parent_low_select),
    .parent_high_select  (parent_high_select),
    .parent_fail         (parent_fail),
    .grandparent         (grandparent),
    .grandparent_valid   (grandparent_valid),
    .context_fail        (context_fail),
    .grandparent_context (result.grandparent),
    .grandparent_fail    (grandparent_fail),
    .fail_request        (fail_request),
    .parent_request      (parent_request),
    .request_context     (packet.context_id),
    .write_context       (result.context_id),
    .fail_value          (fail_value),
    .parent_value        ({result.parent_valid, result.parent}),
    .pending_context     (result.context_id),
    .pending_now         (pending_now),
    .pending             (pending),
    .pending_request     (pending_request),
    .pending_value       (pending_value),
    .pending_set         (fifo_write_reset)
  );

  dce_suppress u_suppress (
    .result           (result),
    .grandparent_fail (grandparent_fail),
    .fail_value       (fail_value),
    .actions          (actions)
  );

  dce_egress u_egress (
    .clk           (core_clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .m_valid       (m_valid),
    .packet_record (packet.record),
    .packet_read   (packet.read),
    .w_valid       (w_valid),
    .result        (result),
    .actions       (actions),
    .pending       (pending_now),
    .act_valid     (act_valid),
    .act_kind      (act_kind),
    .act_data      (act_data)
  );

  dce_event u_event (
    .clk                  (core_clk),
    .reset_n              (reset_n),
    .scan_en              (scan_en),
    .w_valid              (w_valid),
    .o_valid              (o_valid),
    .result               (result),
    .pending              (pending),
    .pending_request      (pending_request),
    .pending_value        (pending_value),
    .sampling             (sampling),
    .error_valid          (error_valid),
    .error_code           (error_code),
    .error_kind           (error_kind),
    .error_context        (error_context),
    .room                 (room),
    .flushed              (flushed),
    .push                 (push),
    .push_data            (push_data)
  );

  dce_event_fifo u_event_fifo (
    .core_clk       (core_clk),
    .mgmt_clk       (mgmt_clk),
    .core_reset_n   (reset_n),
    .mgmt_rst_n_pin (mgmt_rst_n),
    .scan_en        (scan_en),
    .push           (push),
    .push_data      (push_data),
    .room           (room),
    .flushed        (flushed),
    .write_reset    (fifo_write_reset),
    .evt_valid      (evt_valid),
    .evt_ready      (evt_ready),
    .evt_data       (evt_data)
  );
endmodule
