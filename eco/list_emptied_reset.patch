diff -ruN a/rtl/mld_cfg_cdc.sv b/rtl/mld_cfg_cdc.sv
--- a/rtl/mld_cfg_cdc.sv
+++ b/rtl/mld_cfg_cdc.sv
@@ -5,8 +5,11 @@
 // transfer runs all the time, so each side regains the other's state within a
 // few tens of cycles after a write or a reset of either domain. List-empty
 // events ride back on the acknowledge: the clk side collects them between
-// captures and copies them into a flag that changes with ack, and the hclk
-// side reads the flag when the synchronized ack starts the next transfer.
+// captures and toggles an event flag at a capture that has one, and the hclk
+// side compares the flag with its copy when the synchronized ack starts the
+// next transfer. Neither reset nor power-up changes the event flag, which has
+// no reset and changes only at a capture, so it never changes at the edge
+// that takes it; the first transfer after a bus reset only copies it.
 module mld_cfg_cdc (
   // hclk side
   input  logic            hclk,
@@ -37,7 +40,9 @@
   logic            capture_clk;
   logic [8*32-1:0] set_q;
   logic            empty_pending_q;
-  logic            empty_snapshot_q;
+  logic            empty_toggle_q;
+  logic            empty_seen_q;
+  logic            empty_aligned_q;
 
   // Request side
   mld_sync #(.WIDTH(1)) u_sync_ack (
@@ -109,22 +114,45 @@
     set_q <= snapshot_q;
   end
 
-  // List-empty events since the last capture
+  // List-empty events since the last capture, dropped by the core reset
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       empty_pending_q <= 1'b0;
-      empty_snapshot_q <= 1'b0;
     end else begin
       empty_pending_q <= (empty_pending_q || list_empty) && !capture;
-      if (capture) begin
-        empty_snapshot_q <= empty_pending_q || list_empty;
-      end
     end
   end
 
-  // The flag holds still from the ack toggle until the next capture, which
-  // comes only after the hclk side has started a transfer
-  assign list_empty_seen = transfer_start && empty_snapshot_q;
+  // The event flag has no reset: it toggles at a capture that carries an
+  // event and holds otherwise. Captures stop during a core reset and its
+  // eight-cycle wait, so neither reset nor power-up can change it at an hclk
+  // edge that takes it, and it holds still from the ack toggle until the
+  // capture that answers the next transfer.
+  always_ff @(posedge clk) begin
+    if (capture && (empty_pending_q || list_empty)) begin
+      empty_toggle_q <= !empty_toggle_q;
+    end
+  end
+
+  // The hclk side copies the flag at every transfer start. An event is a
+  // flag that differs from the copy, once the first transfer after the bus
+  // reset has made the copy. A transfer that a reset started without a
+  // capture finds the flag equal to its copy and reports nothing.
+  always_ff @(posedge hclk) begin
+    if (transfer_start) begin
+      empty_seen_q <= empty_toggle_q;
+    end
+  end
+
+  always_ff @(posedge hclk) begin
+    if (!hresetn) begin
+      empty_aligned_q <= 1'b0;
+    end else if (transfer_start) begin
+      empty_aligned_q <= 1'b1;
+    end
+  end
+
+  assign list_empty_seen = transfer_start && empty_aligned_q && (empty_toggle_q != empty_seen_q);
 
   assign set_arrived = arrived_q;
   assign set_data = set_q;
diff -ruN a/tb/mld_top_probes.svh b/tb/mld_top_probes.svh
--- a/tb/mld_top_probes.svh
+++ b/tb/mld_top_probes.svh
@@ -0,0 +1,178 @@
+// Probes inside the top for the list-empty crossing, included by mld_top_tb when MLD_TOP_PROBES is defined
+
+// Probe names
+// The netlist names are those of the routed top. Its flops have only QN, so the probes invert it.
+`ifdef MLD_TOP_NETLIST
+  `ifndef MLD_TOP_FLAG_CELL
+    `define MLD_TOP_FLAG_CELL dut.spare_c05r3_dff1
+  `endif
+  `ifndef MLD_TOP_PENDING_CELL
+    `define MLD_TOP_PENDING_CELL dut.spare_c05r3_dff0
+  `endif
+  `define MLD_TOP_FLAG (!`MLD_TOP_FLAG_CELL.QN)
+  `define MLD_TOP_ACK (!dut.\u_cfg_cdc.ack_q$_DFF_P_ .QN)
+  `define MLD_TOP_REQ (!dut.\u_cfg_cdc.req_q$_SDFFE_PP0P_ .QN)
+  `define MLD_TOP_START dut.\u_cfg_cdc.u_gate_snapshot.u_icg .ENA
+  `define MLD_TOP_CORE_RESET_N (!dut.\core_rst_n_q$_DFF_P_ .QN)
+`else
+  `ifdef MLD_TOP_SNAPSHOT_FLAG
+    `define MLD_TOP_FLAG dut.u_cfg_cdc.empty_snapshot_q
+  `else
+    `define MLD_TOP_FLAG dut.u_cfg_cdc.empty_toggle_q
+    `define MLD_TOP_COPY dut.u_cfg_cdc.empty_seen_q
+  `endif
+  `define MLD_TOP_PENDING dut.u_cfg_cdc.empty_pending_q
+  `define MLD_TOP_ACK dut.u_cfg_cdc.ack_q
+  `define MLD_TOP_REQ dut.u_cfg_cdc.req_q
+  `define MLD_TOP_START dut.u_cfg_cdc.transfer_start
+  `define MLD_TOP_CORE_RESET_N dut.core_rst_n_q
+`endif
+
+  // Start state of the crossing's flags
+  // Bit 0 is the pending flag, bit 1 the clk-side flag and bit 2 the hclk-side copy. The flags without a reset
+  // would stay unknown in a four-state simulator, so every run gives them a value at time zero. A netlist's
+  // flop is held at its value until the flop's own next state is known and has been taken, and is left to its
+  // cell at the falling edge after, so that the release cannot race the cell's own update.
+  int probe_start;
+
+  initial begin
+    string name;
+    if (!$value$plusargs("test=%s", name)) name = "workload";
+    if (!$value$plusargs("start=%d", probe_start)) begin
+      if (!$value$plusargs("seed=%d", probe_start)) probe_start = 1;
+      for (int i = 0; i < name.len(); i++) probe_start += int'(name[i]);
+    end
+    probe_start = probe_start % START_STATES;
+`ifdef MLD_TOP_NETLIST
+    fork
+      begin
+        force `MLD_TOP_PENDING_CELL.QN = !probe_start[0];
+        do @(negedge `MLD_TOP_PENDING_CELL.CLK); while ($isunknown(`MLD_TOP_PENDING_CELL.D));
+        @(posedge `MLD_TOP_PENDING_CELL.CLK);
+        @(negedge `MLD_TOP_PENDING_CELL.CLK);
+        release `MLD_TOP_PENDING_CELL.QN;
+      end
+      begin
+        force `MLD_TOP_FLAG_CELL.QN = !probe_start[1];
+        do @(negedge `MLD_TOP_FLAG_CELL.CLK); while ($isunknown(`MLD_TOP_FLAG_CELL.D));
+        @(posedge `MLD_TOP_FLAG_CELL.CLK);
+        @(negedge `MLD_TOP_FLAG_CELL.CLK);
+        release `MLD_TOP_FLAG_CELL.QN;
+      end
+  `ifdef MLD_TOP_COPY_CELL
+      begin
+        force `MLD_TOP_COPY_CELL.QN = !probe_start[2];
+        do @(negedge `MLD_TOP_COPY_CELL.CLK); while ($isunknown(`MLD_TOP_COPY_CELL.D));
+        @(posedge `MLD_TOP_COPY_CELL.CLK);
+        @(negedge `MLD_TOP_COPY_CELL.CLK);
+        release `MLD_TOP_COPY_CELL.QN;
+      end
+  `endif
+    join_none
+`else
+    `MLD_TOP_PENDING = probe_start[0];
+    `MLD_TOP_FLAG = probe_start[1];
+  `ifdef MLD_TOP_COPY
+    `MLD_TOP_COPY = probe_start[2];
+  `endif
+`endif
+  end
+
+  // The clk-side flag holds from the ack toggle until the hclk edge that takes it
+  // A take is an hclk edge with transfer_start high. It answers the latest change of ack to the value that req
+  // has at that edge (transfer_start means that the synchronized ack equals req). Power-up counts as a change of
+  // ack to 0 at the first clk edge at which the top's logic is in reset, where no change was seen before.
+  localparam int PROBE_HISTORY = 32;
+  real flag_change_ns [$];
+  real ack_change_ns [$];
+  logic ack_change_value [$];
+  logic start_before;
+  logic req_before;
+  bit take_open;
+  real take_ns;
+  real toggle_ns;
+  real core_reset_edge_ns;
+  bit core_reset_seen;
+  int probe_takes;
+  int probe_swept;
+  int probe_violations;
+
+  initial begin
+    take_open = 0;
+    core_reset_edge_ns = -1.0;
+    core_reset_seen = 0;
+    probe_takes = 0;
+    probe_swept = 0;
+    probe_violations = 0;
+  end
+
+  always @(`MLD_TOP_FLAG) begin
+    if ($realtime > 0) begin
+      flag_change_ns.push_back($realtime);
+      if (flag_change_ns.size() > PROBE_HISTORY) void'(flag_change_ns.pop_front());
+    end
+  end
+
+  always @(`MLD_TOP_ACK) begin
+    if ($realtime > 0) begin
+      ack_change_ns.push_back($realtime);
+      ack_change_value.push_back(`MLD_TOP_ACK);
+      if (ack_change_ns.size() > PROBE_HISTORY) begin
+        void'(ack_change_ns.pop_front());
+        void'(ack_change_value.pop_front());
+      end
+    end
+  end
+
+  always @(posedge clk) begin
+    if (`MLD_TOP_CORE_RESET_N === 1'b0) begin
+      if (!core_reset_seen && ack_change_ns.size() == 0) begin
+        ack_change_ns.push_back($realtime);
+        ack_change_value.push_back(1'b0);
+      end
+      core_reset_seen = 1;
+      core_reset_edge_ns = $realtime;
+    end
+  end
+
+  function automatic void check_take();
+    foreach (flag_change_ns[i]) begin
+      if (flag_change_ns[i] > toggle_ns && flag_change_ns[i] <= take_ns) begin
+        probe_violations++;
+        $display("[%0.3f ns] ASSERTION list-empty flag changed at %0.3f ns, after the ack toggle at %0.3f ns and by the hclk edge at %0.3f ns that takes it",
+                 $realtime, flag_change_ns[i], toggle_ns, take_ns);
+        fail("the clk-side list-empty flag changed between the ack toggle and the transfer start that takes it");
+      end
+    end
+  endfunction
+
+  always @(posedge hclk) begin
+    if (start_before === 1'b1) begin
+      take_ns = $realtime;
+      toggle_ns = 0.0;
+      for (int i = ack_change_ns.size() - 1; i >= 0; i--) begin
+        if (ack_change_ns[i] < take_ns && ack_change_value[i] === req_before) begin
+          toggle_ns = ack_change_ns[i];
+          break;
+        end
+      end
+      probe_takes++;
+      if (core_reset_edge_ns > toggle_ns) probe_swept++;
+      take_open = 1;
+    end
+  end
+
+  // transfer_start and req are stable from the falling edge to the next rising edge of hclk
+  always @(negedge hclk) begin
+    if (take_open) check_take();
+    take_open = 0;
+    start_before = `MLD_TOP_START;
+    req_before = `MLD_TOP_REQ;
+  end
+
+  function automatic void probe_report();
+    $display("list-empty flag probe: start state %0d, %0d takes checked, %0d with a core reset edge between the ack toggle and the take, %0d violations",
+             probe_start, probe_takes, probe_swept, probe_violations);
+    if (probe_takes == 0) fail("the list-empty flag probe saw no transfer start");
+    if (test == "reset_sweep" && probe_swept == 0) fail("no core reset fell between an ack toggle and its take");
+  endfunction
diff -ruN a/tb/mld_top_tb.sv b/tb/mld_top_tb.sv
--- a/tb/mld_top_tb.sv
+++ b/tb/mld_top_tb.sv
@@ -28,10 +28,15 @@
   localparam int SCAN_EN_GLITCH_CYCLE = 100;
   localparam real HCLK_PERIOD_NS = 2.5;
   localparam real NEVER_NS = 1.0e12;
+  localparam real BUS_DROP_NS = 5.0;
   localparam int ISOLATED_EVENTS = 50;
   localparam int ISOLATED_MEASURED = 40;
   localparam int CLEAR_PAIRS = 60;
   localparam int QUIET_READS = 40;
+  localparam int START_STATES = 24;
+  localparam int RESET_SWEEP_CYCLES = 32;
+  localparam int RESET_SWEEP_PASSES = 3;
+  localparam int POWERUP_EVENTS = 8;
   localparam logic [31:0] ID_VALUE = 32'h4D4C_4400 + M;
   localparam logic [7:0] ADDR_ID = 8'h00;
   localparam logic [7:0] ADDR_STATUS = 8'h04;
@@ -106,8 +111,10 @@
   string case_root;
   string case_name;
   int seed;
+  int start_state;
   real period_ns;
   real clk_high_ns;
+  real clk_start_ns;
   real hclk_phase_ns;
 
   // Case data: element 0 of each memory holds the record count
@@ -266,6 +273,9 @@
                latency_max_ns / HCLK_PERIOD_NS, empty_bound_ns);
       $display("FIGURE list_emptied_latency_ns %0.3f", latency_max_ns);
     end
+`ifdef MLD_TOP_PROBES
+    probe_report();
+`endif
     $display("SUMMARY test=%s case=%s vectors_checked=%0d commits=%0d core_resets=%0d latency_free=%0d (%0d vectors) latency_any=%0d errors=%0d",
              test, case_name, checked, commit_set.size(), epoch - 1, free_latency_max, free_count, latency_max, errors);
     if (errors == 0) begin
@@ -695,10 +705,11 @@
     latest = at + empty_bound_ns;
     due = latest;
 
-    // Held through a bus reset, then carried once it ends
+    // Held through a bus reset, then carried once it ends; one in the reset's
+    // first BUS_DROP_NS may have been captured and is then dropped
     if (bus_low || bus_reset_ns > at) begin
       latest = bus_in_reset ? NEVER_NS : bus_release_ns + empty_bound_ns;
-      due = bus_low ? latest : 0.0;
+      due = bus_low && bus_in_reset && at > bus_reset_ns + BUS_DROP_NS ? latest : 0.0;
     end
     if (write_clear_ns > at) due = 0.0;
 
@@ -754,9 +765,8 @@
     bus_reset_ns = at;
     empty_prune(at);
     foreach (empty_at[i]) begin
-      if (!empty_in_bus_reset[i]) empty_due[i] = 0.0;
+      empty_due[i] = 0.0;
       if (!empty_dropped[i]) empty_latest[i] = NEVER_NS;
-      if (empty_due[i] != 0.0) empty_due[i] = NEVER_NS;
     end
   endfunction
 
@@ -1824,6 +1834,242 @@
     drain();
   endtask
 
+  // Waits for the first beat of the next vector out
+  task automatic wait_first_beat();
+    int first;
+    int idle;
+    first = out_index;
+    idle = 0;
+    while (out_beat == 0 && out_index == first) begin
+      @(negedge clk);
+      idle++;
+      if (idle > STALL_WAIT) fatal($sformatf("no output vector for %0d cycles", STALL_WAIT));
+    end
+  endtask
+
+  // A core reset at its minimum length in each clk cycle after the first beat of a vector whose list empties.
+  // The event reaches the crossing a few cycles after that beat and the next capture takes it, so over the
+  // offsets and passes the reset falls in every cycle from that capture to the transfer start that reads it.
+  task automatic test_reset_sweep();
+    int ones;
+    load_case("thresholds");
+    start_up();
+    configure(4);
+    gaps(0, 1, 0, 1);
+    traffic(0);
+    r_limit = vector_count;
+    watch(1);
+    for (int pass = 0; pass < RESET_SWEEP_PASSES; pass++) begin
+      for (int offset = 0; offset < RESET_SWEEP_CYCLES; offset++) begin
+        z_limit = z_done + 1;
+        wait_first_beat();
+        wait_clk(offset);
+        core_reset_pulse();
+        wait_clk(1 + pass);
+      end
+    end
+    unwatch();
+
+    // The crossing carries events after the sweep
+    z_limit = 0;
+    wait_list_quiet();
+    bus_write(ADDR_STATUS, LIST_EMPTIED);
+    ones = list_ones;
+    watch(0);
+    wait_clk(60);
+    unwatch();
+    if (list_ones != ones) fail("STATUS.list_emptied was set after the reset sweep with no list emptied");
+    z_limit = z_done + 1;
+    watch(0);
+    wait_list_quiet();
+    unwatch();
+    if (!list_known) fail("a list that emptied after the reset sweep did not set STATUS.list_emptied");
+  endtask
+
+  // A bus reset at its minimum length starting in each clk cycle around an empty list's first beat. The
+  // pipeline's latency from z to the first beat is measured on the first vector, which ends no reset.
+  task automatic test_bus_reset_sweep();
+    int latency;
+    load_case("thresholds");
+    start_up();
+    gaps(0, 1, 0, 1);
+    configure(4);
+    traffic(0);
+    r_limit = vector_count;
+    z_limit = z_done + 1;
+    wait_list_quiet();
+    latency = vector_first[z_done - 1] - z_cycle[z_done - 1];
+    for (int pass = 0; pass < RESET_SWEEP_PASSES; pass++) begin
+      for (int offset = -8; offset < 8; offset++) begin
+        configure(4);
+        bus_write(ADDR_STATUS, LIST_EMPTIED);
+        z_limit = z_done + 1;
+        wait_z(z_limit);
+        wait_clk(latency + offset + pass);
+        queue_status_reads(QUIET_READS);
+        bus_reset_pulse();
+        $display("bus reset sweep: offset %0d, bus reset from %0.3f to %0.3f ns, list_emptied first read 1 in read %0d after it",
+                 offset + pass, bus_reset_ns, bus_release_ns, first_one());
+        wait_list_quiet();
+      end
+    end
+  endtask
+
+  // Power-up from the start state that +start gives (0 to 23): bits 0 to 2 are the crossing's flags, which the
+  // probes set at time zero, and start / 8 says whether hresetn ends before, with or after rst_n. STATUS is read
+  // in every hclk cycle from the first after hresetn ends, and list_emptied must read 0 until a list empties.
+  task automatic test_powerup_flags();
+    int order;
+    order = start_state / 8;
+    $display("power-up: start state %0d, hresetn ends %s rst_n", start_state,
+             order == 0 ? "before" : order == 1 ? "with" : "after");
+    load_case("thresholds");
+    gaps(0, 1, 0, 1);
+    bus_reset_left = order == 2 ? 3 * BUS_RESET_CYCLES : BUS_RESET_CYCLES;
+    watch(0);
+
+    // Both resets from time zero, each at least its minimum length
+    case (order)
+      0: begin
+        while (hresetn !== 1'b1) @(negedge clk);
+        wait_clk(10);
+      end
+      1: @(posedge hresetn);
+      default: ;
+    endcase
+    while (low_run < CORE_RESET_CYCLES || $realtime < CORE_RESET_CYCLES * period_ns) @(negedge clk);
+    if (order == 1 && hresetn !== 1'b1) fatal("hresetn did not end with rst_n");
+    rst_n = 1'b1;
+    epoch_release = cycle;
+    if (order == 2 && hresetn !== 1'b0) fatal("hresetn ended before rst_n");
+    while (hresetn !== 1'b1) @(negedge clk);
+    wait_clk(80);
+    unwatch();
+    if (list_reads < 20) fail($sformatf("only %0d STATUS reads after power-up", list_reads));
+    if (list_ones != 0) fail($sformatf("STATUS.list_emptied read 1 %0d times after power-up with no list emptied", list_ones));
+
+    // Events after power-up, each seen within the bound
+    configure(4);
+    traffic(0);
+    r_limit = vector_count;
+    watch(1);
+    for (int n = 0; n < POWERUP_EVENTS; n++) begin
+      z_limit = z_done + 1;
+      wait_z(z_limit);
+      wait_clk(28 + draw() % 12);
+    end
+    wait_list_quiet();
+    unwatch();
+    if (latency_count < POWERUP_EVENTS / 2) begin
+      fail($sformatf("only %0d of %0d list-empty events after power-up gave a latency", latency_count, POWERUP_EVENTS));
+    end
+  endtask
+
+  // Each reset at its minimum length, alone and both together, idle and with list-empty events pending, with a
+  // STATUS read in every hclk cycle from the first after the reset ends
+  task automatic test_reset_access();
+    int ones;
+    load_case("thresholds");
+    start_up();
+    configure(4);
+    gaps(0, 1, 0, 1);
+    r_limit = 0;
+    z_limit = 0;
+
+    // Core reset alone, idle, with the bit clear and then set
+    ones = list_ones;
+    watch(0);
+    core_reset_pulse();
+    wait_clk(60);
+    unwatch();
+    if (list_ones != ones) fail("STATUS.list_emptied read 1 after an idle core reset with no list emptied");
+    traffic(1);
+    watch(0);
+    wait_list_quiet();
+    r_limit = 0;
+    z_limit = 0;
+    core_reset_pulse();
+    wait_clk(60);
+    unwatch();
+    if (!list_known) fail("STATUS.list_emptied was lost in a core reset");
+
+    // Core reset alone with events pending
+    bus_write(ADDR_STATUS, LIST_EMPTIED);
+    traffic(40);
+    wait_outputs(12);
+    watch(0);
+    core_reset_pulse();
+    wait_clk(60);
+    z_limit = z_done;
+    wait_list_quiet();
+    unwatch();
+
+    // Bus reset alone, idle, with the bit set
+    queue_status_reads(QUIET_READS);
+    bus_reset_pulse();
+    if (count_ones() != 0) fail("STATUS.list_emptied read 1 after an idle bus reset");
+
+    // Bus reset alone with events pending
+    configure(4);
+    traffic(z_done + 40);
+    wait_outputs(out_index + 12);
+    queue_status_reads(QUIET_READS);
+    bus_reset_pulse();
+    $display("bus reset in mid-traffic: list_emptied first read 1 in read %0d after it", first_one());
+    z_limit = z_done;
+    wait_list_quiet();
+    bus_write(ADDR_STATUS, LIST_EMPTIED);
+
+    // Both resets together, idle, with the bit set
+    configure(4);
+    traffic(z_done + 1);
+    watch(0);
+    wait_list_quiet();
+    unwatch();
+    r_limit = 0;
+    z_limit = 0;
+    if (!list_known) fail("a list that emptied did not set STATUS.list_emptied");
+    queue_status_reads(QUIET_READS);
+    bus_reset_left = BUS_RESET_CYCLES;
+    @(negedge hresetn);
+    fork
+      core_reset_pulse();
+      bus_run();
+    join
+    if (count_ones() != 0) fail("STATUS.list_emptied read 1 after both resets, idle");
+    ones = list_ones;
+    watch(0);
+    wait_clk(60);
+    unwatch();
+    if (list_ones != ones) fail("STATUS.list_emptied was set after both resets, idle");
+
+    // Both resets together with events pending
+    configure(4);
+    traffic(z_done + 40);
+    wait_outputs(out_index + 12);
+    r_limit = 0;
+    z_limit = 0;
+    queue_status_reads(QUIET_READS);
+    bus_reset_left = BUS_RESET_CYCLES;
+    @(negedge hresetn);
+    fork
+      core_reset_pulse();
+      bus_run();
+    join
+    $display("both resets in mid-traffic: list_emptied first read 1 in read %0d after them", first_one());
+    ones = list_ones;
+    watch(0);
+    wait_clk(60);
+    unwatch();
+    if (list_ones != ones) fail("STATUS.list_emptied was set again well after both resets");
+    traffic(8);
+    drain();
+  endtask
+
+`ifdef MLD_TOP_PROBES
+`include "mld_top_probes.svh"
+`endif
+
   // Run
 
   initial begin
@@ -1915,7 +2161,14 @@
     if (!$value$plusargs("test=%s", test)) test = "workload";
     if (!$value$plusargs("seed=%d", seed)) seed = 1;
     if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.909;
+    // clk may start late at power-up (a clock source that is not yet running)
+    if (!$value$plusargs("clk_start_ns=%f", clk_start_ns)) clk_start_ns = 0.0;
     if (!$value$plusargs("cases=%s", case_root)) case_root = "tests/cases/top";
+    if (!$value$plusargs("start=%d", start_state)) begin
+      start_state = seed;
+      for (int i = 0; i < test.len(); i++) start_state += int'(test[i]);
+    end
+    start_state = start_state % START_STATES;
     // The specification's bound from a list-empty event (its first beat's edge) to STATUS, and the latest that an
     // event from before a core reset can still arrive after rst_n falls (five clk edges to the last capture, 4 hclk)
     empty_bound_ns = 8.0 * HCLK_PERIOD_NS + 5.0 * period_ns;
@@ -1932,13 +2185,17 @@
     clk_high_ns = $floor(period_ns * 500.0) / 1000.0;
     $display("test %s seed %0d: clk %0.3f ns, hclk 2.500 ns with its first edge at %0.3f ns", test, seed, period_ns,
              hclk_phase_ns);
+    if (clk_start_ns > 0.0) $display("clk starts at %0.3f ns", clk_start_ns);
 
     fork
-      forever begin
-        #(period_ns - clk_high_ns);
-        clk = 1'b1;
-        #(clk_high_ns);
-        clk = 1'b0;
+      begin
+        #(clk_start_ns);
+        forever begin
+          #(period_ns - clk_high_ns);
+          clk = 1'b1;
+          #(clk_high_ns);
+          clk = 1'b0;
+        end
       end
       begin
         #(hclk_phase_ns);
@@ -1975,6 +2232,10 @@
       "single": test_single();
       "powerup": test_powerup();
       "list_emptied": test_list_emptied();
+      "reset_sweep": test_reset_sweep();
+      "powerup_flags": test_powerup_flags();
+      "reset_access": test_reset_access();
+      "bus_reset_sweep": test_bus_reset_sweep();
       default: fatal($sformatf("unknown test %s", test));
     endcase
     finish_run();
diff -ruN a/tb/xcheck_top_tb.sv b/tb/xcheck_top_tb.sv
--- a/tb/xcheck_top_tb.sv
+++ b/tb/xcheck_top_tb.sv
@@ -9,6 +9,7 @@
   localparam int HRESET_CYCLES = 4;
   localparam int IDLE_CYCLES = 300;
   localparam int TRAFFIC_CYCLES = 400;
+  localparam int STATUS_READS = 8;
 
   logic clk = 1'b0;
   logic hclk = 1'b0;
@@ -29,6 +30,7 @@
   wire out_valid;
   wire ahb_hreadyout;
   wire ahb_hresp;
+  wire [31:0] ahb_hrdata;
 
   initial $timeformat(-9, 3, " ns", 0);
 
@@ -41,7 +43,7 @@
     .clk(clk), .rst_n(rst_n), .hclk(hclk), .hresetn(hresetn),
     .ahb_hsel(ahb_hsel), .ahb_haddr(ahb_haddr), .ahb_htrans(ahb_htrans), .ahb_hwrite(ahb_hwrite),
     .ahb_hsize(ahb_hsize), .ahb_hwdata(ahb_hwdata), .ahb_hready(ahb_hreadyout), .ahb_hreadyout(ahb_hreadyout),
-    .ahb_hrdata(), .ahb_hresp(ahb_hresp),
+    .ahb_hrdata(ahb_hrdata), .ahb_hresp(ahb_hresp),
     .scan_en(1'b0), .scan_in('0), .scan_out()
   );
 
@@ -82,9 +84,16 @@
     end
   end
 
-  // Resets from time zero, each for its minimum length
+  // Resets from time zero, each for its minimum length. With +status_in_core_reset the core reset lasts until
+  // STATUS has been read from the first hclk cycle after the bus reset.
+  bit status_in_core_reset = 1'b0;
+  bit status_done = 1'b0;
+  int status_bad = 0;
+
   initial begin
+    status_in_core_reset = $test$plusargs("status_in_core_reset");
     repeat (RESET_CYCLES) @(posedge clk);
+    if (status_in_core_reset) wait (status_done);
     @(negedge clk);
     rst_n = 1'b1;
     checking = 1'b1;
@@ -113,6 +122,31 @@
     do @(posedge hclk); while (ahb_hreadyout !== 1'b1);
   endtask
 
+  // STATUS reads back to back from the first hclk cycle after the bus reset, each sampled in its data phase
+  initial begin
+    wait (status_in_core_reset);
+    @(posedge hresetn);
+    ahb_hsel = 1'b1;
+    ahb_htrans = 2'b10;
+    ahb_hwrite = 1'b0;
+    ahb_haddr = 8'h04;
+    for (int read = 0; read < STATUS_READS; read++) begin
+      @(posedge hclk);
+      #(0.1);
+      if (read == STATUS_READS - 1) begin
+        ahb_hsel = 1'b0;
+        ahb_htrans = 2'b00;
+      end
+      @(negedge hclk);
+      if (rst_n !== 1'b0 || ahb_hreadyout !== 1'b1 || $isunknown(ahb_hrdata) || ahb_hrdata[1] !== 1'b0) begin
+        $display("xcheck: %t: STATUS read %0d in core reset returned %h (rst_n %b, ahb_hreadyout %b)", $realtime, read,
+                 ahb_hrdata, rst_n, ahb_hreadyout);
+        status_bad++;
+      end
+    end
+    status_done = 1'b1;
+  end
+
   // Random R rows and received vectors, each held until taken
   always @(posedge clk) begin
     if (r_valid && r_ready === 1'b1) begin
@@ -141,12 +175,16 @@
     z_valid = 1'b0;
     repeat (200) @(negedge clk);
 
-    if (unknown != 0 || checked < IDLE_CYCLES + TRAFFIC_CYCLES) begin
+    if (status_bad != 0 || (status_in_core_reset && !status_done)) begin
+      $error("XCHECK FAIL: %0d of %0d STATUS reads in core reset after the bus reset were unknown or had list_emptied set",
+             status_bad, STATUS_READS);
+    end else if (unknown != 0 || checked < IDLE_CYCLES + TRAFFIC_CYCLES) begin
       $error("XCHECK FAIL: %0d samples with an unknown control output in %0d clk and %0d hclk cycles",
              unknown, checked, bus_checked);
     end else begin
-      $display("XCHECK PASS: %0d clk and %0d hclk cycles, control outputs known in each (%0d rows and %0d vectors taken, %0d output beats)",
-               checked, bus_checked, r_taken, z_taken, out_beats);
+      $display("XCHECK PASS: %0d clk and %0d hclk cycles, control outputs known in each (%0d rows and %0d vectors taken, %0d output beats)%s",
+               checked, bus_checked, r_taken, z_taken, out_beats,
+               status_in_core_reset ? $sformatf(", %0d STATUS reads in core reset known with list_emptied 0", STATUS_READS) : "");
     end
     $finish;
   end
