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
  endfunction
