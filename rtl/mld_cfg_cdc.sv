// Threshold set crossing from hclk to clk. The hclk side snapshots the
// committed set and toggles req, the clk side copies the snapshot when the
// synchronized req differs from its ack and toggles ack, and the hclk side
// starts the next transfer as soon as the synchronized ack matches req. The
// transfer runs all the time, so each side regains the other's state within a
// few tens of cycles after a write or a reset of either domain. List-empty
// events ride back on the acknowledge: the clk side collects them between
// captures and toggles an event flag at a capture that has one, and the hclk
// side compares the flag with its copy when the synchronized ack starts the
// next transfer. Neither reset nor power-up changes the event flag, which has
// no reset and changes only at a capture, so it never changes at the edge
// that takes it; the first transfer after a bus reset only copies it.
module mld_cfg_cdc (
  // hclk side
  input  logic            hclk,
  input  logic            hresetn,
  input  logic            hclk_scan_en,
  input  logic [8*32-1:0] committed_set,
  output logic            transfer_start,
  output logic            list_empty_seen,

  // clk side
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  output logic            set_arrived,
  output logic [8*32-1:0] set_data,
  input  logic            list_empty
);

  logic            req_q;
  logic            ack_synced;
  logic            snapshot_clk;
  logic [8*32-1:0] snapshot_q;
  logic            req_synced;
  logic            ack_q;
  logic [3:0]      settle_q;
  logic            capture;
  logic            arrived_q;
  logic            capture_clk;
  logic [8*32-1:0] set_q;
  logic            empty_pending_q;
  logic            empty_toggle_q;
  logic            empty_seen_q;
  logic            empty_aligned_q;

  // Request side
  mld_sync #(.WIDTH(1)) u_sync_ack (
    .clk     (hclk),
    .async_in(ack_q),
    .sync_out(ack_synced)
  );

  assign transfer_start = hresetn && ack_synced == req_q;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      req_q <= 1'b0;
    end else if (transfer_start) begin
      req_q <= !req_q;
    end
  end

  // The snapshot has no reset and changes only when a transfer starts
  mld_clock_gate u_gate_snapshot (
    .clk        (hclk),
    .enable     (transfer_start),
    .test_enable(hclk_scan_en),
    .gated_clk  (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot_q <= committed_set;
  end

  // Capture side
  mld_sync #(.WIDTH(1)) u_sync_req (
    .clk     (clk),
    .async_in(req_q),
    .sync_out(req_synced)
  );

  // After a core reset the capture waits eleven cycles. A transfer that the
  // hclk side started on an ack toggled just before the reset then shows in
  // req_synced first, so a snapshot is never copied while it changes. The
  // wait covers four hclk and three clk periods and both crossing paths at
  // their bound, which eight cycles no longer did at 833 ps.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle_q <= '0;
    end else if (settle_q != 4'd10) begin
      settle_q <= settle_q + 4'd1;
    end
  end

  assign capture = settle_q == 4'd10 && req_synced != ack_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_q <= 1'b0;
      arrived_q <= 1'b0;
    end else begin
      ack_q <= ack_q ^ capture;
      arrived_q <= capture;
    end
  end

  mld_clock_gate u_gate_capture (
    .clk        (clk),
    .enable     (capture),
    .test_enable(scan_en),
    .gated_clk  (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    set_q <= snapshot_q;
  end

  // List-empty events since the last capture, dropped by the core reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      empty_pending_q <= 1'b0;
    end else begin
      empty_pending_q <= (empty_pending_q || list_empty) && !capture;
    end
  end

  // The event flag has no reset: it toggles at a capture that carries an
  // event and holds otherwise. Captures stop during a core reset and its
  // eleven-cycle wait, so neither reset nor power-up can change it at an hclk
  // edge that takes it, and it holds still from the ack toggle until the
  // capture that answers the next transfer.
  always_ff @(posedge clk) begin
    if (capture && (empty_pending_q || list_empty)) begin
      empty_toggle_q <= !empty_toggle_q;
    end
  end

  // The hclk side copies the flag at every transfer start. An event is a
  // flag that differs from the copy, once the first transfer after the bus
  // reset has made the copy. A transfer that a reset started without a
  // capture finds the flag equal to its copy and reports nothing.
  always_ff @(posedge hclk) begin
    if (transfer_start) begin
      empty_seen_q <= empty_toggle_q;
    end
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      empty_aligned_q <= 1'b0;
    end else if (transfer_start) begin
      empty_aligned_q <= 1'b1;
    end
  end

  assign list_empty_seen = transfer_start && empty_aligned_q && (empty_toggle_q != empty_seen_q);

  assign set_arrived = arrived_q;
  assign set_data = set_q;

endmodule
