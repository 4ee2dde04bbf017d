diff -ru a/rtl/mld_ahb_regs.sv b/rtl/mld_ahb_regs.sv
--- a/rtl/mld_ahb_regs.sv
+++ b/rtl/mld_ahb_regs.sv
@@ -18,6 +18,7 @@
   output logic [31:0]     ahb_hrdata,
   output logic            ahb_hresp,
   input  logic            transfer_start,
+  input  logic            list_empty_seen,
   output logic [8*32-1:0] committed_set
 );
 
@@ -36,6 +37,8 @@
   logic            commit_pending_q;
   logic            fresh_q;
   logic            commit_clk;
+  logic            status_clear;
+  logic            list_emptied_q;
   logic [31:0]     level_q [8];
   logic [8*32-1:0] committed_q;
   logic [31:0]     read_value;
@@ -120,6 +123,18 @@
     end
   end
 
+  // List-empty flag, set by the crossing and cleared by writing 1 to its
+  // STATUS bit. A set in the cycle of a clear wins, so no event is lost.
+  assign status_clear = write_q && address_q == ADDR_STATUS && ahb_hwdata[1];
+
+  always_ff @(posedge hclk) begin
+    if (!hresetn) begin
+      list_emptied_q <= 1'b0;
+    end else begin
+      list_emptied_q <= list_empty_seen || (list_emptied_q && !status_clear);
+    end
+  end
+
   // Read data
   always_comb begin
     read_value = '0;
@@ -127,7 +142,7 @@
       read_value = ID_VALUE;
     end
     if (address_q == ADDR_STATUS) begin
-      read_value = {31'd0, commit_pending_q};
+      read_value = {30'd0, list_emptied_q, commit_pending_q};
     end
     if (address_q[5:3] == ADDR_LEVEL[5:3]) begin
       read_value = level_q[address_q[2:0]];
diff -ru a/rtl/mld_cfg_cdc.sv b/rtl/mld_cfg_cdc.sv
--- a/rtl/mld_cfg_cdc.sv
+++ b/rtl/mld_cfg_cdc.sv
@@ -3,7 +3,10 @@
 // synchronized req differs from its ack and toggles ack, and the hclk side
 // starts the next transfer as soon as the synchronized ack matches req. The
 // transfer runs all the time, so each side regains the other's state within a
-// few tens of cycles after a write or a reset of either domain.
+// few tens of cycles after a write or a reset of either domain. List-empty
+// events ride back on the acknowledge: the clk side collects them between
+// captures and copies them into a flag that changes with ack, and the hclk
+// side reads the flag when the synchronized ack starts the next transfer.
 module mld_cfg_cdc (
   // hclk side
   input  logic            hclk,
@@ -11,13 +14,15 @@
   input  logic            hclk_scan_en,
   input  logic [8*32-1:0] committed_set,
   output logic            transfer_start,
+  output logic            list_empty_seen,
 
   // clk side
   input  logic            clk,
   input  logic            rst_n,
   input  logic            scan_en,
   output logic            set_arrived,
-  output logic [8*32-1:0] set_data
+  output logic [8*32-1:0] set_data,
+  input  logic            list_empty
 );
 
   logic            req_q;
@@ -31,6 +36,8 @@
   logic            arrived_q;
   logic            capture_clk;
   logic [8*32-1:0] set_q;
+  logic            empty_pending_q;
+  logic            empty_snapshot_q;
 
   // Request side
   mld_sync #(.WIDTH(1)) u_sync_ack (
@@ -102,6 +109,23 @@
     set_q <= snapshot_q;
   end
 
+  // List-empty events since the last capture
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      empty_pending_q <= 1'b0;
+      empty_snapshot_q <= 1'b0;
+    end else begin
+      empty_pending_q <= (empty_pending_q || list_empty) && !capture;
+      if (capture) begin
+        empty_snapshot_q <= empty_pending_q || list_empty;
+      end
+    end
+  end
+
+  // The flag holds still from the ack toggle until the next capture, which
+  // comes only after the hclk side has started a transfer
+  assign list_empty_seen = transfer_start && empty_snapshot_q;
+
   assign set_arrived = arrived_q;
   assign set_data = set_q;
 
diff -ru a/rtl/mld_out.sv b/rtl/mld_out.sv
--- a/rtl/mld_out.sv
+++ b/rtl/mld_out.sv
@@ -22,7 +22,10 @@
   // East stream
   output logic                  out_valid,
   output logic [TAG_W-1:0]      out_tag,
-  output logic [95:0]           out_data
+  output logic [95:0]           out_data,
+
+  // Status
+  output logic                  list_empty
 );
 
   // Last path beat, path memory read, row capture, two traceback stages
@@ -38,6 +41,9 @@
   logic [BEAT_W-1:0]            beat_q;
   logic [BEAT_W-1:0]            beat;
   logic [1:0][47:0]             beat_paths;
+  logic                         beat_empty;
+  logic                         earlier_empty_q;
+  logic                         list_empty_q;
   logic                         out_clk;
   logic                         out_valid_q;
   logic [TAG_W-1:0]             out_tag_q;
@@ -96,6 +102,26 @@
     assign beat_paths[i] = {metric, metric == METRIC_EMPTY ? 32'd0 : symbols};
   end
 
+  // Empty list
+  // Paths leave in state order, so path 0 is only the best of state 0 and
+  // every path of the vector is tested, a beat at a time as the beats leave
+  // the delay line. The flag holds whether the earlier beats were all empty.
+  assign beat_empty = last_metrics == {2{METRIC_EMPTY}};
+
+  always_ff @(posedge clk) begin
+    if (last_valid) begin
+      earlier_empty_q <= beat_empty && (last_first || earlier_empty_q);
+    end
+  end
+
+  // The event is registered here, at the east end, because it crosses the die
+  // to the threshold set crossing
+  always_ff @(posedge clk) begin
+    list_empty_q <= last_valid && beat == BEAT_W'(BEATS - 1) && beat_empty && (last_first || earlier_empty_q);
+  end
+
+  assign list_empty = list_empty_q;
+
   // Output registers
   // out_valid takes the next reset state, so it drops in the first cycle of a
   // core reset straight from its register
diff -ru a/rtl/mld_top.sv b/rtl/mld_top.sv
--- a/rtl/mld_top.sv
+++ b/rtl/mld_top.sv
@@ -54,6 +54,8 @@
   logic [ROW_W-1:0]                    read_row;
   logic [8*32-1:0]                     committed_set;
   logic                                transfer_start;
+  logic                                list_empty;
+  logic                                list_empty_seen;
   logic                                set_arrived;
   logic [8*32-1:0]                     set_data;
   logic [8*32-1:0]                     cfg_set;
@@ -431,10 +433,11 @@
     .path_valid  (path_symbols_valid),
     .out_valid   (out_valid),
     .out_tag     (out_tag),
-    .out_data    (out_data)
+    .out_data    (out_data),
+    .list_empty  (list_empty)
   );
 
-  // AHB-Lite registers and the crossing of the threshold set
+  // AHB-Lite registers and the crossing of the threshold set and the list-empty flag
   mld_ahb_regs u_ahb_regs (
     .hclk          (hclk),
     .hresetn       (hresetn),
@@ -450,6 +453,7 @@
     .ahb_hrdata    (ahb_hrdata),
     .ahb_hresp     (ahb_hresp),
     .transfer_start(transfer_start),
+    .list_empty_seen(list_empty_seen),
     .committed_set (committed_set)
   );
 
@@ -463,7 +467,9 @@
     .rst_n         (core_rst_n_q),
     .scan_en       (scan_en),
     .set_arrived   (set_arrived),
-    .set_data      (set_data)
+    .set_data      (set_data),
+    .list_empty    (list_empty),
+    .list_empty_seen(list_empty_seen)
   );
 
 endmodule
diff -ru a/tb/mld_top_tb.sv b/tb/mld_top_tb.sv
--- a/tb/mld_top_tb.sv
+++ b/tb/mld_top_tb.sv
@@ -26,11 +26,18 @@
   localparam int SWEEP_BUS_CYCLES = 8;
   localparam int SCAN_EN_HOLD = 2;
   localparam int SCAN_EN_GLITCH_CYCLE = 100;
+  localparam real HCLK_PERIOD_NS = 2.5;
+  localparam real NEVER_NS = 1.0e12;
+  localparam int ISOLATED_EVENTS = 50;
+  localparam int ISOLATED_MEASURED = 40;
+  localparam int CLEAR_PAIRS = 60;
+  localparam int QUIET_READS = 40;
   localparam logic [31:0] ID_VALUE = 32'h4D4C_4400 + M;
   localparam logic [7:0] ADDR_ID = 8'h00;
   localparam logic [7:0] ADDR_STATUS = 8'h04;
   localparam logic [7:0] ADDR_COMMIT = 8'h08;
   localparam logic [7:0] ADDR_LEVEL = 8'h20;
+  localparam logic [31:0] LIST_EMPTIED = 32'h2;
   localparam logic [2:0] SIZE_WORD = 3'b010;
   localparam logic [511:0] MARKER = {16{32'hDEAD_BEEF}};
 
@@ -208,6 +215,37 @@
   logic [2:0] xfer_size [$];
   logic [31:0] read_results [$];
 
+  // STATUS.list_emptied model
+  // Each list-empty event keeps the time of the clk edge that launched its first beat, the latest time at which
+  // the crossing may still set the bit from it, and the time by which it must have (0 once it need not).
+  real empty_at [$];
+  real empty_latest [$];
+  real empty_due [$];
+  bit empty_dropped [$];
+  bit empty_in_bus_reset [$];
+  bit empty_open;
+  real empty_bound_ns;
+  real empty_reach_ns;
+  real list_clear_ns;
+  real write_clear_ns;
+  real bus_reset_ns;
+  real bus_release_ns;
+  real core_fall_ns;
+  bit list_known;
+  bit bus_low_edge;
+  bit core_low_edge;
+  real first_beat_ns;
+  real status_last_ns;
+  bit status_last_zero;
+  int list_reads;
+  int list_ones;
+  int latency_count;
+  real latency_max_ns;
+  real latency_min_ns;
+  bit watch_status;
+  bit watch_clear;
+  bit watch_clear_due;
+
   // Failure reporting
 
   function automatic void fail(string message);
@@ -222,6 +260,12 @@
     if (checked == 0) begin
       fail("no output vector was checked");
     end
+    if (latency_count > 0) begin
+      $display("list-empty latency: %0d events measured, %0.3f to %0.3f ns (%0.1f to %0.1f hclk cycles), bound %0.3f ns",
+               latency_count, latency_min_ns, latency_max_ns, latency_min_ns / HCLK_PERIOD_NS,
+               latency_max_ns / HCLK_PERIOD_NS, empty_bound_ns);
+      $display("FIGURE list_emptied_latency_ns %0.3f", latency_max_ns);
+    end
     $display("SUMMARY test=%s case=%s vectors_checked=%0d commits=%0d core_resets=%0d latency_free=%0d (%0d vectors) latency_any=%0d errors=%0d",
              test, case_name, checked, commit_set.size(), epoch - 1, free_latency_max, free_count, latency_max, errors);
     if (errors == 0) begin
@@ -516,6 +560,7 @@
       out_beat = 0;
       out_index = 0;
       hold_armed = 0;
+      empty_open = 0;
       return;
     end
     if (!reset_acted) return;
@@ -528,10 +573,22 @@
       if (out_beat == 0) begin
         out_vector_tag = out_tag;
         out_first = cycle;
+        first_beat_ns = $realtime - period_ns;
       end else if (out_tag !== out_vector_tag) begin
         fail($sformatf("out_tag changed from %02h to %02h inside a vector", out_vector_tag, out_tag));
       end
       out_record[96*out_beat +: 96] = out_data;
+
+      // A list-empty event stands from the first beat until a later beat of the vector carries a path
+      if (out_data[95:80] === 16'hFFFF && out_data[47:32] === 16'hFFFF) begin
+        if (out_beat == 0) begin
+          empty_event(first_beat_ns, bus_low_edge, core_low_edge);
+          empty_open = 1;
+        end
+      end else if (empty_open) begin
+        empty_withdraw();
+      end
+      if (out_beat == BEATS - 1) empty_open = 0;
       out_beat++;
       if (out_beat == BEATS) begin
         check_vector();
@@ -626,8 +683,163 @@
     track_reset();
     monitor_edge();
     stream_edge();
+    bus_low_edge = hresetn !== 1'b1;
+    core_low_edge = rst_n !== 1'b1;
   end
 
+  // STATUS.list_emptied model
+
+  function automatic void empty_event(real at, bit bus_low, bit core_low);
+    real latest;
+    real due;
+    latest = at + empty_bound_ns;
+    due = latest;
+
+    // Held through a bus reset, then carried once it ends
+    if (bus_low || bus_reset_ns > at) begin
+      latest = bus_in_reset ? NEVER_NS : bus_release_ns + empty_bound_ns;
+      due = bus_low ? latest : 0.0;
+    end
+    if (write_clear_ns > at) due = 0.0;
+
+    // Dropped by a core reset, unless already across
+    if (core_low || core_fall_ns > at) begin
+      due = 0.0;
+      if (core_fall_ns + empty_reach_ns < latest) latest = core_fall_ns + empty_reach_ns;
+    end
+
+    empty_at.push_back(at);
+    empty_latest.push_back(latest);
+    empty_due.push_back(due);
+    empty_dropped.push_back(core_low || core_fall_ns > at);
+    empty_in_bus_reset.push_back(bus_low);
+  endfunction
+
+  function automatic void empty_withdraw();
+    void'(empty_at.pop_back());
+    void'(empty_latest.pop_back());
+    void'(empty_due.pop_back());
+    void'(empty_dropped.pop_back());
+    void'(empty_in_bus_reset.pop_back());
+    empty_open = 0;
+  endfunction
+
+  function automatic void empty_prune(real at);
+    for (int i = empty_at.size() - 1; i >= 0; i--) begin
+      if (empty_latest[i] < at && !(empty_open && i == empty_at.size() - 1)) begin
+        empty_at.delete(i);
+        empty_latest.delete(i);
+        empty_due.delete(i);
+        empty_dropped.delete(i);
+        empty_in_bus_reset.delete(i);
+      end
+    end
+  endfunction
+
+  // Write of 1 to the bit, at the edge that ends the data phase
+  function automatic void list_clear(real at);
+    list_known = 0;
+    list_clear_ns = at;
+    write_clear_ns = at;
+    foreach (empty_at[i]) begin
+      if (empty_at[i] < at) empty_due[i] = 0.0;
+    end
+    empty_prune(at);
+  endfunction
+
+  // First hclk edge of a bus reset
+  function automatic void list_bus_reset(real at);
+    list_known = 0;
+    list_clear_ns = at;
+    bus_reset_ns = at;
+    empty_prune(at);
+    foreach (empty_at[i]) begin
+      if (!empty_in_bus_reset[i]) empty_due[i] = 0.0;
+      if (!empty_dropped[i]) empty_latest[i] = NEVER_NS;
+      if (empty_due[i] != 0.0) empty_due[i] = NEVER_NS;
+    end
+  endfunction
+
+  // First hclk edge after a bus reset
+  function automatic void list_bus_release(real at);
+    bus_release_ns = at;
+    foreach (empty_at[i]) begin
+      if (empty_latest[i] == NEVER_NS) empty_latest[i] = at + empty_bound_ns;
+      if (empty_due[i] == NEVER_NS) empty_due[i] = at + empty_bound_ns;
+    end
+  endfunction
+
+  // rst_n driven low
+  function automatic void list_core_reset(real at);
+    core_fall_ns = at;
+    foreach (empty_at[i]) begin
+      empty_due[i] = 0.0;
+      empty_dropped[i] = 1;
+      if (empty_latest[i] > at + empty_reach_ns) empty_latest[i] = at + empty_reach_ns;
+    end
+  endfunction
+
+  // A STATUS read returns the bit as it stood after the edge that began its data phase
+  function automatic void check_list_emptied(logic value);
+    real data_start;
+    real late_at;
+    real late_due;
+    real first;
+    bit must;
+    bit may;
+    bit clean;
+    data_start = $realtime - HCLK_PERIOD_NS;
+    must = list_known;
+    may = list_known;
+    late_at = 0.0;
+    late_due = 0.0;
+    first = NEVER_NS;
+    clean = 1;
+    foreach (empty_at[i]) begin
+      if (empty_due[i] != 0.0 && empty_due[i] <= data_start && !must) begin
+        must = 1;
+        late_at = empty_at[i];
+        late_due = empty_due[i];
+      end
+      if (empty_at[i] < data_start && empty_latest[i] >= list_clear_ns) begin
+        may = 1;
+      end
+
+      // Events that can set the bit at this very edge
+      if (empty_at[i] < data_start && empty_latest[i] >= data_start) begin
+        if (empty_dropped[i] || empty_in_bus_reset[i] || empty_at[i] < list_clear_ns) begin
+          clean = 0;
+        end else if (empty_at[i] < first) begin
+          first = empty_at[i];
+        end
+      end
+    end
+
+    list_reads++;
+    if (value === 1'b1) list_ones++;
+    if (value === 1'b1 && !may) begin
+      fail($sformatf("STATUS.list_emptied reads 1 with no list-empty event since %0.3f ns that can reach it",
+                     list_clear_ns));
+    end
+    if (value === 1'b0 && must) begin
+      fail($sformatf("STATUS.list_emptied reads 0 at %0.3f ns, though the list-empty event at %0.3f ns is due by %0.3f ns",
+                     data_start, late_at, late_due));
+    end
+
+    // Latency, where the previous read was in the cycle before and only one kind of event can explain the change
+    if (value === 1'b1 && !list_known && status_last_zero && clean && first < NEVER_NS &&
+        data_start - status_last_ns < HCLK_PERIOD_NS + 0.01) begin
+      if (latency_count == 0 || data_start - first > latency_max_ns) latency_max_ns = data_start - first;
+      if (latency_count == 0 || data_start - first < latency_min_ns) latency_min_ns = data_start - first;
+      latency_count++;
+    end
+
+    if (value === 1'b1) list_known = 1;
+    status_last_ns = data_start;
+    status_last_zero = value === 1'b0;
+    if (watch_clear && value === 1'b1) watch_clear_due = 1;
+  endfunction
+
   // hclk domain: register model, read checks and bus port checks
 
   function automatic bit is_level(logic [7:0] address);
@@ -658,6 +870,7 @@
     if (phase_write) begin
       if (phase_size != SIZE_WORD) return;
       if (phase_addr == ADDR_COMMIT && ahb_hwdata[0]) commit_now();
+      if (phase_addr == ADDR_STATUS && ahb_hwdata[1]) list_clear($realtime);
       if (is_level(phase_addr)) begin
         shadow_level[(phase_addr - ADDR_LEVEL) / 4] = ahb_hwdata;
       end
@@ -665,10 +878,13 @@
     end
     read_results.push_back(ahb_hrdata);
     if (phase_addr == ADDR_STATUS) begin
-      if (ahb_hrdata[31:1] !== '0 || $isunknown(ahb_hrdata[0])) begin
+      if (ahb_hrdata[31:2] !== '0 || $isunknown(ahb_hrdata[1:0])) begin
         fail($sformatf("STATUS read %08h", ahb_hrdata));
-      end else if (!bus_committed && ahb_hrdata[0]) begin
-        fail("STATUS.commit_pending reads 1 with no COMMIT since the bus reset");
+      end else begin
+        if (!bus_committed && ahb_hrdata[0]) begin
+          fail("STATUS.commit_pending reads 1 with no COMMIT since the bus reset");
+        end
+        check_list_emptied(ahb_hrdata[1]);
       end
       if (ahb_hrdata[0] === 1'b0) begin
         zero_cycle.push_back(cycle);
@@ -698,6 +914,7 @@
     // Slave model for the cycle that this edge ends
     if (hresetn !== 1'b1) begin
       if (!bus_in_reset) begin
+        list_bus_reset($realtime);
         for (int l = 0; l < DIMS; l++) shadow_level[l] = '1;
         commit_set.push_back(default_set);
         commit_cycle.push_back(cycle);
@@ -708,6 +925,7 @@
       bus_completed = bus_driven;
     end else begin
       if (bus_in_reset) begin
+        list_bus_release($realtime);
         zero_cycle.push_back(cycle);
         zero_commit.push_back(commit_set.size() - 1);
         zero_guard.push_back(SET_SETTLE);
@@ -747,6 +965,10 @@
       if (hresetn !== 1'b1 || ahb_hreadyout === 1'b1) begin
         ahb_hwdata <= (phase_valid && phase_write) ? phase_data : draw();
         driven_select = 0;
+        if (watch_status && xfer_write.size() == 0) begin
+          bus_queue(watch_clear_due, ADDR_STATUS, LIST_EMPTIED);
+          watch_clear_due = 0;
+        end
         if (xfer_write.size() > 0) begin
           ahb_hsel <= 1'b1;
           ahb_htrans <= 2'b10;
@@ -844,6 +1066,19 @@
     fatal("STATUS.commit_pending did not clear within 400 reads");
   endtask
 
+  // STATUS read in every hclk cycle, with a clear after each read of list_emptied as 1 if asked
+  task automatic watch(bit clear);
+    watch_clear = clear;
+    watch_status = 1;
+  endtask
+
+  task automatic unwatch();
+    watch_status = 0;
+    watch_clear = 0;
+    bus_run();
+    watch_clear_due = 0;
+  endtask
+
   task automatic read_all_registers();
     bus_queue(0, ADDR_ID, '0);
     bus_queue(0, ADDR_STATUS, '0);
@@ -884,6 +1119,7 @@
   task automatic core_reset_begin();
     rst_n = 1'b0;
     core_reset_at = $realtime;
+    list_core_reset($realtime);
     src_abort = 1;
     do @(negedge clk); while (low_run < 3);
     restart_sources();
@@ -1354,6 +1590,240 @@
     drain();
   endtask
 
+  // STATUS.list_emptied
+
+  // Every vector offered so far out, and then long enough for its event to cross
+  task automatic wait_list_quiet();
+    wait_z(z_limit);
+    wait_outputs(z_done);
+    wait_clk(int'(empty_bound_ns / period_ns) + 4);
+  endtask
+
+  task automatic queue_status_reads(int count);
+    read_results.delete();
+    repeat (count) bus_queue(0, ADDR_STATUS, '0);
+  endtask
+
+  function automatic int count_ones();
+    int ones;
+    ones = 0;
+    foreach (read_results[i]) ones += int'(read_results[i][1]);
+    return ones;
+  endfunction
+
+  function automatic int first_one();
+    foreach (read_results[i]) if (read_results[i][1]) return i;
+    return -1;
+  endfunction
+
+  // Lists that keep a path, isolated and continuous events, the clear and a set at its edge, then each reset
+  // alone and both together, with a read in the first hclk cycle after each
+  task automatic test_list_emptied();
+    int reads;
+    int ones;
+    int after_clear [$];
+    load_case("thresholds");
+    if (set_count != 5) fatal($sformatf("the thresholds case has %0d sets, the test uses 5", set_count));
+    for (int n = 0; n < vector_count; n++) begin
+      int kept;
+      kept = 0;
+      for (int p = 0; p < M; p++) kept += int'(expected_record(1, n)[PATH_W*p + 32 +: 16] != 16'hFFFF);
+      if (kept == 0) fatal($sformatf("set 1 of the thresholds case empties the list of vector %0d", n));
+    end
+    start_up();
+
+    // Set 1 prunes paths but never a whole list
+    configure(1);
+    gaps(0, 1, 0, 1);
+    reads = list_reads;
+    ones = list_ones;
+    watch(0);
+    traffic(80);
+    drain();
+    unwatch();
+    if (list_ones != ones || list_reads - reads < 80) begin
+      fail($sformatf("STATUS.list_emptied read 1 %0d times in %0d reads while no list emptied", list_ones - ones,
+                     list_reads - reads));
+    end
+
+    // Set 4 empties every list: one vector at a time, each event cleared once it shows
+    configure(4);
+    r_limit = vector_count;
+    watch(1);
+    for (int n = 0; n < ISOLATED_EVENTS; n++) begin
+      z_limit = z_done + 1;
+      wait_z(z_limit);
+      wait_clk(28 + draw() % 12);
+    end
+    wait_list_quiet();
+    unwatch();
+    if (latency_count < ISOLATED_MEASURED) begin
+      fail($sformatf("only %0d of %0d isolated list-empty events gave a latency", latency_count, ISOLATED_EVENTS));
+    end
+
+    // Held while nothing runs: reads, and writes that do not clear it, leave it set
+    watch(0);
+    z_limit = z_done + 1;
+    wait_list_quiet();
+    unwatch();
+    read_results.delete();
+    bus_queue(1, ADDR_STATUS, 32'h0000_0001);
+    bus_queue(0, ADDR_STATUS, '0);
+    bus_queue(1, ADDR_STATUS, ~LIST_EMPTIED);
+    bus_queue(0, ADDR_STATUS, '0);
+    bus_queue(1, ADDR_STATUS, LIST_EMPTIED, 3'b000);
+    bus_queue(1, ADDR_STATUS, LIST_EMPTIED, 3'b001);
+    bus_queue(0, ADDR_STATUS, '0, 3'b000);
+    for (int address = 0; address < 256; address += 4) begin
+      if (8'(address) != ADDR_STATUS) bus_queue(1, 8'(address), LIST_EMPTIED);
+    end
+    bus_queue(0, ADDR_STATUS, '0);
+    bus_run();
+    foreach (read_results[i]) begin
+      if (read_results[i] !== LIST_EMPTIED) begin
+        fail($sformatf("STATUS read %08h after a write that does not clear list_emptied, expected %08h",
+                       read_results[i], LIST_EMPTIED));
+      end
+    end
+
+    // Cleared by a word write of 1, as the next transfer sees
+    read_results.delete();
+    bus_queue(1, ADDR_STATUS, LIST_EMPTIED);
+    repeat (QUIET_READS) bus_queue(0, ADDR_STATUS, '0);
+    bus_run();
+    if (read_results[0] !== 32'h0) begin
+      fail($sformatf("STATUS read %08h right after the clear, expected 00000000", read_results[0]));
+    end
+    if (count_ones() != 0) fail("STATUS.list_emptied came back with no list emptied");
+
+    // A set at the edge of a clear wins: every list empties, and each clear is read back in the next transfer.
+    // One to three reads follow each clear, so that the clears fall at every phase of the crossing's round trip.
+    z_limit = z_done + 150;
+    wait_outputs(out_index + 8);
+    read_results.delete();
+    after_clear.delete();
+    reads = 0;
+    repeat (CLEAR_PAIRS) begin
+      int extra;
+      bus_queue(1, ADDR_STATUS, LIST_EMPTIED);
+      after_clear.push_back(reads);
+      extra = 1 + draw() % 3;
+      repeat (extra) bus_queue(0, ADDR_STATUS, '0);
+      reads += extra;
+    end
+    bus_run();
+    ones = 0;
+    foreach (after_clear[i]) ones += int'(read_results[after_clear[i]][1]);
+    $display("list_emptied read 1 right after %0d of %0d clears while every list emptied", ones, CLEAR_PAIRS);
+    if (ones == 0) fail("no clear met a set at its edge, or the clear won");
+    if (ones == CLEAR_PAIRS) fail("no clear took effect while lists emptied");
+
+    // Nothing left once the lists stop emptying
+    z_limit = z_done;
+    wait_list_quiet();
+    bus_write(ADDR_STATUS, LIST_EMPTIED);
+    ones = list_ones;
+    watch(0);
+    wait_clk(120);
+    unwatch();
+    if (list_ones != ones) fail("STATUS.list_emptied was set again after the lists stopped emptying");
+
+    // Core reset alone with the bit set: it stays, through the first hclk cycle after the reset and on
+    z_limit = z_done + 1;
+    wait_list_quiet();
+    r_limit = 0;
+    z_limit = 0;
+    watch(0);
+    core_reset_pulse();
+    wait_clk(40);
+    unwatch();
+    if (!list_known) fail("STATUS.list_emptied was lost in a core reset");
+
+    // Core reset alone in mid-traffic: events not yet across are dropped
+    bus_write(ADDR_STATUS, LIST_EMPTIED);
+    traffic(40);
+    wait_outputs(20);
+    watch(1);
+    wait_outputs(24);
+    r_limit = 0;
+    z_limit = 0;
+    core_reset_begin();
+    while ($realtime < core_fall_ns + empty_reach_ns) @(negedge clk);
+    unwatch();
+    bus_write(ADDR_STATUS, LIST_EMPTIED);
+    ones = list_ones;
+    watch(0);
+    core_reset_end();
+    wait_clk(120);
+    unwatch();
+    if (list_ones != ones) fail("a list-empty event from before a core reset set STATUS.list_emptied after it");
+
+    // The crossing carries events again after the core reset
+    traffic(12);
+    watch(0);
+    drain();
+    wait_clk(30);
+    unwatch();
+    if (!list_known) fail("lists that emptied after a core reset did not set STATUS.list_emptied");
+
+    // Bus reset alone with the bit set and no event near: 0 from the first cycle after
+    wait_list_quiet();
+    queue_status_reads(QUIET_READS);
+    bus_reset_pulse();
+    if (count_ones() != 0) fail("STATUS.list_emptied read 1 after a bus reset with no list-empty event near it");
+
+    // Bus reset alone in mid-traffic: events during it set the bit again after it
+    configure(4);
+    traffic(z_done + 60);
+    wait_outputs(out_index + 8);
+    queue_status_reads(QUIET_READS);
+    bus_reset_pulse();
+    $display("after a bus reset in mid-traffic, list_emptied first read 1 in read %0d after it", first_one());
+    if (count_ones() == 0) fail("lists that emptied during a bus reset did not set STATUS.list_emptied after it");
+    z_limit = z_done;
+    wait_list_quiet();
+    bus_write(ADDR_STATUS, LIST_EMPTIED);
+
+    // Both resets together in mid-traffic: cleared, and nothing carried
+    configure(4);
+    traffic(z_done + 60);
+    wait_outputs(out_index + 8);
+    r_limit = 0;
+    z_limit = 0;
+    queue_status_reads(QUIET_READS);
+    bus_reset_left = BUS_RESET_CYCLES;
+    @(negedge hresetn);
+    fork
+      core_reset_pulse();
+      bus_run();
+    join
+    ones = list_ones;
+    watch(0);
+    wait_clk(120);
+    unwatch();
+    if (list_ones != ones) fail("STATUS.list_emptied was set after both resets");
+
+    // Both resets, the bus reset inside a core reset: 0 from the first cycle after each
+    configure(4);
+    traffic(40);
+    wait_outputs(20);
+    r_limit = 0;
+    z_limit = 0;
+    core_reset_begin();
+    while ($realtime < core_fall_ns + empty_reach_ns) @(negedge clk);
+    queue_status_reads(QUIET_READS);
+    bus_reset_pulse();
+    if (count_ones() != 0) fail("STATUS.list_emptied read 1 after a bus reset inside a core reset");
+    ones = list_ones;
+    watch(0);
+    core_reset_end();
+    wait_clk(120);
+    unwatch();
+    if (list_ones != ones) fail("STATUS.list_emptied was set after both resets");
+    traffic(8);
+    drain();
+  endtask
+
   // Run
 
   initial begin
@@ -1416,6 +1886,26 @@
     bus_driven = 0;
     bus_completed = 0;
     bus_reset_left = 6;
+    empty_open = 0;
+    list_clear_ns = 0.0;
+    write_clear_ns = -1.0;
+    bus_reset_ns = -1.0;
+    bus_release_ns = -1.0;
+    core_fall_ns = -1.0;
+    list_known = 0;
+    bus_low_edge = 1;
+    core_low_edge = 1;
+    first_beat_ns = 0.0;
+    status_last_ns = -1.0;
+    status_last_zero = 0;
+    list_reads = 0;
+    list_ones = 0;
+    latency_count = 0;
+    latency_max_ns = 0.0;
+    latency_min_ns = 0.0;
+    watch_status = 0;
+    watch_clear = 0;
+    watch_clear_due = 0;
     default_set = -1;
     vector_count = 0;
     set_count = 0;
@@ -1426,6 +1916,10 @@
     if (!$value$plusargs("seed=%d", seed)) seed = 1;
     if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.909;
     if (!$value$plusargs("cases=%s", case_root)) case_root = "tests/cases/top";
+    // The specification's bound from a list-empty event (its first beat's edge) to STATUS, and the latest that an
+    // event from before a core reset can still arrive after rst_n falls (five clk edges to the last capture, 4 hclk)
+    empty_bound_ns = 8.0 * HCLK_PERIOD_NS + 5.0 * period_ns;
+    empty_reach_ns = 4.0 * HCLK_PERIOD_NS + 5.0 * period_ns;
     scan_en_glitch = $test$plusargs("scan_en_glitch");
 
     // Seeds and the hclk phase follow the run's name
@@ -1480,6 +1974,7 @@
       "both_resets": test_both_resets();
       "single": test_single();
       "powerup": test_powerup();
+      "list_emptied": test_list_emptied();
       default: fatal($sformatf("unknown test %s", test));
     endcase
     finish_run();
