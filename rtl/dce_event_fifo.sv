// Mojarra-DCE event FIFO

module dce_event_fifo (
  input  logic        core_clk,
  input  logic        mgmt_clk,
  input  logic        core_rst_n_pin,
  input  logic        mgmt_rst_n_pin,
  input  logic        scan_en,
  input  logic        push,
  input  logic [63:0] push_data,
  output logic        room,
  output logic        flushed,
  output logic        evt_valid,
  input  logic        evt_ready,
  output logic [63:0] evt_data
);
  // FIFO reset of both sides
  logic fifo_reset_n;
  logic write_reset_n;
  logic read_reset_n;

  // Write side
  logic [6:0] write_pointer;
  logic [6:0] write_gray;
  logic [6:0] write_pointer_next;
  logic [6:0] write_gray_next;
  logic [6:0] read_gray_synced;
  logic       read_ready;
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
  logic        write_ready;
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

  // Assert on either pin, release per side
  assign fifo_reset_n = core_rst_n_pin & mgmt_rst_n_pin;

  dce_reset_sync u_write_reset (
    .clk         (core_clk),
    .reset_n_in  (fifo_reset_n),
    .reset_n_out (write_reset_n)
  );

  dce_reset_sync u_read_reset (
    .clk         (mgmt_clk),
    .reset_n_in  (fifo_reset_n),
    .reset_n_out (read_reset_n)
  );

  // Storage
  dce_rf_2p64x64 u_ram (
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
  // The readiness flag must be cleared by the write side's own reset: a first
  // stage that sampled the read side just before the reset could otherwise
  // still report it ready while it is in reset.
  dce_sync #(
    .WIDTH (1)
  ) u_read_ready_sync (
    .clk      (core_clk),
    .reset_n  (write_reset_n),
    .data_in  (read_reset_n),
    .data_out (read_ready)
  );

  dce_sync #(
    .WIDTH (7)
  ) u_read_gray_sync (
    .clk      (core_clk),
    .reset_n  (write_reset_n),
    .data_in  (read_gray),
    .data_out (read_gray_synced)
  );

  // Accept a push
  assign write_accept = push & room;
  assign write_pointer_next = write_pointer + {6'd0, write_accept};
  assign write_gray_next = write_pointer_next ^ (write_pointer_next >> 1);

  // Look ahead for full
  assign full_next = write_gray_next == {~read_gray_synced[6:5], read_gray_synced[4:0]};
  assign room_next = read_ready & !full_next;

  // Gate the write pointers
  dce_clock_gate u_write_pointer_gate (
    .clk         (core_clk),
    .enable      (write_accept | !write_reset_n),
    .test_enable (scan_en),
    .gated_clk   (write_pointer_clk)
  );

  always_ff @(posedge write_pointer_clk) begin
    if (!write_reset_n) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else begin
      write_pointer <= write_pointer_next;
      write_gray <= write_gray_next;
    end
  end

  // Room and flush report
  always_ff @(posedge core_clk) begin
    if (!write_reset_n) begin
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
  // These are cleared by the read side's own reset for the same reason. The read
  // side also waits until it sees the write side out of reset, so a write pointer
  // from before the reset is never taken as a new word, whatever the clock ratio.
  dce_sync #(
    .WIDTH (1)
  ) u_write_ready_sync (
    .clk      (mgmt_clk),
    .reset_n  (read_reset_n),
    .data_in  (write_reset_n),
    .data_out (write_ready)
  );

  dce_sync #(
    .WIDTH (7)
  ) u_write_gray_sync (
    .clk      (mgmt_clk),
    .reset_n  (read_reset_n),
    .data_in  (write_gray),
    .data_out (write_gray_synced)
  );

  // Read a word when head and skid can take it
  // A read is issued only if head and skid together hold at most one word after
  // this edge, because the macro's output is valid for one cycle only and must
  // be captured at the next edge even if evt_ready is low.
  assign fifo_empty = !write_ready | (read_gray == write_gray_synced);
  assign head_held = evt_valid & !evt_ready;
  assign read_issue = read_reset_n & !fifo_empty & !(head_held & (skid_valid | read_pending));
  assign read_pointer_next = read_pointer + 7'd1;

  // Gate the read pointers
  dce_clock_gate u_read_pointer_gate (
    .clk         (mgmt_clk),
    .enable      (read_issue | !read_reset_n),
    .test_enable (scan_en),
    .gated_clk   (read_pointer_clk)
  );

  always_ff @(posedge read_pointer_clk) begin
    if (!read_reset_n) begin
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
    if (!read_reset_n) begin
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
    .enable      (head_from_skid | head_from_ram | !read_reset_n),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (!read_reset_n)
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
