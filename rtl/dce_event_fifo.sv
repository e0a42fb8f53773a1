// Mojarra-DCE event FIFO

module dce_event_fifo (
  input  logic        core_clk,
  input  logic        mgmt_clk,
  input  logic        core_reset_n,
  input  logic        mgmt_rst_n_pin,
  input  logic        scan_en,
  input  logic        push,
  input  logic [63:0] push_data,
  output logic        room,
  output logic        flushed,
  output logic        write_reset,
  output logic        evt_valid,
  input  logic        evt_ready,
  output logic [63:0] evt_data
);
  // Reset handshake
  logic core_hold;
  logic mgmt_reset_n;
  logic mgmt_hold;
  logic write_reset_q;
  logic request_seen;
  logic read_seen_in_reset;
  logic write_clear;
  logic read_request_q;
  logic read_reset_q;
  logic write_seen_in_reset;
  logic read_hold;

  // Write side
  logic [6:0] write_pointer;
  logic [6:0] write_gray;
  logic [6:0] write_pointer_next;
  logic [6:0] write_gray_next;
  logic [6:0] read_gray_synced;
  logic       write_accept;
  logic       full_next;
  logic       room_next;
  logic       flush_pending;
  logic       write_pointer_clk;

  // Read side
  logic [6:0]  read_pointer;
  logic [6:0]  read_gray;
  logic [6:0]  read_pointer_next;
  logic [6:0]  write_gray_synced;
  logic        fifo_empty;
  logic        head_held;
  logic        read_issue;
  logic        read_pending;
  logic        head_from_skid;
  logic        head_from_ram;
  logic        skid_load;
  logic        skid_valid;
  logic [63:0] skid_data;
  logic [63:0] ram_read_data;
  logic        read_pointer_clk;
  logic        head_clk;
  logic        skid_clk;

  assign core_hold = !core_reset_n;

  // Synchronize the mgmt reset
  dce_reset_sync u_mgmt_reset_sync (
    .clk         (mgmt_clk),
    .reset_n_in  (mgmt_rst_n_pin),
    .reset_n_out (mgmt_reset_n)
  );

  assign mgmt_hold = !mgmt_reset_n;

  // Storage
  dce_rf_2p64x64 u_ram (
    .scan_en       (scan_en),
    .write_clk     (core_clk),
    .write_enable  (write_accept),
    .write_address (write_pointer[5:0]),
    .write_data    (push_data),
    .read_clk      (mgmt_clk),
    .read_enable   (read_issue),
    .read_address  (read_pointer[5:0]),
    .read_data     (ram_read_data)
  );

  // Bring read side state into core_clk
  // These flags reset to "not seen" with the core reset only, so the write
  // side never leaves its FIFO reset on a value sampled before its own reset.
  dce_sync #(
    .WIDTH (1)
  ) u_read_request_sync (
    .clk      (core_clk),
    .reset_n  (core_reset_n),
    .data_in  (read_request_q),
    .data_out (request_seen)
  );

  dce_sync #(
    .WIDTH (1)
  ) u_read_reset_sync (
    .clk      (core_clk),
    .reset_n  (core_reset_n),
    .data_in  (read_reset_q),
    .data_out (read_seen_in_reset)
  );

  dce_sync #(
    .WIDTH (7)
  ) u_read_gray_sync (
    .clk      (core_clk),
    .reset_n  (core_reset_n),
    .data_in  (read_gray),
    .data_out (read_gray_synced)
  );

  // Hold the write side in FIFO reset until the read side is seen in reset
  always_ff @(posedge core_clk) begin
    write_reset_q <= core_hold | request_seen | (write_reset_q & !read_seen_in_reset);
  end

  assign write_reset = write_reset_q;

  // Clear the write pointer only while the read side is seen in reset
  assign write_clear = write_reset_q & read_seen_in_reset;

  // Accept a push
  assign write_accept = push & room;
  assign write_pointer_next = write_pointer + {6'd0, write_accept};
  assign write_gray_next = write_pointer_next ^ (write_pointer_next >> 1);

  // Look ahead for full
  // Room also waits until the read side is seen out of reset, so a read
  // pointer that it is clearing never counts.
  assign full_next = write_gray_next == {~read_gray_synced[6:5], read_gray_synced[4:0]};
  assign room_next = !read_seen_in_reset & !full_next;

  // Gate the write pointers
  dce_clock_gate u_write_pointer_gate (
    .clk         (core_clk),
    .enable      (write_accept | write_clear),
    .test_enable (scan_en),
    .gated_clk   (write_pointer_clk)
  );

  always_ff @(posedge write_pointer_clk) begin
    if (write_clear) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else begin
      write_pointer <= write_pointer_next;
      write_gray <= write_gray_next;
    end
  end

  // Room and flush report
  always_ff @(posedge core_clk) begin
    if (core_hold || write_reset_q) begin
      room <= 1'b0;
      flushed <= 1'b0;
      flush_pending <= 1'b1;
    end else begin
      room <= room_next;
      flushed <= flush_pending & room_next;
      flush_pending <= flush_pending & !room_next;
    end
  end

  // Bring write side state into mgmt_clk
  dce_sync #(
    .WIDTH (1)
  ) u_write_reset_sync (
    .clk      (mgmt_clk),
    .reset_n  (mgmt_reset_n),
    .data_in  (write_reset_q),
    .data_out (write_seen_in_reset)
  );

  dce_sync #(
    .WIDTH (7)
  ) u_write_gray_sync (
    .clk      (mgmt_clk),
    .reset_n  (mgmt_reset_n),
    .data_in  (write_gray),
    .data_out (write_gray_synced)
  );

  // Request a FIFO reset until the write side is seen in reset
  always_ff @(posedge mgmt_clk) begin
    read_request_q <= mgmt_hold | (read_request_q & !write_seen_in_reset);
  end

  // Stay in reset until the write side is seen out of reset
  // The one edge after write_seen_in_reset falls lets the write Gray pointer,
  // cleared on the same core edge, pass its own synchronizer first.
  always_ff @(posedge mgmt_clk) begin
    read_reset_q <= mgmt_hold | read_request_q | write_seen_in_reset;
  end

  // Empty the output a cycle early
  // The output registers also clear on the two terms that set read_reset_q,
  // so evt_valid falls on the first edge of a mgmt reset. The read pointer
  // waits for read_reset_q, which reaches the write side ahead of its change.
  assign read_hold = mgmt_hold | write_seen_in_reset | read_reset_q;

  // Read a word when head and skid can take it
  // A read is issued only if head and skid together hold at most one word after
  // this edge, because the macro's output is valid for one cycle only and must
  // be captured at the next edge even if evt_ready is low.
  assign fifo_empty = read_gray == write_gray_synced;
  assign head_held = evt_valid & !evt_ready;
  assign read_issue = !read_hold & !fifo_empty & !(head_held & (skid_valid | read_pending));
  assign read_pointer_next = read_pointer + 7'd1;

  // Gate the read pointers
  dce_clock_gate u_read_pointer_gate (
    .clk         (mgmt_clk),
    .enable      (read_issue | read_reset_q),
    .test_enable (scan_en),
    .gated_clk   (read_pointer_clk)
  );

  always_ff @(posedge read_pointer_clk) begin
    if (read_reset_q) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else begin
      read_pointer <= read_pointer_next;
      read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
    end
  end

  // Route the macro word
  assign head_from_skid = !head_held & skid_valid;
  assign head_from_ram = !head_held & !skid_valid & read_pending;
  assign skid_load = read_pending & !head_from_ram;

  always_ff @(posedge mgmt_clk) begin
    if (read_hold) begin
      read_pending <= 1'b0;
      skid_valid <= 1'b0;
      evt_valid <= 1'b0;
    end else begin
      read_pending <= read_issue;
      skid_valid <= skid_load | (skid_valid & head_held);
      evt_valid <= head_held | skid_valid | read_pending;
    end
  end

  // Gate the output word
  dce_clock_gate u_head_gate (
    .clk         (mgmt_clk),
    .enable      (head_from_skid | head_from_ram | read_hold),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (read_hold)
      evt_data <= '0;
    else if (skid_valid)
      evt_data <= skid_data;
    else
      evt_data <= ram_read_data;
  end

  // Gate the skid word
  dce_clock_gate u_skid_gate (
    .clk         (mgmt_clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= ram_read_data;
  end
endmodule
