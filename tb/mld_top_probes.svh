// Probes inside the top for the list-empty crossing, included by mld_top_tb when MLD_TOP_PROBES is defined

// Probe names
// The netlist names are those of the routed top. Its flops have only QN, so the probes invert it.
`ifdef MLD_TOP_NETLIST
  `ifndef MLD_TOP_FLAG_CELL
    `define MLD_TOP_FLAG_CELL dut.\u_cfg_cdc.empty_toggle_q$_DFFE_PP_
  `endif
  `ifndef MLD_TOP_PENDING_CELL
    `define MLD_TOP_PENDING_CELL dut.\u_cfg_cdc.empty_pending_q$_DFF_P_
  `endif
  `ifndef MLD_TOP_COPY_CELL
    `define MLD_TOP_COPY_CELL dut.\u_cfg_cdc.empty_seen_q$_DFFE_PP_
  `endif
  `define MLD_TOP_FLAG (!`MLD_TOP_FLAG_CELL .QN)
  `define MLD_TOP_ACK (!dut.\u_cfg_cdc.ack_q$_DFF_P_ .QN)
  `define MLD_TOP_REQ (!dut.\u_cfg_cdc.req_q$_SDFFE_PP0P_ .QN)
  `define MLD_TOP_START dut.\u_cfg_cdc.u_gate_snapshot.u_icg .ENA
  `define MLD_TOP_CORE_RESET_N (!dut.\core_rst_n_q$_DFF_P_ .QN)
`else
  `ifdef MLD_TOP_SNAPSHOT_FLAG
    `define MLD_TOP_FLAG dut.u_cfg_cdc.empty_snapshot_q
  `else
    `define MLD_TOP_FLAG dut.u_cfg_cdc.empty_toggle_q
    `define MLD_TOP_COPY dut.u_cfg_cdc.empty_seen_q
  `endif
  `define MLD_TOP_PENDING dut.u_cfg_cdc.empty_pending_q
  `define MLD_TOP_ACK dut.u_cfg_cdc.ack_q
  `define MLD_TOP_REQ dut.u_cfg_cdc.req_q
  `define MLD_TOP_START dut.u_cfg_cdc.transfer_start
  `define MLD_TOP_CORE_RESET_N dut.core_rst_n_q
`endif

  // Start state of the crossing's flags
  // Bit 0 is the pending flag, bit 1 the clk-side flag and bit 2 the hclk-side copy. The flags without a reset
  // would stay unknown in a four-state simulator, so every run gives them a value at time zero. A netlist's
  // flop is held at its value until the flop's own next state is known and has been taken, and is left to its
  // cell at the falling edge after, so that the release cannot race the cell's own update.
  int probe_start;

  initial begin
    string name;
    if (!$value$plusargs("test=%s", name)) name = "workload";
    if (!$value$plusargs("start=%d", probe_start)) begin
      if (!$value$plusargs("seed=%d", probe_start)) probe_start = 1;
      for (int i = 0; i < name.len(); i++) probe_start += int'(name[i]);
    end
    probe_start = probe_start % START_STATES;
`ifdef MLD_TOP_NETLIST
    fork
      begin
        force `MLD_TOP_PENDING_CELL .QN = !probe_start[0];
        do @(negedge `MLD_TOP_PENDING_CELL .CLK); while ($isunknown(`MLD_TOP_PENDING_CELL .D));
        @(posedge `MLD_TOP_PENDING_CELL .CLK);
        @(negedge `MLD_TOP_PENDING_CELL .CLK);
        release `MLD_TOP_PENDING_CELL .QN;
      end
      begin
        force `MLD_TOP_FLAG_CELL .QN = !probe_start[1];
        do @(negedge `MLD_TOP_FLAG_CELL .CLK); while ($isunknown(`MLD_TOP_FLAG_CELL .D));
        @(posedge `MLD_TOP_FLAG_CELL .CLK);
        @(negedge `MLD_TOP_FLAG_CELL .CLK);
        release `MLD_TOP_FLAG_CELL .QN;
      end
  `ifdef MLD_TOP_COPY_CELL
      begin
        force `MLD_TOP_COPY_CELL .QN = !probe_start[2];
        do @(negedge `MLD_TOP_COPY_CELL .CLK); while ($isunknown(`MLD_TOP_COPY_CELL .D));
        @(posedge `MLD_TOP_COPY_CELL .CLK);
        @(negedge `MLD_TOP_COPY_CELL .CLK);
        release `MLD_TOP_COPY_CELL .QN;
      end
  `endif
    join_none
`else
    `MLD_TOP_PENDING = probe_start[0];
    `MLD_TOP_FLAG = probe_start[1];
  `ifdef MLD_TOP_COPY
    `MLD_TOP_COPY = probe_start[2];
  `endif
`endif
  end

  // The clk-side flag holds from the ack toggle until the hclk edge that takes it
  // A take is an hclk edge with transfer_start high. It answers the latest change of ack to the value that req
  // has at that edge (transfer_start means that the synchronized ack equals req). Power-up counts as a change of
  // ack to 0 at the first clk edge at which the top's logic is in reset, where no change was seen before.
  localparam int PROBE_HISTORY = 32;
  real flag_change_ns [$];
  real ack_change_ns [$];
  logic ack_change_value [$];
  logic start_before;
  logic req_before;
  bit take_open;
  real take_ns;
  real toggle_ns;
  real core_reset_edge_ns;
  bit core_reset_seen;
  int probe_takes;
  int probe_swept;
  int probe_violations;

  initial begin
    take_open = 0;
    core_reset_edge_ns = -1.0;
    core_reset_seen = 0;
    probe_takes = 0;
    probe_swept = 0;
    probe_violations = 0;
  end

  always @(`MLD_TOP_FLAG) begin
    if ($realtime > 0) begin
      flag_change_ns.push_back($realtime);
      if (flag_change_ns.size() > PROBE_HISTORY) void'(flag_change_ns.pop_front());
    end
  end

  always @(`MLD_TOP_ACK) begin
    if ($realtime > 0) begin
      ack_change_ns.push_back($realtime);
      ack_change_value.push_back(`MLD_TOP_ACK);
      if (ack_change_ns.size() > PROBE_HISTORY) begin
        void'(ack_change_ns.pop_front());
        void'(ack_change_value.pop_front());
      end
    end
  end

  always @(posedge clk) begin
    if (`MLD_TOP_CORE_RESET_N === 1'b0) begin
      if (!core_reset_seen && ack_change_ns.size() == 0) begin
        ack_change_ns.push_back($realtime);
        ack_change_value.push_back(1'b0);
      end
      core_reset_seen = 1;
      core_reset_edge_ns = $realtime;
    end
  end

  function automatic void check_take();
    foreach (flag_change_ns[i]) begin
      if (flag_change_ns[i] > toggle_ns && flag_change_ns[i] <= take_ns) begin
        probe_violations++;
        $display("[%0.3f ns] ASSERTION list-empty flag changed at %0.3f ns, after the ack toggle at %0.3f ns and by the hclk edge at %0.3f ns that takes it",
                 $realtime, flag_change_ns[i], toggle_ns, take_ns);
        fail("the clk-side list-empty flag changed between the ack toggle and the transfer start that takes it");
      end
    end
  endfunction

  always @(posedge hclk) begin
    if (start_before === 1'b1) begin
      take_ns = $realtime;
      toggle_ns = 0.0;
      for (int i = ack_change_ns.size() - 1; i >= 0; i--) begin
        if (ack_change_ns[i] < take_ns && ack_change_value[i] === req_before) begin
          toggle_ns = ack_change_ns[i];
          break;
        end
      end
      probe_takes++;
      if (core_reset_edge_ns > toggle_ns) probe_swept++;
      take_open = 1;
    end
  end

  // transfer_start and req are stable from the falling edge to the next rising edge of hclk
  always @(negedge hclk) begin
    if (take_open) check_take();
    take_open = 0;
    start_before = `MLD_TOP_START;
    req_before = `MLD_TOP_REQ;
  end

  function automatic void probe_report();
    $display("list-empty flag probe: start state %0d, %0d takes checked, %0d with a core reset edge between the ack toggle and the take, %0d violations",
             probe_start, probe_takes, probe_swept, probe_violations);
    if (probe_takes == 0) fail("the list-empty flag probe saw no transfer start");
    if (test == "reset_sweep" && probe_swept == 0) fail("no core reset fell between an ack toggle and its take");
`ifndef MLD_TOP_NETLIST
    probe_snapshot_report();
`endif
  endfunction

`ifndef MLD_TOP_NETLIST
  // Snapshot hold at every capture
  // The specification promises that the snapshot has stood for at least two clk cycles whenever the core copies
  // it (Thresholds and their crossing). The crossing's constraints bound the path from the snapshot words to the
  // core's copy to one core period and give it no hold check, so a capture nearer to a load may copy a word that
  // is still changing. A load is known half an hclk period ahead, from transfer_start at the falling edge, so
  // that a capture at the very edge of a load is counted against it. The bound is 0.5 ps short of two periods,
  // since the clocks' edges fall on whole picoseconds.
  real snapshot_load_ns;
  real snapshot_next_load_ns;
  real snapshot_closest_ns;
  int snapshot_captures;
  int snapshot_violations;
  int snapshot_changes;
  logic capture_before;
  logic snapshot_enable_before;
  logic snapshot_enable_at_edge;
  real snapshot_edge_ns;

  initial begin
    snapshot_load_ns = -NEVER_NS;
    snapshot_next_load_ns = NEVER_NS;
    snapshot_closest_ns = NEVER_NS;
    snapshot_captures = 0;
    snapshot_violations = 0;
    snapshot_changes = 0;
    snapshot_edge_ns = -NEVER_NS;
  end

  always @(negedge hclk) begin
    if (`MLD_TOP_START === 1'b1) snapshot_next_load_ns = $realtime + HCLK_PERIOD_NS / 2.0;
    snapshot_enable_before = `MLD_TOP_START !== 1'b0 || dut.u_cfg_cdc.hclk_scan_en !== 1'b0;
  end

  always @(posedge hclk) begin
    if (snapshot_next_load_ns <= $realtime + 0.0005) begin
      snapshot_load_ns = snapshot_next_load_ns;
      snapshot_next_load_ns = NEVER_NS;
    end
    snapshot_edge_ns = $realtime;
    snapshot_enable_at_edge = snapshot_enable_before;
  end

  // The snapshot holds between loads
  // Its gate opens only at an hclk edge with transfer_start high, or with the gate's test enable high in scan.
  // Before clk runs at power-up transfer_start is unknown, and the four-state gate may open, so an unknown
  // enable counts as open. The register updates after the probe's own process at that edge has run.
  always @(dut.u_cfg_cdc.snapshot_q) begin
    if ($realtime > 0) begin
      snapshot_changes++;
      if ($realtime - snapshot_edge_ns > 0.0005 || snapshot_enable_at_edge !== 1'b1) begin
        snapshot_violations++;
        $display("[%0.3f ns] ASSERTION snapshot changed at %0.3f ns, not at an hclk edge that started a transfer",
                 $realtime, $realtime);
        fail("the threshold snapshot changed at an hclk edge that started no transfer");
      end
    end
  end

  always @(negedge clk) capture_before = dut.u_cfg_cdc.capture;

  always @(posedge clk) begin
    if (capture_before === 1'b1) begin
      real load;
      load = snapshot_next_load_ns <= $realtime + 0.0005 ? snapshot_next_load_ns : snapshot_load_ns;
      snapshot_captures++;
      if ($realtime - load < snapshot_closest_ns) snapshot_closest_ns = $realtime - load;
      if ($realtime - load + 0.0005 < 2.0 * period_ns) begin
        snapshot_violations++;
        $display("[%0.3f ns] ASSERTION snapshot loaded at %0.3f ns was copied by the capture at %0.3f ns, %0.3f ns later, less than two core periods",
                 $realtime, load, $realtime, $realtime - load);
        fail("the core copied the threshold snapshot less than two core periods after the hclk side loaded it");
      end
    end
  end

  // Crossing paths
  // A case may delay the request and the acknowledge into the far side's synchronizer, each by up to the one core
  // period that the crossing's constraints allow, to meet the edges that zero-delay RTL never gives. Nothing is
  // forced until a case asks for it.
  real ack_path_ns;
  real request_path_ns;
  logic ack_at_sync;
  logic request_at_sync;
  bit paths_forced;

  initial begin
    ack_path_ns = 0.0;
    request_path_ns = 0.0;
    paths_forced = 0;
  end

  always @(dut.u_cfg_cdc.ack_q) if (paths_forced) ack_at_sync <= #(ack_path_ns) dut.u_cfg_cdc.ack_q;
  always @(dut.u_cfg_cdc.req_q) if (paths_forced) request_at_sync <= #(request_path_ns) dut.u_cfg_cdc.req_q;

  // Late synchronizer edges
  // Each synchronizer may resolve a change one edge of its own clock late (Core reset). A late acknowledge or
  // request synchronizer is one more flop on its own clock ahead of the first stage, so that it takes every
  // toggle one edge later than the path alone gives. A late reset synchronizer holds its first stage high at E1,
  // the first edge that samples rst_n low, so that the top's reset starts one edge later and ends as before, and
  // the crossing sees seven cycles of reset while rst_n keeps its minimum of eight. The bench's own reset tracking
  // then skips the first low sample, so that it expects quiet ports from the later E3.
  bit ack_late_edge;
  bit request_late_edge;
  bit reset_late_edge;
  logic ack_late_q;
  logic request_late_q;

  initial begin
    ack_late_edge = 0;
    request_late_edge = 0;
    reset_late_edge = 0;
  end

  always @(posedge hclk) ack_late_q <= ack_at_sync;
  always @(posedge clk) request_late_q <= request_at_sync;

  always @(negedge rst_n) begin
    if (reset_late_edge && $realtime > 0) begin
      rst_n_fall_late = 1;
      force dut.u_reset_sync.sync_stage1_q = 1'b1;
      @(posedge clk);
      @(negedge clk);
      release dut.u_reset_sync.sync_stage1_q;
    end
  end

  task automatic probe_crossing_paths(real ack_ns, real request_ns);
    if (ack_ns < 0.0 || ack_ns > period_ns || request_ns < 0.0 || request_ns > period_ns) begin
      fatal($sformatf("crossing path delays %0.3f and %0.3f ns, the bound is %0.3f ns", ack_ns, request_ns, period_ns));
    end
    ack_path_ns = ack_ns;
    request_path_ns = request_ns;
    if (!paths_forced) begin
      ack_at_sync = dut.u_cfg_cdc.ack_q;
      request_at_sync = dut.u_cfg_cdc.req_q;
      force dut.u_cfg_cdc.u_sync_ack.async_in = ack_late_edge ? ack_late_q : ack_at_sync;
      force dut.u_cfg_cdc.u_sync_req.async_in = request_late_edge ? request_late_q : request_at_sync;
      paths_forced = 1;
    end
    $display("[%0.3f ns] crossing paths: acknowledge %0.3f ns, request %0.3f ns into their synchronizers", $realtime,
             ack_ns, request_ns);
  endtask

  // Late edges on the crossing act through the forced paths. Turned on between two edges, a late edge delays only
  // a toggle that its synchronizer has not yet taken.
  task automatic probe_late_edges(bit ack, bit request, bit reset_fall);
    if (!paths_forced && (ack || request)) fatal("late synchronizer edges need the crossing paths forced first");
    ack_late_edge = ack;
    request_late_edge = request;
    reset_late_edge = reset_fall;
    $display("[%0.3f ns] late synchronizer edges: acknowledge %0d, request %0d, reset at its fall %0d", $realtime, ack,
             request, reset_fall);
  endtask

  // Core reset against a capture
  // The capture that answers a request toggled at an hclk edge comes two clk edges after the edge at which the
  // request reaches the core's first synchronizer flop. The task waits for a toggle to 1, whose capture sets the
  // acknowledge to 1 for the reset to return it to 0, with the next clk edge delta after it, within the window given,
  // and returns half a clk period before E1, or a whole period earlier with a late reset synchronizer, so that the
  // capture falls the given number of edges before E3. With an event asked for, the list-empty pending flag must be
  // set at the toggle, so that this capture carries it, and the task gives up at a toggle that finds the flag set and
  // does not fit.
  localparam int PROBE_TOGGLES = 1200;
  real clk_edge_ns;
  real core_fall_edge_ns;
  real core_rise_edge_ns;
  real capture_ns [$];
  real start_ns [$];
  real request_synced_ns [$];

  initial begin
    clk_edge_ns = -NEVER_NS;
    core_fall_edge_ns = -NEVER_NS;
    core_rise_edge_ns = -NEVER_NS;
  end

  always @(posedge clk) begin
    clk_edge_ns = $realtime;
    if (capture_before === 1'b1) begin
      capture_ns.push_back($realtime);
      if (capture_ns.size() > PROBE_HISTORY) void'(capture_ns.pop_front());
    end
  end

  always @(posedge hclk) begin
    if (start_before === 1'b1) begin
      start_ns.push_back($realtime);
      if (start_ns.size() > PROBE_HISTORY) void'(start_ns.pop_front());
    end
  end

  always @(dut.u_cfg_cdc.req_synced) begin
    request_synced_ns.push_back($realtime);
    if (request_synced_ns.size() > PROBE_HISTORY) void'(request_synced_ns.pop_front());
  end

  always @(negedge `MLD_TOP_CORE_RESET_N) core_fall_edge_ns = $realtime;
  always @(posedge `MLD_TOP_CORE_RESET_N) core_rise_edge_ns = $realtime;

  task automatic probe_reset_against_capture(int edges_before_e3, real delta_low_ns, real delta_high_ns,
                                              bit with_event, output bit found, output real delta);
    real toggle_ns;
    real reach_ns;
    real fire_ns;
    bit fits;
    found = 0;
    delta = 0.0;
    for (int toggles = 0; toggles < PROBE_TOGGLES; toggles++) begin
      @(`MLD_TOP_REQ);
      toggle_ns = $realtime;
      delta = clk_edge_ns + period_ns - toggle_ns;
      fits = `MLD_TOP_REQ === 1'b1 && delta >= delta_low_ns && delta <= delta_high_ns;
      if (with_event && `MLD_TOP_PENDING !== 1'b1) continue;
      if (!fits) begin
        if (with_event) return;
        continue;
      end

      reach_ns = toggle_ns + delta;
      while (reach_ns <= toggle_ns + request_path_ns + 0.0005) reach_ns += period_ns;
      if (request_late_edge) reach_ns += period_ns;
      fire_ns = reach_ns + edges_before_e3 * period_ns - period_ns / 2.0;
      if (reset_late_edge) fire_ns -= period_ns;
      if (fire_ns > $realtime) #(fire_ns - $realtime);
      found = 1;
      return;
    end
  endtask

  // What the crossing did around the last core reset: E3 and F3, whether a capture fell the given number of edges
  // before E3, whether the list-empty flag changed at E3, the first capture after F3, the transfer starts between E3 and it, and the first change of
  // the synchronized request after E3
  task automatic probe_race_result(int edges_before_e3, output real e3, output real f3, output bit capture_found,
                                   output bit event_at_e3, output real first_capture, output int starts,
                                   output real request_seen);
    real capture_at;
    e3 = core_fall_edge_ns;
    f3 = core_rise_edge_ns;
    capture_at = e3 - edges_before_e3 * period_ns;
    capture_found = 0;
    event_at_e3 = 0;
    first_capture = NEVER_NS;
    starts = 0;
    request_seen = NEVER_NS;
    foreach (capture_ns[i]) begin
      if (capture_ns[i] > capture_at - 0.0005 && capture_ns[i] < capture_at + 0.0005) capture_found = 1;
      if (capture_ns[i] > f3 && capture_ns[i] < first_capture) first_capture = capture_ns[i];
    end
    foreach (flag_change_ns[i]) begin
      if (flag_change_ns[i] > e3 - 0.0005 && flag_change_ns[i] < e3 + 0.0005) event_at_e3 = 1;
    end
    foreach (start_ns[i]) begin
      if (start_ns[i] > e3 && start_ns[i] <= first_capture) starts++;
    end
    foreach (request_synced_ns[i]) begin
      if (request_synced_ns[i] > e3 && request_synced_ns[i] < request_seen) request_seen = request_synced_ns[i];
    end
  endtask

  function automatic bit probe_captured_since(real at);
    foreach (capture_ns[i]) if (capture_ns[i] > at) return 1;
    return 0;
  endfunction

  function automatic void probe_snapshot_report();
    $display("snapshot probe: %0d captures checked, the closest %0.3f ns after a load, bound %0.3f ns, %0d snapshot changes, %0d violations",
             snapshot_captures, snapshot_closest_ns, 2.0 * period_ns, snapshot_changes, snapshot_violations);
  endfunction
`endif
