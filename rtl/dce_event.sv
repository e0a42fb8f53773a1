// Mojarra-DCE event builder

module dce_event
  import dce_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,

  // Record results in the O stage
  input  logic        w_valid,
  input  logic        o_valid,
  input  result_t     result,

  // Pending flag of the context
  input  logic        pending,
  output logic        pending_request,
  output logic        pending_value,

  // Engine errors from the ingress
  input  logic        sampling,
  input  logic        error_valid,
  input  logic [3:0]  error_code,
  input  logic [1:0]  error_kind,
  input  logic [7:0]  error_context,

  // Event FIFO write side
  input  logic        room,
  input  logic        flushed,
  output logic        push,
  output logic [63:0] push_data
);
  logic        changed;
  logic        record_event;
  logic        refused;
  logic        error_retry;
  logic [13:0] error_new;
  logic [13:0] error_word;
  logic [13:0] store_word;
  logic        store;
  logic        keep_full;
  logic        error_drop;
  logic        error_full_q;
  logic [13:0] error_q;
  logic        error_load_q;
  logic        error_clk;
  logic        push_error;
  logic        push_d;
  logic        push_error_d;
  logic        pending_force_q;
  logic        lost_q;
  logic        loss;
  logic        lost_now;
  logic [63:0] push_data_d;
  logic        push_load_q;
  logic        push_clk;

  // Detect a defect change or a pending flag
  assign changed = result.defects != result.defects_before;
  assign record_event = o_valid & result.record & (changed | pending);

  // Request the pending flag update
  // A configuration write sets the flag; a record event clears it when the
  // FIFO takes the event and sets it when the event is lost.
  assign pending_request = o_valid & (record_event | result.sets_pending);
  assign pending_value = pending_force_q | !room;

  always_ff @(posedge clk) begin
    pending_force_q <= o_valid & result.sets_pending;
  end

  // Find a refused push
  // A refused error stays in the push register and is offered again.
  assign refused = push & !room;
  assign error_retry = refused & push_error;
  assign error_new = {error_code, error_kind, error_context};

  // Choose the next push: record event, refused error, buffered error, new error
  always_comb begin
    push_d = 1'b1;
    push_error_d = !record_event;
    error_word = error_new;
    if (record_event)
      error_word = error_new;
    else if (error_retry)
      error_word = push_data[13:0];
    else if (error_full_q)
      error_word = error_q;
    else if (!error_valid)
      push_d = 1'b0;
  end

  // Buffer the error that finds the push register taken
  always_comb begin
    store = 1'b0;
    store_word = error_new;
    keep_full = error_full_q;
    error_drop = 1'b0;
    if (record_event && error_retry) begin
      if (error_full_q) begin
        error_drop = 1'b1;
      end else begin
        store = 1'b1;
        store_word = push_data[13:0];
        error_drop = error_valid;
      end
    end else if (record_event || error_retry) begin
      store = error_valid & !error_full_q;
      error_drop = error_valid & error_full_q;
    end else if (error_full_q) begin
      keep_full = 1'b0;
      store = error_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      error_full_q <= 1'b0;
    else
      error_full_q <= keep_full | store;
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      error_load_q <= 1'b1;
    else
      error_load_q <= sampling | (w_valid & result.record);
  end

  dce_clock_gate u_error_gate (
    .clk         (clk),
    .enable      (error_load_q),
    .test_enable (scan_en),
    .gated_clk   (error_clk)
  );

  always_ff @(posedge error_clk) begin
    if (store)
      error_q <= store_word;
  end

  // Collect lost events
  // A refused error push is retried, so it gives back the lost flag it carried.
  assign loss = (refused & !push_error)
              | (error_retry & push_data[61])
              | error_drop
              | flushed;
  assign lost_now = lost_q | loss;

  always_comb begin
    if (record_event)
      push_data_d = {changed ? EVENT_CHANGE : EVENT_PENDING, lost_now, 4'd0, result.defects, result.context_id};
    else
      push_data_d = {EVENT_ERROR, lost_now, 47'd0, error_word};
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      push <= 1'b0;
      push_error <= 1'b0;
      lost_q <= 1'b1;
    end else begin
      push <= push_d;
      push_error <= push_d & push_error_d;
      lost_q <= lost_now & !push_d;
    end
  end

  // Register the event word
  // The gate opens for every edge that may load it: a record in O next, an
  // error from the ingress, a buffered error, or an error push that the FIFO
  // may refuse.
  always_ff @(posedge clk) begin
    if (!reset_n)
      push_load_q <= 1'b1;
    else
      push_load_q <= (w_valid & result.record) | sampling | keep_full | store | (push_d & push_error_d);
  end

  dce_clock_gate u_push_gate (
    .clk         (clk),
    .enable      (push_load_q),
    .test_enable (scan_en),
    .gated_clk   (push_clk)
  );

  always_ff @(posedge push_clk) begin
    push_data <= push_data_d;
  end
endmodule
