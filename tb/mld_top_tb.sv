// Self-checking top-level testbench of mld_top, driven by the model's case files
`timescale 1ns / 1ps

module mld_top_tb;

  import mld_pkg::*;

  localparam int MAX_VECTORS = 2048;
  localparam int MAX_SETS = 8;
  localparam int RECORD_W = BEATS * 96;
  localparam int PATH_W = 48;
  localparam int ROW_BEAT_W = 144;
  localparam int Z_W = 112;
  localparam int CHUNK = 128;
  localparam int Z_DEPTH = 256;
  // the specification's latency without contention, z acceptance to the first beat
  localparam int LATENCY_MAX = 91;
  localparam real RATE_MIN = 180.0;
  // A STATUS read is stamped with the clk cycle count at its hclk edge, which can lag by one
  localparam int SET_SETTLE = 161;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int BUS_RESET_CYCLES = 4;
  localparam int POWERUP_BUS_CYCLES = 80;
  localparam int STALL_WAIT = 3000;
  localparam int SWEEP_CYCLES = 24;
  localparam int SWEEP_BUS_CYCLES = 8;
  localparam int SCAN_EN_HOLD = 2;
  localparam int SCAN_EN_GLITCH_CYCLE = 100;
  localparam real HCLK_PERIOD_NS = 2.5;
  localparam real NEVER_NS = 1.0e12;
  localparam real BUS_DROP_NS = 5.0;
  localparam int ISOLATED_EVENTS = 50;
  localparam int ISOLATED_MEASURED = 40;
  localparam int CLEAR_PAIRS = 60;
  localparam int QUIET_READS = 40;
  localparam int WINDOW_READS = 7;
  localparam int WINDOW_OFFSET = -22;
  localparam int START_STATES = 24;
  localparam int RESET_SWEEP_CYCLES = 32;
  localparam int RESET_SWEEP_PASSES = 3;
  localparam int POWERUP_EVENTS = 8;
  localparam int CAPTURE_WAIT = 11;
  localparam int RACE_RESETS = 3;
  localparam real RACE_DELTA_LOW_NS = 0.0025;
  localparam real RACE_DELTA_HIGH_NS = 0.0085;
  localparam real RACE_LATE_DELTA_HIGH_NS = 0.0045;
  localparam int CUT_SHORT_CASES = 4;
  localparam int CUT_SHORT_ATTEMPTS = 32;
  localparam real CUT_SHORT_DELTA_LOW_NS = 0.05;
  localparam real CUT_SHORT_DELTA_HIGH_NS = 0.78;
  localparam logic [31:0] ID_VALUE = 32'h4D4C_4400 + M;
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_STATUS = 8'h04;
  localparam logic [7:0] ADDR_COMMIT = 8'h08;
  localparam logic [7:0] ADDR_LEVEL = 8'h20;
  localparam logic [31:0] LIST_EMPTIED = 32'h2;
  localparam logic [2:0] SIZE_WORD = 3'b010;
  localparam logic [511:0] MARKER = {16{32'hDEAD_BEEF}};

  // Design ports
  logic clk;
  logic rst_n;
  logic hclk;
  logic hresetn;
  logic r_valid;
  wire r_ready;
  logic [ROW_BEAT_W-1:0] r_data;
  logic z_valid;
  wire z_ready;
  logic [Z_W-1:0] z_data;
  wire out_valid;
  wire [7:0] out_tag;
  wire [95:0] out_data;
  logic ahb_hsel;
  logic [7:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [31:0] ahb_hwdata;
  wire ahb_hready;
  wire ahb_hreadyout;
  wire [31:0] ahb_hrdata;
  wire ahb_hresp;
  logic scan_en;
  logic [35:0] scan_in;
  wire [35:0] scan_out;

  mld_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .hclk         (hclk),
    .hresetn      (hresetn),
    .r_valid      (r_valid),
    .r_ready      (r_ready),
    .r_data       (r_data),
    .z_valid      (z_valid),
    .z_ready      (z_ready),
    .z_data       (z_data),
    .out_valid    (out_valid),
    .out_tag      (out_tag),
    .out_data     (out_data),
    .ahb_hsel     (ahb_hsel),
    .ahb_haddr    (ahb_haddr),
    .ahb_htrans   (ahb_htrans),
    .ahb_hwrite   (ahb_hwrite),
    .ahb_hsize    (ahb_hsize),
    .ahb_hwdata   (ahb_hwdata),
    .ahb_hready   (ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata   (ahb_hrdata),
    .ahb_hresp    (ahb_hresp),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // The only slave on the bus
  assign ahb_hready = ahb_hreadyout;

  // Run settings
  string test;
  string case_root;
  string case_name;
  int seed;
  int start_state;
  real period_ns;
  real clk_high_ns;
  real clk_start_ns;
  real hclk_phase_ns;

  // Case data: element 0 of each memory holds the record count
  logic [431:0] rows [0:MAX_VECTORS];
  logic [Z_W-1:0] zs [0:MAX_VECTORS];
  logic [255:0] sets [0:MAX_SETS];
  logic [RECORD_W-1:0] expected [0:MAX_SETS*(MAX_VECTORS+1)-1];
  int vector_count;
  int set_count;
  int default_set;
  int programmed [$];

  // Failures
  int errors;
  int diagnosed;

  // Random numbers (own generators, so every simulator draws the same sequence)
  int unsigned main_random;
  int unsigned r_random;
  int unsigned z_random;

  // clk domain state
  int cycle;
  int low_run;
  int high_run;
  int last_low_run;
  // set while a late reset synchronizer will not take the next low sample of rst_n
  bit rst_n_fall_late;
  bit quiet_now;
  bit quiet_prev;
  bit reset_acted;
  bit quiet_seen;
  int epoch;
  int epoch_release;
  int epoch_commit;

  // scan_en hold
  int scan_en_clk_edges;
  int scan_en_hclk_edges;
  logic scan_en_value;
  bit scan_en_moved;
  bit scan_en_glitch;

  // Stream sources
  bit src_run;
  bit src_abort;
  int r_limit;
  int z_limit;
  int r_gap_pct;
  int r_gap_max;
  int z_gap_pct;
  int z_gap_max;
  int r_row;
  int r_beat;
  int rows_done;
  int z_next;
  int z_done;
  int r_gap;
  int z_gap;
  int r_stall_run;
  int z_stall_run;
  int r_cycle [0:MAX_VECTORS-1];
  int z_cycle [0:MAX_VECTORS-1];

  // Output monitor
  int out_beat;
  int out_index;
  int out_first;
  logic [7:0] out_vector_tag;
  logic [RECORD_W-1:0] out_record;
  bit hold_armed;
  logic [95:0] hold_data;
  logic [7:0] hold_tag;
  int vector_first [0:MAX_VECTORS-1];
  int checked;
  int free_count;
  int free_latency_max;
  int latency_max;
  int used_commit;

  // Committed sets in commit order (index into sets, -1 when not in the case), and STATUS reads of zero
  int commit_set [$];
  int commit_cycle [$];
  int zero_cycle [$];
  int zero_commit [$];
  int zero_guard [$];
  int status_guard;

  // Bus model
  logic [31:0] shadow_level [0:DIMS-1];
  bit bus_in_reset;
  int bus_edges;
  bit bus_committed;
  bit phase_valid;
  bit phase_write;
  logic [7:0] phase_addr;
  logic [2:0] phase_size;
  logic [31:0] phase_data;
  logic [31:0] driven_data;
  bit driven_select;
  int bus_driven;
  int bus_completed;
  int bus_reset_left;
  bit xfer_write [$];
  logic [7:0] xfer_addr [$];
  logic [31:0] xfer_data [$];
  logic [2:0] xfer_size [$];
  logic [31:0] read_results [$];

  // STATUS.list_emptied model
  // Each list-empty event keeps the time of the clk edge that launched its first beat, the latest time at which
  // the crossing may still set the bit from it, and the time by which it must have (0 once it need not).
  real empty_at [$];
  real empty_latest [$];
  real empty_due [$];
  bit empty_dropped [$];
  bit empty_in_bus_reset [$];
  bit empty_open;
  bit window_open;
  real window_at;
  int window_events;
  real empty_bound_ns;
  real empty_reach_ns;
  real list_clear_ns;
  real write_clear_ns;
  real bus_reset_ns;
  real bus_release_ns;
  real core_fall_ns;
  bit list_known;
  bit bus_low_edge;
  bit core_low_edge;
  real first_beat_ns;
  real status_last_ns;
  bit status_last_zero;
  int list_reads;
  int list_ones;
  int latency_count;
  real latency_max_ns;
  real latency_min_ns;
  bit watch_status;
  bit watch_clear;
  bit watch_clear_due;

  // Failure reporting

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) begin
      $display("[%0.3f ns, clk cycle %0d] ERROR %s", $realtime, cycle, message);
    end
  endfunction

  task automatic finish_run();
    if (scan_en_moved) check_scan_en_hold("the end of the run");
    if (checked == 0) begin
      fail("no output vector was checked");
    end
    if (latency_count > 0) begin
      $display("list-empty latency: %0d events measured, %0.3f to %0.3f ns (%0.1f to %0.1f hclk cycles), bound %0.3f ns",
               latency_count, latency_min_ns, latency_max_ns, latency_min_ns / HCLK_PERIOD_NS,
               latency_max_ns / HCLK_PERIOD_NS, empty_bound_ns);
      $display("FIGURE list_emptied_latency_ns %0.3f", latency_max_ns);
    end
`ifdef MLD_TOP_PROBES
    probe_report();
`endif
    $display("SUMMARY test=%s case=%s vectors_checked=%0d commits=%0d core_resets=%0d latency_free=%0d (%0d vectors) latency_any=%0d errors=%0d",
             test, case_name, checked, commit_set.size(), epoch - 1, free_latency_max, free_count, latency_max, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
      $error("mld_top_tb: %0d errors", errors);
    end
    $finish;
  endtask

  task automatic fatal(string message);
    fail(message);
    finish_run();
  endtask

  function automatic int unsigned next_random(int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic int unsigned draw();
    main_random = next_random(main_random);
    return main_random;
  endfunction

  function automatic logic [159:0] noise();
    return {draw(), draw(), draw(), draw(), draw()};
  endfunction

  // Case files
  // Every memory is filled with a marker first, so that a missing, empty, short or long file shows up after
  // $readmemh, which only warns about a missing file.

  task automatic check_case_file(string path, bit no_count, int count, bit short, bit long, int want);
    if (no_count) fatal($sformatf("case file %s is missing or empty", path));
    if (count < 1) fatal($sformatf("case file %s holds no records", path));
    if (count > MAX_VECTORS) fatal($sformatf("case file %s holds %0d records, the bench takes %0d", path, count, MAX_VECTORS));
    if (short) fatal($sformatf("case file %s holds fewer records than its count of %0d", path, count));
    if (long) fatal($sformatf("case file %s holds more records than its count of %0d", path, count));
    if (want >= 0 && count != want) fatal($sformatf("case file %s holds %0d records, expected %0d", path, count, want));
  endtask

  task automatic load_case(string name);
    string folder;
    string path;
    int count;
    int base;
    case_name = name;
    folder = {case_root, "/", name, "/"};

    path = {folder, "r.hex"};
    foreach (rows[i]) rows[i] = 432'(MARKER);
    $readmemh(path, rows);
    count = int'(rows[0]);
    check_case_file(path, rows[0] === 432'(MARKER), count, count <= MAX_VECTORS && rows[count] === 432'(MARKER),
                    count < MAX_VECTORS && rows[count + 1] !== 432'(MARKER), -1);
    vector_count = count;

    path = {folder, "z.hex"};
    foreach (zs[i]) zs[i] = Z_W'(MARKER);
    $readmemh(path, zs);
    count = int'(zs[0]);
    check_case_file(path, zs[0] === Z_W'(MARKER), count, count <= MAX_VECTORS && zs[count] === Z_W'(MARKER),
                    count < MAX_VECTORS && zs[count + 1] !== Z_W'(MARKER), vector_count);

    path = {folder, "sets.hex"};
    foreach (sets[i]) sets[i] = 256'(MARKER);
    $readmemh(path, sets);
    count = int'(sets[0]);
    check_case_file(path, sets[0] === 256'(MARKER), count, count <= MAX_SETS && sets[count] === 256'(MARKER),
                    count < MAX_SETS && sets[count + 1] !== 256'(MARKER), -1);
    if (count > MAX_SETS) fatal($sformatf("case %s has %0d sets, the bench takes %0d", name, count, MAX_SETS));
    set_count = count;

    foreach (expected[i]) expected[i] = RECORD_W'(MARKER);
    for (int s = 0; s < set_count; s++) begin
      path = $sformatf("%sexp_%0d.hex", folder, s);
      base = s * (MAX_VECTORS + 1);
      $readmemh(path, expected, base, base + MAX_VECTORS);
      count = int'(expected[base]);
      check_case_file(path, expected[base] === RECORD_W'(MARKER), count,
                      count <= MAX_VECTORS && expected[base + count] === RECORD_W'(MARKER),
                      count < MAX_VECTORS && expected[base + count + 1] !== RECORD_W'(MARKER), vector_count);
    end

    // Default and programmed sets, leaving out a set that keeps no path, since it leaves nothing to check
    default_set = -1;
    programmed.delete();
    for (int s = 0; s < set_count; s++) begin
      if (sets[s + 1] == '1) begin
        if (default_set < 0) default_set = s;
      end else if (kept_paths(s) > 0) begin
        programmed.push_back(s);
      end
    end
    if (programmed.size() == 0) begin
      programmed.push_back(0);
    end
    programmed.rsort(item) with (kept_paths(item));
    $display("case %s: %0d vectors, %0d sets, default set %0d, programmed sets by kept paths %p", name, vector_count,
             set_count, default_set, programmed);
  endtask

  // Paths that a set keeps over the first vectors, to prefer sets that leave something to check
  function automatic int kept_paths(int set_index);
    int count;
    logic [RECORD_W-1:0] record;
    count = 0;
    for (int n = 0; n < vector_count && n < 64; n++) begin
      record = expected[set_index * (MAX_VECTORS + 1) + 1 + n];
      for (int p = 0; p < M; p++) begin
        if (record[PATH_W*p + 32 +: 16] != 16'hFFFF) count++;
      end
    end
    return count;
  endfunction

  function automatic logic [RECORD_W-1:0] expected_record(int set_index, int vector);
    return expected[set_index * (MAX_VECTORS + 1) + 1 + vector];
  endfunction

  function automatic logic [31:0] set_level(int set_index, int level);
    return sets[set_index + 1][32*level +: 32];
  endfunction

  function automatic int find_set(logic [31:0] levels [0:DIMS-1]);
    for (int s = 0; s < set_count; s++) begin
      bit same;
      same = 1;
      for (int l = 0; l < DIMS; l++) begin
        if (set_level(s, l) !== levels[l]) same = 0;
      end
      if (same) return s;
    end
    return -1;
  endfunction

  function automatic int pick(int k);
    return programmed[k % programmed.size()];
  endfunction

  // Set and latency rules

  function automatic int required_commit(int z_at);
    int required;
    required = 0;
    for (int i = 0; i < zero_cycle.size(); i++) begin
      if (zero_cycle[i] + zero_guard[i] <= z_at && zero_commit[i] > required) begin
        required = zero_commit[i];
      end
    end
    return required;
  endfunction

  function automatic bit settled(int z_at);
    for (int i = 0; i < zero_cycle.size(); i++) begin
      if (zero_cycle[i] + SET_SETTLE <= z_at) return 1;
    end
    return 0;
  endfunction

  function automatic string path_text(logic [PATH_W-1:0] path);
    return $sformatf("metric %04h symbols l1..l8 %0h %0h %0h %0h %0h %0h %0h %0h", path[47:32], path[3:0], path[7:4],
                     path[11:8], path[15:12], path[19:16], path[23:20], path[27:24], path[31:28]);
  endfunction

  function automatic void diagnose(int n, int low, int high);
    int reference;
    string allowed;
    logic [RECORD_W-1:0] want;
    allowed = "";
    reference = -1;
    for (int c = low; c <= high; c++) begin
      allowed = {allowed, $sformatf(" %0d", commit_set[c])};
      if (commit_set[c] >= 0) reference = commit_set[c];
    end
    for (int s = 0; s < set_count; s++) begin
      if (expected_record(s, n) === out_record) begin
        fail($sformatf("vector %0d (tag %02h) used set %0d, but the sets it may use are:%s", n, out_vector_tag, s,
                       allowed));
        return;
      end
    end
    fail($sformatf("vector %0d (tag %02h, first beat at cycle %0d, z at cycle %0d) matches no set it may use:%s", n,
                   out_vector_tag, out_first, z_cycle[n], allowed));
    if (reference < 0 || diagnosed >= 4) return;
    diagnosed++;
    want = expected_record(reference, n);
    for (int p = 0; p < M; p++) begin
      if (want[PATH_W*p +: PATH_W] !== out_record[PATH_W*p +: PATH_W]) begin
        $display("    path %0d (beat %0d): expected %s (set %0d)", p, p / 2, path_text(want[PATH_W*p +: PATH_W]),
                 reference);
        $display("    path %0d (beat %0d): got      %s", p, p / 2, path_text(out_record[PATH_W*p +: PATH_W]));
      end
    end
  endfunction

  function automatic void check_vector();
    int n;
    int low;
    int high;
    int latency;
    bit matched;
    n = out_index;
    out_index++;

    if (n >= z_done || n >= rows_done) begin
      fail($sformatf("vector %0d came out with only %0d z and %0d R rows accepted", n, z_done, rows_done));
      return;
    end
    if (out_vector_tag !== n[7:0]) begin
      fail($sformatf("vector %0d carries tag %02h, expected %02h", n, out_vector_tag, n[7:0]));
    end
    if (out_first <= z_cycle[n] || out_first <= r_cycle[n]) begin
      fail($sformatf("vector %0d came out at cycle %0d, before its inputs (z %0d, R %0d)", n, out_first, z_cycle[n],
                     r_cycle[n]));
    end
    vector_first[n] = out_first;

    // Latency, where the vector met no contention
    latency = out_first - z_cycle[n];
    if (latency > latency_max) latency_max = latency;
    if (r_cycle[n] < z_cycle[n] && (n == 0 || vector_first[n-1] + BEATS <= z_cycle[n]) &&
        z_cycle[n] >= epoch_release + SET_SETTLE && settled(z_cycle[n])) begin
      if (free_count > 0 && latency != free_latency_max) begin
        fail($sformatf("vector %0d took %0d cycles from z to its first beat without contention, others %0d", n,
                       latency, free_latency_max));
      end
      free_count++;
      if (latency > free_latency_max) free_latency_max = latency;
      if (latency > LATENCY_MAX) begin
        fail($sformatf("vector %0d took %0d cycles from z to its first beat without contention, the limit is %0d", n,
                       latency, LATENCY_MAX));
      end
    end

    // One whole committed set, in commit order
    low = used_commit;
    if (required_commit(z_cycle[n]) > low) low = required_commit(z_cycle[n]);
    if (epoch_commit > low) low = epoch_commit;
    high = commit_set.size() - 1;
    matched = 0;
    for (int c = low; c <= high && !matched; c++) begin
      if (commit_set[c] >= 0 && expected_record(commit_set[c], n) === out_record) begin
        matched = 1;
        if (c != used_commit || checked == 0) begin
          $display("vector %0d (epoch %0d, cycle %0d) uses set %0d of commit %0d", n, epoch, out_first, commit_set[c], c);
        end
        used_commit = c;
      end
    end
    if (!matched) begin
      diagnose(n, low, high);
    end
    checked++;
  endfunction

  // clk domain: reset tracking, output monitor and stream sources, in one process so that their order is fixed

  function automatic void track_reset();
    quiet_prev = quiet_now;
    if (rst_n !== 1'b1 && rst_n_fall_late) begin
      rst_n_fall_late = 0;
    end else if (rst_n !== 1'b1) begin
      low_run++;
      high_run = 0;
    end else begin
      if (low_run > 0) begin
        last_low_run = low_run;
        low_run = 0;
      end
      high_run++;
    end
    quiet_now = low_run >= 3 || (low_run == 0 && last_low_run >= 3 && high_run <= 2);
  endfunction

  function automatic void monitor_edge();
    // While the core is in reset its ports stay quiet
    if (quiet_prev) begin
      if (r_ready !== 1'b0) fail("r_ready is not low in core reset");
      if (z_ready !== 1'b0) fail("z_ready is not low in core reset");
      if (out_valid !== 1'b0) fail("out_valid is not low in core reset");
      if (!quiet_seen) begin
        epoch++;
        epoch_commit = 0;
        foreach (zero_commit[i]) if (zero_commit[i] > epoch_commit) epoch_commit = zero_commit[i];
        $display("core reset: epoch %0d from clk cycle %0d, %0d vectors out in the last", epoch, cycle, out_index);
      end
      quiet_seen = 1;
      reset_acted = 1;
      out_beat = 0;
      out_index = 0;
      hold_armed = 0;
      window_kept();
      empty_open = 0;
      return;
    end
    if (!reset_acted) return;

    quiet_seen = 0;
    if ($isunknown({r_ready, z_ready})) fail("r_ready or z_ready is unknown");

    // Output beats
    if (out_valid === 1'b1) begin
      if (out_beat == 0) begin
        out_vector_tag = out_tag;
        out_first = cycle;
        first_beat_ns = $realtime - period_ns;
      end else if (out_tag !== out_vector_tag) begin
        fail($sformatf("out_tag changed from %02h to %02h inside a vector", out_vector_tag, out_tag));
      end
      out_record[96*out_beat +: 96] = out_data;

      // A list-empty event stands from the first beat until a later beat of the vector carries a path
      if (out_data[95:80] === 16'hFFFF && out_data[47:32] === 16'hFFFF) begin
        if (out_beat == 0) begin
          empty_event(first_beat_ns, bus_low_edge, core_low_edge);
          empty_open = 1;
        end
      end else if (empty_open) begin
        empty_withdraw();
      end
      if (out_beat == BEATS - 1) begin
        window_kept();
        empty_open = 0;
      end
      out_beat++;
      if (out_beat == BEATS) begin
        check_vector();
        out_beat = 0;
      end
      hold_armed = 1;
      hold_data = out_data;
      hold_tag = out_tag;
    end else begin
      if (out_valid !== 1'b0) fail("out_valid is unknown");
      if (out_beat != 0) begin
        fail($sformatf("out_valid dropped after beat %0d of vector %0d", out_beat, out_index));
        out_beat = 0;
      end
      if (hold_armed && (out_data !== hold_data || out_tag !== hold_tag)) begin
        fail("out_data or out_tag changed while out_valid was low");
        hold_armed = 0;
      end
    end
  endfunction

  function automatic void stream_edge();
    int rows_before;
    int z_before;
    bit r_taken;
    bit z_taken;
    rows_before = rows_done;
    z_before = z_done;
    r_taken = 0;
    z_taken = 0;

    // Transfers at this edge
    if (r_valid === 1'b1 && r_ready === 1'b1) begin
      r_taken = 1;
      if (r_beat == 0 && r_row >= 2 * CHUNK && z_before < CHUNK * (r_row / CHUNK - 1)) begin
        fail($sformatf("R row %0d accepted while its bank still holds vectors not dispatched (only %0d z in)", r_row,
                       z_before));
      end
      r_beat++;
      if (r_beat == 3) begin
        r_cycle[r_row] = cycle;
        r_row++;
        r_beat = 0;
        rows_done = r_row;
      end
      r_random = next_random(r_random);
      if (r_random % 100 < r_gap_pct) r_gap = 1 + (r_random >> 8) % r_gap_max;
    end
    if (z_valid === 1'b1 && z_ready === 1'b1) begin
      z_taken = 1;
      if (z_next >= rows_before + Z_DEPTH) begin
        fail($sformatf("z %0d accepted with %0d vectors already waiting for their R rows", z_next,
                       z_next - rows_before));
      end
      z_cycle[z_next] = cycle;
      z_next++;
      z_done = z_next;
      z_random = next_random(z_random);
      if (z_random % 100 < z_gap_pct) z_gap = 1 + (z_random >> 8) % z_gap_max;
    end
    r_stall_run = (r_valid === 1'b1 && r_ready !== 1'b1) ? r_stall_run + 1 : 0;
    z_stall_run = (z_valid === 1'b1 && z_ready !== 1'b1) ? z_stall_run + 1 : 0;

    // Next offers: a beat on offer is held until it is taken
    if (!r_taken && r_gap > 0) r_gap--;
    if (!z_taken && z_gap > 0) z_gap--;
    if (src_abort) begin
      r_valid <= 1'b0;
      z_valid <= 1'b0;
    end else begin
      if (r_valid === 1'b1 && !r_taken) begin
      end else if (src_run && r_gap == 0 && r_row < r_limit && r_row < vector_count) begin
        r_valid <= 1'b1;
        r_data <= rows[r_row + 1][ROW_BEAT_W*r_beat +: ROW_BEAT_W];
      end else begin
        r_valid <= 1'b0;
        r_data <= ROW_BEAT_W'(noise());
      end
      if (z_valid === 1'b1 && !z_taken) begin
      end else if (src_run && z_gap == 0 && z_next < z_limit && z_next < vector_count) begin
        z_valid <= 1'b1;
        z_data <= zs[z_next + 1];
      end else begin
        z_valid <= 1'b0;
        z_data <= Z_W'(noise());
      end
    end
  endfunction

  always @(posedge clk) begin
    cycle++;
    track_reset();
    monitor_edge();
    stream_edge();
    bus_low_edge = hresetn !== 1'b1;
    core_low_edge = rst_n !== 1'b1;
  end

  // STATUS.list_emptied model

  function automatic void empty_event(real at, bit bus_low, bit core_low);
    real latest;
    real due;
    latest = at + empty_bound_ns;
    due = latest;

    // Held through a bus reset, then carried once it ends; one in the reset's
    // first BUS_DROP_NS may have been captured and is then dropped
    if (bus_low || bus_reset_ns > at) begin
      latest = bus_in_reset ? NEVER_NS : bus_release_ns + empty_bound_ns;
      due = bus_low && bus_in_reset && at > bus_reset_ns + BUS_DROP_NS ? latest : 0.0;
    end

    // An edge after hresetn falls but before H0 is held as one in the reset,
    // and may be dropped with the reset's first captures
    if (bus_low && !bus_in_reset && bus_release_ns < at) begin
      latest = NEVER_NS;
      due = 0.0;
      window_open = 1;
      window_at = at;
    end
    if (write_clear_ns > at) due = 0.0;

    // Dropped by a core reset, unless already across
    if (core_low || core_fall_ns > at) begin
      due = 0.0;
      if (core_fall_ns + empty_reach_ns < latest) latest = core_fall_ns + empty_reach_ns;
    end

    empty_at.push_back(at);
    empty_latest.push_back(latest);
    empty_due.push_back(due);
    empty_dropped.push_back(core_low || core_fall_ns > at);
    empty_in_bus_reset.push_back(bus_low);
  endfunction

  function automatic void empty_withdraw();
    void'(empty_at.pop_back());
    void'(empty_latest.pop_back());
    void'(empty_due.pop_back());
    void'(empty_dropped.pop_back());
    void'(empty_in_bus_reset.pop_back());
    empty_open = 0;
    window_open = 0;
  endfunction

  // An event of the window before H0 that its vector kept, for the logs of the bus reset runs
  function automatic void window_kept();
    if (window_open) begin
      window_events++;
      $display("[%0.3f ns] list-empty event at %0.3f ns: hresetn low, before the bus reset's first edge, held through it",
               $realtime, window_at);
    end
    window_open = 0;
  endfunction

  function automatic void empty_prune(real at);
    for (int i = empty_at.size() - 1; i >= 0; i--) begin
      if (empty_latest[i] < at && !(empty_open && i == empty_at.size() - 1)) begin
        empty_at.delete(i);
        empty_latest.delete(i);
        empty_due.delete(i);
        empty_dropped.delete(i);
        empty_in_bus_reset.delete(i);
      end
    end
  endfunction

  // Write of 1 to the bit, at the edge that ends the data phase
  function automatic void list_clear(real at);
    list_known = 0;
    list_clear_ns = at;
    write_clear_ns = at;
    foreach (empty_at[i]) begin
      if (empty_at[i] < at) empty_due[i] = 0.0;
    end
    empty_prune(at);
  endfunction

  // First hclk edge of a bus reset
  function automatic void list_bus_reset(real at);
    list_known = 0;
    list_clear_ns = at;
    bus_reset_ns = at;
    empty_prune(at);
    foreach (empty_at[i]) begin
      empty_due[i] = 0.0;
      if (!empty_dropped[i]) empty_latest[i] = NEVER_NS;
    end
  endfunction

  // First hclk edge after a bus reset
  function automatic void list_bus_release(real at);
    bus_release_ns = at;
    foreach (empty_at[i]) begin
      if (empty_latest[i] == NEVER_NS) empty_latest[i] = at + empty_bound_ns;
      if (empty_due[i] == NEVER_NS) empty_due[i] = at + empty_bound_ns;
    end
  endfunction

  // rst_n driven low
  function automatic void list_core_reset(real at);
    core_fall_ns = at;
    foreach (empty_at[i]) begin
      empty_due[i] = 0.0;
      empty_dropped[i] = 1;
      if (empty_latest[i] > at + empty_reach_ns) empty_latest[i] = at + empty_reach_ns;
    end
  endfunction

  // A STATUS read returns the bit as it stood after the edge that began its data phase
  function automatic void check_list_emptied(logic value);
    real data_start;
    real late_at;
    real late_due;
    real first;
    bit must;
    bit may;
    bit clean;
    data_start = $realtime - HCLK_PERIOD_NS;
    must = list_known;
    may = list_known;
    late_at = 0.0;
    late_due = 0.0;
    first = NEVER_NS;
    clean = 1;
    foreach (empty_at[i]) begin
      if (empty_due[i] != 0.0 && empty_due[i] <= data_start && !must) begin
        must = 1;
        late_at = empty_at[i];
        late_due = empty_due[i];
      end
      if (empty_at[i] < data_start && empty_latest[i] >= list_clear_ns) begin
        may = 1;
      end

      // Events that can set the bit at this very edge
      if (empty_at[i] < data_start && empty_latest[i] >= data_start) begin
        if (empty_dropped[i] || empty_in_bus_reset[i] || empty_at[i] < list_clear_ns) begin
          clean = 0;
        end else if (empty_at[i] < first) begin
          first = empty_at[i];
        end
      end
    end

    list_reads++;
    if (value === 1'b1) list_ones++;
    if (value === 1'b1 && !may) begin
      fail($sformatf("STATUS.list_emptied reads 1 with no list-empty event since %0.3f ns that can reach it",
                     list_clear_ns));
    end
    if (value === 1'b0 && must) begin
      fail($sformatf("STATUS.list_emptied reads 0 at %0.3f ns, though the list-empty event at %0.3f ns is due by %0.3f ns",
                     data_start, late_at, late_due));
    end

    // Latency, where the previous read was in the cycle before and only one kind of event can explain the change
    if (value === 1'b1 && !list_known && status_last_zero && clean && first < NEVER_NS &&
        data_start - status_last_ns < HCLK_PERIOD_NS + 0.01) begin
      if (latency_count == 0 || data_start - first > latency_max_ns) latency_max_ns = data_start - first;
      if (latency_count == 0 || data_start - first < latency_min_ns) latency_min_ns = data_start - first;
      latency_count++;
    end

    if (value === 1'b1) list_known = 1;
    status_last_ns = data_start;
    status_last_zero = value === 1'b0;
    if (watch_clear && value === 1'b1) watch_clear_due = 1;
  endfunction

  // hclk domain: register model, read checks and bus port checks

  function automatic bit is_level(logic [7:0] address);
    return address >= ADDR_LEVEL && address < 8'(ADDR_LEVEL + 4 * DIMS) && address[1:0] == 2'b00;
  endfunction

  function automatic logic [7:0] level_address(int level);
    return 8'(ADDR_LEVEL + 4 * level);
  endfunction

  function automatic logic [31:0] register_value(logic [7:0] address);
    if (address == ADDR_ID) return ID_VALUE;
    if (address == ADDR_COMMIT) return '0;
    if (is_level(address)) begin
      return shadow_level[(address - ADDR_LEVEL) / 4];
    end
    return '0;
  endfunction

  function automatic void commit_now();
    commit_set.push_back(find_set(shadow_level));
    commit_cycle.push_back(cycle);
    bus_committed = 1;
  endfunction

  function automatic void complete_phase();
    logic [31:0] want;
    if (phase_write) begin
      if (phase_size != SIZE_WORD) return;
      if (phase_addr == ADDR_COMMIT && ahb_hwdata[0]) commit_now();
      if (phase_addr == ADDR_STATUS && ahb_hwdata[1]) list_clear($realtime);
      if (is_level(phase_addr)) begin
        shadow_level[(phase_addr - ADDR_LEVEL) / 4] = ahb_hwdata;
      end
      return;
    end
    read_results.push_back(ahb_hrdata);
    if (phase_addr == ADDR_STATUS) begin
      if (ahb_hrdata[31:2] !== '0 || $isunknown(ahb_hrdata[1:0])) begin
        fail($sformatf("STATUS read %08h", ahb_hrdata));
      end else begin
        if (!bus_committed && ahb_hrdata[0]) begin
          fail("STATUS.commit_pending reads 1 with no COMMIT since the bus reset");
        end
        check_list_emptied(ahb_hrdata[1]);
      end
      if (ahb_hrdata[0] === 1'b0) begin
        zero_cycle.push_back(cycle);
        zero_commit.push_back(commit_set.size() - 1);
        zero_guard.push_back(status_guard);
      end
      return;
    end
    want = register_value(phase_addr);
    if (ahb_hrdata !== want) begin
      fail($sformatf("read of %02h returned %08h, expected %08h", phase_addr, ahb_hrdata, want));
    end
  endfunction

  // The master drives from the same process that models the slave, so that every sample is taken at the edge
  function automatic void bus_idle();
    int unsigned choice;
    choice = draw();
    ahb_hsel <= choice[0] & choice[1];
    ahb_htrans <= (choice[0] & choice[1]) ? {1'b0, choice[2]} : choice[3:2];
    ahb_hwrite <= choice[4];
    ahb_haddr <= {choice[13:8], 2'b00};
    ahb_hsize <= SIZE_WORD;
  endfunction

  always @(posedge hclk) begin
    // Slave model for the cycle that this edge ends
    if (hresetn !== 1'b1) begin
      if (!bus_in_reset) begin
        list_bus_reset($realtime);
        for (int l = 0; l < DIMS; l++) shadow_level[l] = '1;
        commit_set.push_back(default_set);
        commit_cycle.push_back(cycle);
      end
      bus_in_reset = 1;
      bus_committed = 0;
      phase_valid = 0;
      bus_completed = bus_driven;
    end else begin
      if (bus_in_reset) begin
        list_bus_release($realtime);
        zero_cycle.push_back(cycle);
        zero_commit.push_back(commit_set.size() - 1);
        zero_guard.push_back(SET_SETTLE);
      end
      bus_in_reset = 0;
      if (phase_valid && ahb_hreadyout === 1'b1) begin
        complete_phase();
        phase_valid = 0;
        bus_completed++;
      end
      if (ahb_hreadyout === 1'b1) begin
        phase_valid = ahb_hsel === 1'b1 && ahb_htrans[1] === 1'b1;
        phase_write = ahb_hwrite;
        phase_addr = ahb_haddr;
        phase_size = ahb_hsize;
        phase_data = driven_data;
        if (!phase_valid && driven_select) bus_completed++;
      end
    end

    // Zero wait states and no errors, in and out of reset
    if (bus_edges >= 2) begin
      if (ahb_hreadyout !== 1'b1) fail("ahb_hreadyout is not high");
      if (ahb_hresp !== 1'b0) fail("ahb_hresp is not low");
    end
    bus_edges++;

    // Master: bus reset, then the queued transfers back to back
    if (bus_reset_left > 0) begin
      hresetn <= 1'b0;
      bus_reset_left--;
      bus_idle();
      ahb_hwdata <= draw();
      driven_select = 0;
    end else begin
      hresetn <= 1'b1;
      if (hresetn !== 1'b1 || ahb_hreadyout === 1'b1) begin
        ahb_hwdata <= (phase_valid && phase_write) ? phase_data : draw();
        driven_select = 0;
        if (watch_status && xfer_write.size() == 0) begin
          bus_queue(watch_clear_due, ADDR_STATUS, LIST_EMPTIED);
          watch_clear_due = 0;
        end
        if (xfer_write.size() > 0) begin
          ahb_hsel <= 1'b1;
          ahb_htrans <= 2'b10;
          ahb_haddr <= xfer_addr[0];
          ahb_hwrite <= xfer_write[0];
          ahb_hsize <= xfer_size[0];
          driven_data = xfer_data[0];
          driven_select = 1;
          bus_driven++;
          void'(xfer_write.pop_front());
          void'(xfer_addr.pop_front());
          void'(xfer_data.pop_front());
          void'(xfer_size.pop_front());
        end else begin
          bus_idle();
        end
      end
    end
  end

  // scan_en hold
  // The top's layout constraints give every path from scan_en two cycles, so each value it takes must be seen by
  // at least two rising edges of clk, and of hclk, whose registers the same multicycle path covers. The start
  // of the run counts as a change, and the count goes on through both resets, which leave scan_en in charge of
  // the scan multiplexers and the clock gates' test enables.

  always @(posedge clk) scan_en_clk_edges++;
  always @(posedge hclk) scan_en_hclk_edges++;

  function automatic void check_scan_en_hold(string change);
    if (scan_en_clk_edges < SCAN_EN_HOLD || scan_en_hclk_edges < SCAN_EN_HOLD) begin
      fail($sformatf("scan_en held %b for %0d clk and %0d hclk rising edges before %s, at least %0d of each are needed",
                     scan_en_value, scan_en_clk_edges, scan_en_hclk_edges, change, SCAN_EN_HOLD));
    end
  endfunction

  always @(scan_en) begin
    if ($realtime == 0) begin
      scan_en_value = scan_en;
    end else begin
      check_scan_en_hold($sformatf("changing to %b", scan_en));
      if ($isunknown(scan_en)) fail($sformatf("scan_en is %b", scan_en));
      scan_en_value = scan_en;
      scan_en_clk_edges = 0;
      scan_en_hclk_edges = 0;
      scan_en_moved = 1;
    end
  end

  // AHB-Lite master tasks

  function automatic void bus_queue(bit write, logic [7:0] address, logic [31:0] data, logic [2:0] size = SIZE_WORD);
    xfer_write.push_back(write);
    xfer_addr.push_back(address);
    xfer_data.push_back(data);
    xfer_size.push_back(size);
  endfunction

  // Waits until every queued transfer has finished its data phase
  task automatic bus_run();
    while (xfer_write.size() > 0 || bus_completed != bus_driven) @(negedge hclk);
  endtask

  task automatic bus_write(logic [7:0] address, logic [31:0] data, logic [2:0] size = SIZE_WORD);
    bus_queue(1, address, data, size);
    bus_run();
  endtask

  task automatic bus_read(logic [7:0] address, output logic [31:0] data);
    read_results.delete();
    bus_queue(0, address, '0);
    bus_run();
    data = read_results[0];
  endtask

  task automatic write_levels(int set_index, bit commit);
    for (int l = 0; l < DIMS; l++) begin
      bus_queue(1, level_address(l), set_level(set_index, l));
    end
    if (commit) bus_queue(1, ADDR_COMMIT, 32'h1);
    bus_run();
  endtask

  task automatic poll_status(int guard = SET_SETTLE);
    logic [31:0] value;
    status_guard = guard;
    for (int i = 0; i < 400; i++) begin
      bus_read(ADDR_STATUS, value);
      if (value[0] === 1'b0) begin
        status_guard = SET_SETTLE;
        return;
      end
    end
    status_guard = SET_SETTLE;
    fatal("STATUS.commit_pending did not clear within 400 reads");
  endtask

  // STATUS read in every hclk cycle, with a clear after each read of list_emptied as 1 if asked
  task automatic watch(bit clear);
    watch_clear = clear;
    watch_status = 1;
  endtask

  task automatic unwatch();
    watch_status = 0;
    watch_clear = 0;
    bus_run();
    watch_clear_due = 0;
  endtask

  task automatic read_all_registers();
    bus_queue(0, ADDR_ID, '0);
    bus_queue(0, ADDR_STATUS, '0);
    bus_queue(0, ADDR_COMMIT, '0);
    for (int l = 0; l < DIMS; l++) bus_queue(0, level_address(l), '0);
    bus_queue(0, 8'h0C, '0);
    bus_queue(0, 8'h40, '0);
    bus_queue(0, 8'hFC, '0);
    bus_run();
  endtask

  task automatic configure(int set_index);
    write_levels(set_index, 1);
    poll_status();
    wait_clk(SET_SETTLE);
  endtask

  // Resets

  task automatic wait_clk(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic restart_sources();
    r_row = 0;
    r_beat = 0;
    rows_done = 0;
    z_next = 0;
    z_done = 0;
    r_gap = 0;
    z_gap = 0;
    r_stall_run = 0;
    z_stall_run = 0;
  endtask

  // rst_n goes low now; sources stop, then restart from row 0 and vector 0 once the core is in reset
  realtime core_reset_at;
  task automatic core_reset_begin();
    rst_n = 1'b0;
    core_reset_at = $realtime;
    list_core_reset($realtime);
    src_abort = 1;
    do @(negedge clk); while (low_run < 3);
    restart_sources();
    src_abort = 0;
  endtask

  task automatic core_reset_end();
    while (low_run < CORE_RESET_CYCLES || $realtime - core_reset_at < CORE_RESET_CYCLES * period_ns) begin
      @(negedge clk);
    end
    rst_n = 1'b1;
    epoch_release = cycle;
  endtask

  task automatic core_reset_pulse();
    core_reset_begin();
    core_reset_end();
  endtask

  // hresetn for the minimum length, then the queued transfers from the first hclk cycle after it
  task automatic bus_reset_pulse();
    bus_reset_left = BUS_RESET_CYCLES;
    @(negedge hresetn);
    bus_run();
  endtask

  task automatic start_up();
    wait_clk(12);
    while (hresetn !== 1'b1) @(negedge clk);
    rst_n = 1'b1;
    epoch_release = cycle;
    wait_clk(6);
  endtask

  // Traffic

  task automatic gaps(int r_pct, int r_max, int z_pct, int z_max);
    r_gap_pct = r_pct;
    r_gap_max = r_max;
    z_gap_pct = z_pct;
    z_gap_max = z_max;
  endtask

  task automatic traffic(int limit);
    r_limit = limit;
    z_limit = limit;
    src_run = 1;
  endtask

  task automatic wait_z(int count);
    int idle;
    int seen;
    if (count > z_limit) count = z_limit;
    if (count > vector_count) count = vector_count;
    idle = 0;
    seen = z_done;
    while (z_done < count) begin
      @(negedge clk);
      idle = (z_done == seen) ? idle + 1 : 0;
      seen = z_done;
      if (idle > STALL_WAIT) begin
        fatal($sformatf("no z accepted for %0d cycles (waiting for %0d, %0d in, %0d R rows in)", STALL_WAIT, count,
                        z_done, rows_done));
      end
    end
  endtask

  task automatic wait_rows(int count);
    int idle;
    idle = 0;
    while (rows_done < count) begin
      @(negedge clk);
      idle++;
      if (idle > STALL_WAIT) fatal($sformatf("R row %0d was not accepted", count - 1));
    end
  endtask

  task automatic wait_outputs(int count);
    int idle;
    int seen;
    idle = 0;
    seen = out_index;
    while (out_index < count) begin
      @(negedge clk);
      idle = (out_index == seen) ? idle + 1 : 0;
      seen = out_index;
      if (idle > STALL_WAIT) begin
        fatal($sformatf("no output vector for %0d cycles (waiting for vector %0d, %0d z in, %0d R rows in)",
                        STALL_WAIT, count - 1, z_done, rows_done));
      end
    end
  endtask

  // Every vector offered so far (up to the limits) accepted and out
  task automatic drain();
    int want;
    want = z_limit < vector_count ? z_limit : vector_count;
    wait_z(want);
    wait_outputs(want);
    wait_clk(BEATS + 2);
  endtask

  // Tests

  task automatic test_workload();
    int probes;
    int first;
    int last;
    real rate;
    load_case("workload");
    start_up();
    configure(0);

    // A few vectors through an empty pipeline, for the latency
    probes = vector_count > 8 ? 4 : 1;
    gaps(0, 1, 0, 1);
    r_limit = vector_count;
    z_limit = 0;
    src_run = 1;
    for (int i = 0; i < probes; i++) begin
      wait_rows(i + 1);
      wait_clk(2);
      z_limit = i + 1;
      wait_outputs(i + 1);
      wait_clk(BEATS + 2);
    end

    // Sustained full rate
    z_limit = vector_count;
    drain();
    // Rows that ran ahead during the probes are used up first, faster than the R stream refills them,
    // so the window is the last 256 vectors, where the rate is the streams' own.
    first = vector_count > probes + 320 ? vector_count - 257 : probes;
    last = vector_count - 1;
    if (last <= first) fatal("the workload case is too short for a sustained window");
    rate = real'(last - first) * 1000.0 / (real'(vector_first[last] - vector_first[first]) * period_ns);
    $display("sustained window: vectors %0d to %0d, cycles %0d to %0d", first, last, vector_first[first],
             vector_first[last]);
    if (free_count == 0) fail("no vector met no contention, so the latency is not measured");
    $display("FIGURE latency_cycles %0d", free_latency_max);
    $display("FIGURE vectors_per_us %0.1f", rate);
    if (rate < RATE_MIN) fail($sformatf("sustained rate %0.1f vectors/us is below %0.1f", rate, RATE_MIN));
  endtask

  task automatic test_random();
    load_case("random");
    start_up();
    configure(0);
    traffic(vector_count);
    for (int phase = 0; z_done < vector_count; phase++) begin
      case (phase % 3)
        0: gaps(20, 4, 40, 10);
        1: gaps(70, 12, 5, 2);
        default: begin
          gaps(10, 3, 10, 3);
          r_limit = rows_done;
          wait_clk(60 + draw() % 60);
          r_limit = vector_count;
        end
      endcase
      wait_z(z_done + 32 < vector_count ? z_done + 32 : vector_count);
    end
    drain();
  endtask

  task automatic test_special();
    load_case("special");
    start_up();
    configure(0);
    gaps(10, 3, 10, 3);
    traffic(vector_count);
    drain();
  endtask

  task automatic test_chunks();
    load_case("chunks");
    start_up();
    configure(0);
    gaps(0, 1, 0, 1);

    // R alone fills both banks and must then stop
    r_limit = vector_count;
    z_limit = 0;
    src_run = 1;
    if (vector_count > 2 * CHUNK) begin
      while (r_stall_run < 40) begin
        @(negedge clk);
        if (cycle > epoch_release + 40 * CHUNK) fatal("R was never held back");
      end
      if (rows_done != 2 * CHUNK || r_beat != 0) begin
        fail($sformatf("R was held back after %0d rows and %0d beats, expected %0d rows", rows_done, r_beat,
                       2 * CHUNK));
      end
    end

    // Then z, with gaps, through the chunk, bank and slot boundaries
    gaps(5, 2, 15, 4);
    z_limit = vector_count;
    drain();

    // z alone fills its buffer and must then stop
    if (vector_count > Z_DEPTH) begin
      r_limit = 0;
      gaps(0, 1, 0, 1);
      core_reset_pulse();
      z_limit = vector_count;
      while (z_stall_run < 40) begin
        @(negedge clk);
        if (cycle > epoch_release + 4 * Z_DEPTH) fatal("z was never held back");
      end
      if (z_done != Z_DEPTH) begin
        fail($sformatf("z was held back after %0d vectors, expected %0d", z_done, Z_DEPTH));
      end
      r_limit = vector_count;
      drain();
    end
  endtask

  // Commits in mid-traffic: 1, 2, 3, then 3 and 0 again (3 may be skipped), then 3 and 4
  task automatic test_thresholds();
    load_case("thresholds");
    if (set_count != 5) fatal($sformatf("the thresholds case has %0d sets, the test commits 5", set_count));
    start_up();
    poll_status();
    gaps(10, 3, 15, 3);
    traffic(vector_count);
    for (int s = 1; s <= 3; s++) begin
      wait_z(s * vector_count / 6);
      write_levels(s, 1);
    end

    // LEVEL writes alone change nothing
    wait_z(3 * vector_count / 6 + vector_count / 12);
    poll_status();
    write_levels(0, 0);
    poll_status();

    wait_z(4 * vector_count / 6);
    write_levels(3, 1);
    write_levels(0, 1);
    poll_status();

    // Set 4 keeps nothing at level 1, so its marked vector shows whether level 1 took it on the first beat. It
    // follows a set that prunes there, late in the traffic, so that the commits above keep their times.
    wait_outputs(3 * vector_count / 4);
    write_levels(3, 1);
    poll_status();
    wait_outputs(3 * vector_count / 4 + vector_count / 12);
    write_levels(4, 1);
    poll_status();
    drain();
  endtask

  // Each set committed while idle, with the R rows of the next vectors already in: z follows the STATUS read at once
  task automatic test_idle_config();
    logic [31:0] value;
    load_case("thresholds");
    start_up();
    gaps(0, 1, 10, 3);
    src_run = 1;

    r_limit = vector_count / 3;
    wait_rows(r_limit);
    write_levels(pick(0), 1);
    bus_read(ADDR_STATUS, value);
    if (value !== 32'h1) fail($sformatf("STATUS read %08h just after a COMMIT, expected 00000001", value));
    poll_status(1);
    z_limit = r_limit;
    drain();

    wait_clk(40);
    r_limit = 2 * vector_count / 3;
    wait_rows(r_limit);
    write_levels(pick(1), 1);
    poll_status(1);
    z_limit = r_limit;
    drain();

    // LEVEL writes alone change nothing
    wait_clk(40);
    r_limit = vector_count;
    write_levels(pick(2), 0);
    poll_status(1);
    z_limit = r_limit;
    drain();
  endtask

  task automatic test_core_reset();
    load_case("thresholds");
    start_up();
    gaps(10, 3, 15, 3);

    // After one commit
    configure(pick(0));
    traffic(vector_count);
    wait_outputs(20);
    core_reset_pulse();
    wait_z(30);
    read_all_registers();

    // After two
    configure(pick(1));
    wait_z(z_done + 20);
    core_reset_pulse();
    traffic(40);
    drain();
    read_all_registers();

    // A commit served while the core is held in reset
    core_reset_begin();
    write_levels(pick(2), 1);
    read_all_registers();
    core_reset_end();
    traffic(80);
    poll_status();
    drain();
  endtask

  task automatic test_bus_reset();
    logic [31:0] value;
    load_case("thresholds");
    start_up();
    gaps(10, 3, 15, 3);

    // After one commit: write and read back in the first cycle, then the reset values
    configure(pick(0));
    traffic(vector_count);
    wait_outputs(20);
    bus_queue(1, level_address(2), set_level(pick(1), 2));
    bus_queue(0, level_address(2), '0);
    bus_reset_pulse();
    read_all_registers();
    bus_write(ADDR_LEVEL, 32'h0000_1234, 3'b000);
    bus_write(ADDR_ID, 32'h1234_5678);
    bus_write(ADDR_COMMIT, 32'h0);
    bus_read(ADDR_LEVEL, value);
    bus_read(ADDR_ID, value);
    poll_status();
    wait_z(z_done + 60);

    // After two commits
    configure(pick(0));
    configure(pick(1));
    bus_queue(0, ADDR_STATUS, '0);
    bus_queue(1, level_address(1), set_level(pick(0), 1));
    bus_queue(0, level_address(1), '0);
    bus_reset_pulse();
    read_all_registers();
    poll_status();
    wait_z(z_done + 60);

    // With the core held in reset
    core_reset_begin();
    bus_queue(0, ADDR_ID, '0);
    bus_queue(1, level_address(4), set_level(pick(1), 4));
    bus_queue(0, level_address(4), '0);
    bus_reset_pulse();
    read_all_registers();
    write_levels(pick(1), 1);
    core_reset_end();
    poll_status();
    traffic(60);
    drain();
  endtask

  task automatic test_both_resets();
    load_case("thresholds");
    start_up();
    gaps(10, 3, 15, 3);
    configure(pick(0));
    traffic(vector_count);
    wait_outputs(10);

    // Both resets together, each at its minimum length
    bus_reset_left = BUS_RESET_CYCLES;
    bus_queue(1, ADDR_LEVEL, set_level(pick(1), 0));
    bus_queue(0, ADDR_LEVEL, '0);
    @(negedge hresetn);
    fork
      core_reset_pulse();
      bus_run();
    join
    read_all_registers();
    poll_status();
    wait_clk(SET_SETTLE);
    wait_outputs(z_done + 4);

    // rst_n in each clk cycle after a commit, with traffic thinned out so that every epoch has vectors left
    gaps(10, 3, 60, 16);
    for (int offset = 0; offset < SWEEP_CYCLES; offset++) begin
      int start;
      write_levels(pick(offset), 1);
      @(negedge clk);
      wait_clk(offset);
      core_reset_pulse();
      poll_status();
      wait_clk(SET_SETTLE);
      start = z_done;
      wait_outputs(start + 3);
    end

    // hresetn in each hclk cycle after a commit: the core comes to the default set
    core_reset_pulse();
    gaps(10, 3, 80, 30);
    for (int offset = 0; offset < SWEEP_BUS_CYCLES; offset++) begin
      int start;
      write_levels(pick(offset), 1);
      repeat (offset) @(negedge hclk);
      bus_reset_pulse();
      poll_status();
      wait_clk(SET_SETTLE);
      start = z_done;
      wait_outputs(start + 3);
    end
    drain();
  endtask

  task automatic test_single();
    load_case("workload");
    start_up();
    configure(0);
    gaps(0, 1, 0, 1);

    // One vector through the idle pipeline
    r_limit = 1;
    z_limit = 0;
    src_run = 1;
    wait_rows(1);
    wait_clk(4);
    z_limit = 1;
    wait_outputs(1);
    $display("single vector: %0d cycles from z to the first beat", vector_first[0] - z_cycle[0]);

    // Back to back
    r_limit = 13;
    wait_rows(13);
    z_limit = 13;
    drain();

    // And one more after the pipeline has emptied
    wait_clk(60);
    r_limit = 14;
    wait_rows(14);
    z_limit = 14;
    drain();
  endtask

  // Power-up with R and z on offer before rst_n is first released, and hresetn held well past that release.
  // The core's set registers hold whatever they powered up with, which may equal the default set, so a vector
  // dispatched under them could pass the set check. No set can cross while the bus is in reset, so any vector
  // that leaves before hresetn ends was started without one.
  task automatic test_powerup();
    bus_reset_left = POWERUP_BUS_CYCLES;
    load_case("thresholds");
    gaps(0, 1, 0, 1);
    while (low_run < 3) @(negedge clk);
    traffic(40);
    wait_clk(CORE_RESET_CYCLES);
    if (r_valid !== 1'b1 || z_valid !== 1'b1) fatal("R and z are not on offer before rst_n is released");
    if (hresetn !== 1'b0) fatal("hresetn ended before rst_n was released");
    rst_n = 1'b1;
    epoch_release = cycle;

    while (hresetn !== 1'b1) begin
      @(negedge clk);
      if (out_index != 0 || out_beat != 0) fatal("a vector came out while hresetn held back every threshold set");
    end
    drain();
  endtask

  // STATUS.list_emptied

  // Every vector offered so far out, and then long enough for its event to cross
  task automatic wait_list_quiet();
    wait_z(z_limit);
    wait_outputs(z_done);
    wait_clk(int'(empty_bound_ns / period_ns) + 4);
  endtask

  task automatic queue_status_reads(int count);
    read_results.delete();
    repeat (count) bus_queue(0, ADDR_STATUS, '0);
  endtask

  function automatic int count_ones();
    int ones;
    ones = 0;
    foreach (read_results[i]) ones += int'(read_results[i][1]);
    return ones;
  endfunction

  function automatic int first_one();
    foreach (read_results[i]) if (read_results[i][1]) return i;
    return -1;
  endfunction

  // Lists that keep a path, isolated and continuous events, the clear and a set at its edge, then each reset
  // alone and both together, with a read in the first hclk cycle after each
  task automatic test_list_emptied();
    int reads;
    int ones;
    int after_clear [$];
    load_case("thresholds");
    if (set_count != 5) fatal($sformatf("the thresholds case has %0d sets, the test uses 5", set_count));
    for (int n = 0; n < vector_count; n++) begin
      int kept;
      kept = 0;
      for (int p = 0; p < M; p++) kept += int'(expected_record(1, n)[PATH_W*p + 32 +: 16] != 16'hFFFF);
      if (kept == 0) fatal($sformatf("set 1 of the thresholds case empties the list of vector %0d", n));
    end
    start_up();

    // Set 1 prunes paths but never a whole list
    configure(1);
    gaps(0, 1, 0, 1);
    reads = list_reads;
    ones = list_ones;
    watch(0);
    traffic(80);
    drain();
    unwatch();
    if (list_ones != ones || list_reads - reads < 80) begin
      fail($sformatf("STATUS.list_emptied read 1 %0d times in %0d reads while no list emptied", list_ones - ones,
                     list_reads - reads));
    end

    // Set 4 empties every list: one vector at a time, each event cleared once it shows
    configure(4);
    r_limit = vector_count;
    watch(1);
    for (int n = 0; n < ISOLATED_EVENTS; n++) begin
      z_limit = z_done + 1;
      wait_z(z_limit);
      wait_clk(28 + draw() % 12);
    end
    wait_list_quiet();
    unwatch();
    if (latency_count < ISOLATED_MEASURED) begin
      fail($sformatf("only %0d of %0d isolated list-empty events gave a latency", latency_count, ISOLATED_EVENTS));
    end

    // Held while nothing runs: reads, and writes that do not clear it, leave it set
    watch(0);
    z_limit = z_done + 1;
    wait_list_quiet();
    unwatch();
    read_results.delete();
    bus_queue(1, ADDR_STATUS, 32'h0000_0001);
    bus_queue(0, ADDR_STATUS, '0);
    bus_queue(1, ADDR_STATUS, ~LIST_EMPTIED);
    bus_queue(0, ADDR_STATUS, '0);
    bus_queue(1, ADDR_STATUS, LIST_EMPTIED, 3'b000);
    bus_queue(1, ADDR_STATUS, LIST_EMPTIED, 3'b001);
    bus_queue(0, ADDR_STATUS, '0, 3'b000);
    for (int address = 0; address < 256; address += 4) begin
      if (8'(address) != ADDR_STATUS) bus_queue(1, 8'(address), LIST_EMPTIED);
    end
    bus_queue(0, ADDR_STATUS, '0);
    bus_run();
    foreach (read_results[i]) begin
      if (read_results[i] !== LIST_EMPTIED) begin
        fail($sformatf("STATUS read %08h after a write that does not clear list_emptied, expected %08h",
                       read_results[i], LIST_EMPTIED));
      end
    end

    // Cleared by a word write of 1, as the next transfer sees
    read_results.delete();
    bus_queue(1, ADDR_STATUS, LIST_EMPTIED);
    repeat (QUIET_READS) bus_queue(0, ADDR_STATUS, '0);
    bus_run();
    if (read_results[0] !== 32'h0) begin
      fail($sformatf("STATUS read %08h right after the clear, expected 00000000", read_results[0]));
    end
    if (count_ones() != 0) fail("STATUS.list_emptied came back with no list emptied");

    // A set at the edge of a clear wins: every list empties, and each clear is read back in the next transfer.
    // One to three reads follow each clear, so that the clears fall at every phase of the crossing's round trip.
    z_limit = z_done + 150;
    wait_outputs(out_index + 8);
    read_results.delete();
    after_clear.delete();
    reads = 0;
    repeat (CLEAR_PAIRS) begin
      int extra;
      bus_queue(1, ADDR_STATUS, LIST_EMPTIED);
      after_clear.push_back(reads);
      extra = 1 + draw() % 3;
      repeat (extra) bus_queue(0, ADDR_STATUS, '0);
      reads += extra;
    end
    bus_run();
    ones = 0;
    foreach (after_clear[i]) ones += int'(read_results[after_clear[i]][1]);
    $display("list_emptied read 1 right after %0d of %0d clears while every list emptied", ones, CLEAR_PAIRS);
    if (ones == 0) fail("no clear met a set at its edge, or the clear won");
    if (ones == CLEAR_PAIRS) fail("no clear took effect while lists emptied");

    // Nothing left once the lists stop emptying
    z_limit = z_done;
    wait_list_quiet();
    bus_write(ADDR_STATUS, LIST_EMPTIED);
    ones = list_ones;
    watch(0);
    wait_clk(120);
    unwatch();
    if (list_ones != ones) fail("STATUS.list_emptied was set again after the lists stopped emptying");

    // Core reset alone with the bit set: it stays, through the first hclk cycle after the reset and on
    z_limit = z_done + 1;
    wait_list_quiet();
    r_limit = 0;
    z_limit = 0;
    watch(0);
    core_reset_pulse();
    wait_clk(40);
    unwatch();
    if (!list_known) fail("STATUS.list_emptied was lost in a core reset");

    // Core reset alone in mid-traffic: events not yet across are dropped
    bus_write(ADDR_STATUS, LIST_EMPTIED);
    traffic(40);
    wait_outputs(20);
    watch(1);
    wait_outputs(24);
    r_limit = 0;
    z_limit = 0;
    core_reset_begin();
    while ($realtime < core_fall_ns + empty_reach_ns) @(negedge clk);
    unwatch();
    bus_write(ADDR_STATUS, LIST_EMPTIED);
    ones = list_ones;
    watch(0);
    core_reset_end();
    wait_clk(120);
    unwatch();
    if (list_ones != ones) fail("a list-empty event from before a core reset set STATUS.list_emptied after it");

    // The crossing carries events again after the core reset
    traffic(12);
    watch(0);
    drain();
    wait_clk(30);
    unwatch();
    if (!list_known) fail("lists that emptied after a core reset did not set STATUS.list_emptied");

    // Bus reset alone with the bit set and no event near: 0 from the first cycle after
    wait_list_quiet();
    queue_status_reads(QUIET_READS);
    bus_reset_pulse();
    if (count_ones() != 0) fail("STATUS.list_emptied read 1 after a bus reset with no list-empty event near it");

    // Bus reset alone in mid-traffic: events during it set the bit again after it
    configure(4);
    traffic(z_done + 60);
    wait_outputs(out_index + 8);
    queue_status_reads(QUIET_READS);
    bus_reset_pulse();
    $display("after a bus reset in mid-traffic, list_emptied first read 1 in read %0d after it", first_one());
    if (count_ones() == 0) fail("lists that emptied during a bus reset did not set STATUS.list_emptied after it");
    z_limit = z_done;
    wait_list_quiet();
    bus_write(ADDR_STATUS, LIST_EMPTIED);

    // Both resets together in mid-traffic: cleared, and nothing carried
    configure(4);
    traffic(z_done + 60);
    wait_outputs(out_index + 8);
    r_limit = 0;
    z_limit = 0;
    queue_status_reads(QUIET_READS);
    bus_reset_left = BUS_RESET_CYCLES;
    @(negedge hresetn);
    fork
      core_reset_pulse();
      bus_run();
    join
    ones = list_ones;
    watch(0);
    wait_clk(120);
    unwatch();
    if (list_ones != ones) fail("STATUS.list_emptied was set after both resets");

    // Both resets, the bus reset inside a core reset: 0 from the first cycle after each
    configure(4);
    traffic(40);
    wait_outputs(20);
    r_limit = 0;
    z_limit = 0;
    core_reset_begin();
    while ($realtime < core_fall_ns + empty_reach_ns) @(negedge clk);
    queue_status_reads(QUIET_READS);
    bus_reset_pulse();
    if (count_ones() != 0) fail("STATUS.list_emptied read 1 after a bus reset inside a core reset");
    ones = list_ones;
    watch(0);
    core_reset_end();
    wait_clk(120);
    unwatch();
    if (list_ones != ones) fail("STATUS.list_emptied was set after both resets");
    traffic(8);
    drain();
  endtask

  // Waits for the first beat of the next vector out
  task automatic wait_first_beat();
    int first;
    int idle;
    first = out_index;
    idle = 0;
    while (out_beat == 0 && out_index == first) begin
      @(negedge clk);
      idle++;
      if (idle > STALL_WAIT) fatal($sformatf("no output vector for %0d cycles", STALL_WAIT));
    end
  endtask

  // A core reset at its minimum length in each clk cycle after the first beat of a vector whose list empties.
  // The event reaches the crossing a few cycles after that beat and the next capture takes it, so over the
  // offsets and passes the reset falls in every cycle from that capture to the transfer start that reads it.
  task automatic test_reset_sweep();
    int ones;
    load_case("thresholds");
    start_up();
    configure(4);
    gaps(0, 1, 0, 1);
    traffic(0);
    r_limit = vector_count;
    watch(1);
    for (int pass = 0; pass < RESET_SWEEP_PASSES; pass++) begin
      for (int offset = 0; offset < RESET_SWEEP_CYCLES; offset++) begin
        z_limit = z_done + 1;
        wait_first_beat();
        wait_clk(offset);
        core_reset_pulse();
        wait_clk(1 + pass);
      end
    end
    unwatch();

    // The crossing carries events after the sweep
    z_limit = 0;
    wait_list_quiet();
    bus_write(ADDR_STATUS, LIST_EMPTIED);
    ones = list_ones;
    watch(0);
    wait_clk(60);
    unwatch();
    if (list_ones != ones) fail("STATUS.list_emptied was set after the reset sweep with no list emptied");
    z_limit = z_done + 1;
    watch(0);
    wait_list_quiet();
    unwatch();
    if (!list_known) fail("a list that emptied after the reset sweep did not set STATUS.list_emptied");
  endtask

  // A bus reset at its minimum length starting in each clk cycle around an empty list's first beat. The
  // pipeline's latency from z to the first beat is measured on the first vector, which ends no reset.
  task automatic test_bus_reset_sweep();
    int latency;
    load_case("thresholds");
    start_up();
    gaps(0, 1, 0, 1);
    configure(4);
    traffic(0);
    r_limit = vector_count;
    z_limit = z_done + 1;
    wait_list_quiet();
    latency = vector_first[z_done - 1] - z_cycle[z_done - 1];
    for (int pass = 0; pass < RESET_SWEEP_PASSES; pass++) begin
      for (int offset = -8; offset < 8; offset++) begin
        configure(4);
        bus_write(ADDR_STATUS, LIST_EMPTIED);
        z_limit = z_done + 1;
        wait_z(z_limit);
        wait_clk(latency + offset + pass);
        queue_status_reads(QUIET_READS);
        bus_reset_pulse();
        $display("bus reset sweep: offset %0d, bus reset from %0.3f to %0.3f ns, list_emptied first read 1 in read %0d after it",
                 offset + pass, bus_reset_ns, bus_release_ns, first_one());
        wait_list_quiet();
      end
    end
  endtask

  // Bus resets placed from well inside to just after each list-empty event, so that events fall before
  // hresetn goes low, between then and H0, and after H0 + 5 ns. With a clear, it takes effect at the first hclk
  // edge after the bound from the release, and every read after it must return 0. Without one, STATUS is read
  // QUIET_READS times from the release.
  task automatic test_bus_reset_held(bit clear);
    int latency;
    load_case("thresholds");
    start_up();
    gaps(0, 1, 0, 1);
    configure(4);
    traffic(0);
    r_limit = vector_count;
    z_limit = z_done + 1;
    wait_list_quiet();
    latency = vector_first[z_done - 1] - z_cycle[z_done - 1];
    for (int pass = 0; pass < RESET_SWEEP_PASSES; pass++) begin
      for (int offset = WINDOW_OFFSET; offset < 8; offset++) begin
        configure(4);
        bus_write(ADDR_STATUS, LIST_EMPTIED);
        z_limit = z_done + 1;
        wait_z(z_limit);
        wait_clk(latency + offset + pass);
        queue_status_reads(clear ? WINDOW_READS : QUIET_READS);
        bus_reset_pulse();
        if (clear) begin
          bus_write(ADDR_STATUS, LIST_EMPTIED);
          if (write_clear_ns < bus_release_ns + empty_bound_ns) fail("the clear took effect within the bound");
        end
        $display("bus reset %s: offset %0d, bus reset from %0.3f to %0.3f ns, list_emptied first read 1 in read %0d after it, clear at %0.3f ns",
                 clear ? "window" : "carry", offset + pass, bus_reset_ns, bus_release_ns, first_one(),
                 clear ? write_clear_ns : -1.0);
        if (clear) begin
          queue_status_reads(QUIET_READS);
          bus_run();
        end
        wait_list_quiet();
      end
    end
    $display("bus reset %s: %0d list-empty events held from between hresetn going low and H0", clear ? "window" : "carry",
             window_events);
  endtask

  // Power-up from the start state that +start gives (0 to 23): bits 0 to 2 are the crossing's flags, which the
  // probes set at time zero, and start / 8 says whether hresetn ends before, with or after rst_n. STATUS is read
  // in every hclk cycle from the first after hresetn ends, and list_emptied must read 0 until a list empties.
  task automatic test_powerup_flags();
    int order;
    order = start_state / 8;
    $display("power-up: start state %0d, hresetn ends %s rst_n", start_state,
             order == 0 ? "before" : order == 1 ? "with" : "after");
    load_case("thresholds");
    gaps(0, 1, 0, 1);
    bus_reset_left = order == 2 ? 3 * BUS_RESET_CYCLES : BUS_RESET_CYCLES;
    watch(0);

    // Both resets from time zero, each at least its minimum length
    case (order)
      0: begin
        while (hresetn !== 1'b1) @(negedge clk);
        wait_clk(10);
      end
      1: @(posedge hresetn);
      default: ;
    endcase
    while (low_run < CORE_RESET_CYCLES || $realtime < CORE_RESET_CYCLES * period_ns) @(negedge clk);
    if (order == 1 && hresetn !== 1'b1) fatal("hresetn did not end with rst_n");
    rst_n = 1'b1;
    epoch_release = cycle;
    if (order == 2 && hresetn !== 1'b0) fatal("hresetn ended before rst_n");
    while (hresetn !== 1'b1) @(negedge clk);
    wait_clk(80);
    unwatch();
    if (list_reads < 20) fail($sformatf("only %0d STATUS reads after power-up", list_reads));
    if (list_ones != 0) fail($sformatf("STATUS.list_emptied read 1 %0d times after power-up with no list emptied", list_ones));

    // Events after power-up, each seen within the bound
    configure(4);
    traffic(0);
    r_limit = vector_count;
    watch(1);
    for (int n = 0; n < POWERUP_EVENTS; n++) begin
      z_limit = z_done + 1;
      wait_z(z_limit);
      wait_clk(28 + draw() % 12);
    end
    wait_list_quiet();
    unwatch();
    if (latency_count < POWERUP_EVENTS / 2) begin
      fail($sformatf("only %0d of %0d list-empty events after power-up gave a latency", latency_count, POWERUP_EVENTS));
    end
  endtask

  // Each reset at its minimum length, alone and both together, idle and with list-empty events pending, with a
  // STATUS read in every hclk cycle from the first after the reset ends
  task automatic test_reset_access();
    int ones;
    load_case("thresholds");
    start_up();
    configure(4);
    gaps(0, 1, 0, 1);
    r_limit = 0;
    z_limit = 0;

    // Core reset alone, idle, with the bit clear and then set
    ones = list_ones;
    watch(0);
    core_reset_pulse();
    wait_clk(60);
    unwatch();
    if (list_ones != ones) fail("STATUS.list_emptied read 1 after an idle core reset with no list emptied");
    traffic(1);
    watch(0);
    wait_list_quiet();
    r_limit = 0;
    z_limit = 0;
    core_reset_pulse();
    wait_clk(60);
    unwatch();
    if (!list_known) fail("STATUS.list_emptied was lost in a core reset");

    // Core reset alone with events pending
    bus_write(ADDR_STATUS, LIST_EMPTIED);
    traffic(40);
    wait_outputs(12);
    watch(0);
    core_reset_pulse();
    wait_clk(60);
    z_limit = z_done;
    wait_list_quiet();
    unwatch();

    // Bus reset alone, idle, with the bit set
    queue_status_reads(QUIET_READS);
    bus_reset_pulse();
    if (count_ones() != 0) fail("STATUS.list_emptied read 1 after an idle bus reset");

    // Bus reset alone with events pending
    configure(4);
    traffic(z_done + 40);
    wait_outputs(out_index + 12);
    queue_status_reads(QUIET_READS);
    bus_reset_pulse();
    $display("bus reset in mid-traffic: list_emptied first read 1 in read %0d after it", first_one());
    z_limit = z_done;
    wait_list_quiet();
    bus_write(ADDR_STATUS, LIST_EMPTIED);

    // Both resets together, idle, with the bit set
    configure(4);
    traffic(z_done + 1);
    watch(0);
    wait_list_quiet();
    unwatch();
    r_limit = 0;
    z_limit = 0;
    if (!list_known) fail("a list that emptied did not set STATUS.list_emptied");
    queue_status_reads(QUIET_READS);
    bus_reset_left = BUS_RESET_CYCLES;
    @(negedge hresetn);
    fork
      core_reset_pulse();
      bus_run();
    join
    if (count_ones() != 0) fail("STATUS.list_emptied read 1 after both resets, idle");
    ones = list_ones;
    watch(0);
    wait_clk(60);
    unwatch();
    if (list_ones != ones) fail("STATUS.list_emptied was set after both resets, idle");

    // Both resets together with events pending
    configure(4);
    traffic(z_done + 40);
    wait_outputs(out_index + 12);
    r_limit = 0;
    z_limit = 0;
    queue_status_reads(QUIET_READS);
    bus_reset_left = BUS_RESET_CYCLES;
    @(negedge hresetn);
    fork
      core_reset_pulse();
      bus_run();
    join
    $display("both resets in mid-traffic: list_emptied first read 1 in read %0d after them", first_one());
    ones = list_ones;
    watch(0);
    wait_clk(60);
    unwatch();
    if (list_ones != ones) fail("STATUS.list_emptied was set again well after both resets");
    traffic(8);
    drain();
  endtask

  // Core reset against a capture
  // Both cases place the reset with the probes of the RTL's crossing, so they stop at once without them.
`ifdef MLD_TOP_PROBES
`ifndef MLD_TOP_NETLIST
`define MLD_TOP_RACE_PROBES
`endif
`endif

  // rst_n low for exactly the minimum length from wherever in the cycle it falls, so that the synchronizer
  // samples it low at eight edges. core_reset_pulse holds it until a falling clk edge, one edge longer unless it
  // fell at one.
  task automatic core_reset_minimum();
    core_reset_begin();
    #(core_reset_at + CORE_RESET_CYCLES * period_ns - $realtime);
    rst_n = 1'b1;
    epoch_release = cycle;
  endtask

  // Review row G6. The core reset falls against a capture whose acknowledge the hclk side sees at its last chance,
  // as the reset returns it to 0, so that the hclk side starts two transfers and loads the snapshot twice while
  // the core is in reset. The first of their requests must show in the core's synchronized request before the
  // capture's wait ends at F3 + 11. The first reset has no delay on the crossing paths and the capture at E3, and
  // the hclk edge that sees the toggle comes 2 to 7 ps before E4. The second has both paths at their bound of one
  // core period and the capture one edge before E3, and that edge comes 1 to 6 ps before the delayed acknowledge
  // falls again, one period after E4. The third adds the three late resolutions that the specification allows:
  // the acknowledge synchronizer one hclk edge late, the request synchronizer one clk edge late and the reset
  // synchronizer one edge late at the fall, so that the crossing sees seven cycles of reset. The capture is at E3,
  // the hclk edge that sees the acknowledge comes 1 or 2 ps before its delayed fall, and the first request reaches
  // the synchronized request three edges before the wait ends. With a delta of 6 ps it comes one edge sooner, and
  // the eight-cycle wait of releases 1.0 to 1.3 passes; at 5 ps its delayed toggle meets a clk edge exactly, so
  // the window stops at 4 ps.
  task automatic test_reset_race();
`ifdef MLD_TOP_RACE_PROBES
    real delta;
    real e3;
    real f3;
    real first_capture;
    real request_seen;
    bit capture_found;
    bit event_at_e3;
    int starts;
    bit found;
    real margin_min;
    load_case("thresholds");
    start_up();
    configure(pick(0));
    gaps(0, 1, 0, 1);
    margin_min = NEVER_NS;
    for (int trial = 0; trial < RACE_RESETS; trial++) begin
      int edges_before;
      real delta_high;
      real wait_end;
      edges_before = trial == 1 ? 1 : 0;
      delta_high = trial == 2 ? RACE_LATE_DELTA_HIGH_NS : RACE_DELTA_HIGH_NS;
      if (trial == 0) probe_crossing_paths(0.0, 0.0);
      else probe_crossing_paths(period_ns, period_ns);
      if (trial == 2) probe_late_edges(1, 1, 1);
      probe_reset_against_capture(edges_before, RACE_DELTA_LOW_NS, delta_high, 0, found, delta);
      if (!found) fatal($sformatf("reset race %0d: no request toggle came %0.4f to %0.4f ns before a clk edge", trial,
                                  RACE_DELTA_LOW_NS, delta_high));
      core_reset_minimum();
      wait_clk(CAPTURE_WAIT + 24);
      probe_race_result(edges_before, e3, f3, capture_found, event_at_e3, first_capture, starts, request_seen);
      wait_end = f3 + CAPTURE_WAIT * period_ns;
      $display("reset race %0d: request toggle %0.3f ns before a clk edge, capture %0d edges before E3 at %0.3f ns, F3 at %0.3f ns, %0d transfer starts after E3, request seen at %0.3f ns, first capture after the wait at %0.3f ns (F3 + %0d)",
               trial, delta, edges_before, e3, f3, starts, request_seen, first_capture,
               $rtoi((first_capture - f3) / period_ns + 0.5));
      if (!capture_found) fail($sformatf("reset race %0d: no capture fell %0d edges before E3", trial, edges_before));
      if (starts == 0) fail($sformatf("reset race %0d: the hclk side started no transfer on the acknowledge that the reset cut short", trial));
      if (first_capture == NEVER_NS) fail($sformatf("reset race %0d: no capture after the wait", trial));
      if (request_seen >= first_capture) begin
        fail($sformatf("reset race %0d: the request started on the cut-short acknowledge reached the synchronized request at %0.3f ns, not before the first capture at %0.3f ns",
                       trial, request_seen, first_capture));
      end else if (request_seen > wait_end - period_ns / 2.0) begin
        fail($sformatf("reset race %0d: the request started on the cut-short acknowledge reached the synchronized request at %0.3f ns, not before the wait ended at %0.3f ns (F3 + %0d)",
                       trial, request_seen, wait_end, CAPTURE_WAIT));
      end else begin
        $display("reset race %0d: the request showed %0.3f ns (%0d clk periods) before the wait ended at F3 + %0d", trial,
                 wait_end - request_seen, $rtoi((wait_end - request_seen) / period_ns + 0.5), CAPTURE_WAIT);
        if (wait_end - request_seen < margin_min) margin_min = wait_end - request_seen;
      end
    end
    if (margin_min < NEVER_NS) $display("FIGURE reset_race_margin_ns %0.3f", margin_min);

    // Vectors after the resets use the programmed set
    probe_late_edges(0, 0, 0);
    probe_crossing_paths(0.0, 0.0);
    traffic(8);
    drain();
`else
    fatal("the reset race case needs the probes of the RTL's crossing (MLD_TOP_PROBES)");
`endif
  endtask

  // The E3 cut-short case of Empty lists. A list-empty event is pending when the hclk side toggles the request,
  // and the core reset falls so that the capture that answers it, and takes the event, comes at E3. The
  // acknowledge path is at its bound of one core period, so the hclk edge after the capture comes before the
  // toggle reaches the synchronizer, and the reset has returned the acknowledge to 0 by the edge after that. In
  // zero-delay RTL at 833 ps the hclk side sees every such toggle, so the delay is needed to meet the case. The
  // event then waits in the flag until the first capture after the reset's wait lets the hclk side take it. STATUS
  // is read in every hclk cycle, and the bit must be set no later than the wait and four hclk periods after F3.
  task automatic test_cut_short();
`ifdef MLD_TOP_RACE_PROBES
    real delta;
    real e3;
    real f3;
    real first_capture;
    real request_seen;
    bit capture_found;
    bit event_at_e3;
    int starts;
    bit found;
    real bound;
    real deadline;
    bit set_seen;
    real set_ns;
    real latency;
    real latency_worst;
    real previous_ns;
    bit previous_zero;
    int cases;
    load_case("thresholds");
    start_up();
    configure(4);
    gaps(0, 1, 0, 1);
    traffic(0);
    r_limit = vector_count;
    probe_crossing_paths(period_ns, 0.0);
    bound = CAPTURE_WAIT * period_ns + 4.0 * HCLK_PERIOD_NS;
    latency_worst = 0.0;
    cases = 0;
    for (int attempt = 0; attempt < CUT_SHORT_ATTEMPTS && cases < CUT_SHORT_CASES; attempt++) begin
      // The vector's start moves against the handshake, which repeats every two transfers
      bus_write(ADDR_STATUS, LIST_EMPTIED);
      watch(0);
      wait_clk(draw() % 24);
      z_limit = z_done + 1;
      probe_reset_against_capture(0, CUT_SHORT_DELTA_LOW_NS, CUT_SHORT_DELTA_HIGH_NS, 1, found, delta);
      if (!found) begin
        $display("cut short: the event left on a capture outside the window, attempt %0d", attempt);
        wait_list_quiet();
        unwatch();
        continue;
      end
      core_reset_minimum();

      // First read of the bit as 1, with the read before it in the previous hclk cycle, up to the read whose data
      // phase starts one hclk period past the bound. A later read of 1 would come from a later event.
      @(posedge dut.core_rst_n_q);
      deadline = $realtime + bound + HCLK_PERIOD_NS;
      previous_ns = status_last_ns;
      previous_zero = status_last_zero;
      while (!list_known && status_last_ns < deadline - 0.0005 && $realtime < deadline + 2.0 * HCLK_PERIOD_NS) begin
        previous_ns = status_last_ns;
        previous_zero = status_last_zero;
        @(negedge hclk);
      end
      set_ns = status_last_ns;
      set_seen = list_known && set_ns < deadline + 0.0005;
      wait_clk(4);
      probe_race_result(0, e3, f3, capture_found, event_at_e3, first_capture, starts, request_seen);
      if (!capture_found || !event_at_e3 || starts != 0) begin
        $display("cut short: attempt %0d did not meet the case (capture at E3 %0d, event at E3 %0d, %0d transfer starts before the first capture after the wait)",
                 attempt, capture_found, event_at_e3, starts);
        wait_list_quiet();
        unwatch();
        continue;
      end
      cases++;
      if (first_capture > f3 + CAPTURE_WAIT * period_ns + 0.0005 || first_capture < f3 + CAPTURE_WAIT * period_ns - 0.0005) begin
        fail($sformatf("cut short: the first capture after the reset came at %0.3f ns, F3 + %0.1f, not at the end of the wait at F3 + %0d",
                       first_capture, (first_capture - f3) / period_ns, CAPTURE_WAIT));
      end
      if (!set_seen) begin
        fail($sformatf("STATUS.list_emptied was not set by the bound in the E3 cut-short case, no read of 1 within %0.3f ns of F3 at %0.3f ns, the bound and one hclk period",
                       deadline - f3, f3));
      end else begin
        latency = set_ns - f3;
        if (latency > latency_worst) latency_worst = latency;
        $display("cut short %0d: toggle %0.3f ns before a clk edge, capture and event at E3 %0.3f ns, F3 at %0.3f ns, first capture after the wait at F3 + %0d, list_emptied set at %0.3f ns, %0.3f ns after F3, bound %0.3f ns",
                 cases, delta, e3, f3, $rtoi((first_capture - f3) / period_ns + 0.5), set_ns, latency, bound);
        if (!previous_zero || set_ns - previous_ns > HCLK_PERIOD_NS + 0.0005) begin
          fail($sformatf("the STATUS read before the first 1 at %0.3f ns was not a 0 one hclk cycle earlier", set_ns));
        end
        if (latency > bound + 0.0005) begin
          fail($sformatf("STATUS.list_emptied was set %0.3f ns after F3 in the E3 cut-short case, the bound is %0.3f ns",
                         latency, bound));
        end
      end
      wait_list_quiet();
      unwatch();
    end
    if (cases < CUT_SHORT_CASES) fail($sformatf("the E3 cut-short case was met %0d times in %0d attempts, %0d needed", cases,
                                                CUT_SHORT_ATTEMPTS, CUT_SHORT_CASES));
    $display("FIGURE cut_short_latency_ns %0.3f", latency_worst);
`else
    fatal("the cut-short case needs the probes of the RTL's crossing (MLD_TOP_PROBES)");
`endif
  endtask

`ifdef MLD_TOP_PROBES
`include "mld_top_probes.svh"
`endif

  // Run

  initial begin
    // Every input is defined from time zero
    clk = 1'b0;
    hclk = 1'b0;
    rst_n = 1'b0;
    hresetn = 1'b0;
    r_valid = 1'b0;
    r_data = '0;
    z_valid = 1'b0;
    z_data = '0;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = SIZE_WORD;
    ahb_hwdata = '0;
    scan_en = 1'b0;
    scan_in = '0;
    scan_en_value = 1'b0;
    scan_en_clk_edges = 0;
    scan_en_hclk_edges = 0;
    scan_en_moved = 0;

    errors = 0;
    diagnosed = 0;
    cycle = 0;
    low_run = 0;
    high_run = 0;
    last_low_run = 0;
    rst_n_fall_late = 0;
    quiet_now = 0;
    quiet_prev = 0;
    reset_acted = 0;
    quiet_seen = 0;
    epoch = 0;
    epoch_release = 0;
    epoch_commit = 0;
    src_run = 0;
    src_abort = 0;
    r_limit = 0;
    z_limit = 0;
    gaps(0, 1, 0, 1);
    restart_sources();
    out_beat = 0;
    out_index = 0;
    out_first = 0;
    hold_armed = 0;
    checked = 0;
    free_count = 0;
    free_latency_max = 0;
    latency_max = 0;
    used_commit = 0;
    status_guard = SET_SETTLE;
    bus_in_reset = 0;
    bus_edges = 0;
    bus_committed = 0;
    phase_valid = 0;
    driven_select = 0;
    bus_driven = 0;
    bus_completed = 0;
    bus_reset_left = 6;
    empty_open = 0;
    window_open = 0;
    window_at = 0.0;
    window_events = 0;
    list_clear_ns = 0.0;
    write_clear_ns = -1.0;
    bus_reset_ns = -1.0;
    bus_release_ns = -1.0;
    core_fall_ns = -1.0;
    list_known = 0;
    bus_low_edge = 1;
    core_low_edge = 1;
    first_beat_ns = 0.0;
    status_last_ns = -1.0;
    status_last_zero = 0;
    list_reads = 0;
    list_ones = 0;
    latency_count = 0;
    latency_max_ns = 0.0;
    latency_min_ns = 0.0;
    watch_status = 0;
    watch_clear = 0;
    watch_clear_due = 0;
    default_set = -1;
    vector_count = 0;
    set_count = 0;
    for (int l = 0; l < DIMS; l++) shadow_level[l] = '1;

    // Plusargs
    if (!$value$plusargs("test=%s", test)) test = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.909;
    // clk may start late at power-up (a clock source that is not yet running)
    if (!$value$plusargs("clk_start_ns=%f", clk_start_ns)) clk_start_ns = 0.0;
    if (!$value$plusargs("cases=%s", case_root)) case_root = "tests/cases/top";
    if (!$value$plusargs("start=%d", start_state)) begin
      start_state = seed;
      for (int i = 0; i < test.len(); i++) start_state += int'(test[i]);
    end
    start_state = start_state % START_STATES;
    // The specification's bound from a list-empty event (its first beat's edge) to STATUS, and the latest that an
    // event from before a core reset can still arrive after rst_n falls (five clk edges to the last capture, 4 hclk)
    empty_bound_ns = 8.0 * HCLK_PERIOD_NS + 5.0 * period_ns;
    empty_reach_ns = 4.0 * HCLK_PERIOD_NS + 5.0 * period_ns;
    scan_en_glitch = $test$plusargs("scan_en_glitch");

    // Seeds and the hclk phase follow the run's name
    main_random = 32'h9E37_79B9 ^ seed;
    for (int i = 0; i < test.len(); i++) main_random = next_random(main_random ^ 32'(test[i]));
    if (main_random == 0) main_random = 1;
    r_random = next_random(main_random ^ 32'h5151);
    z_random = next_random(main_random ^ 32'h7A7A);
    hclk_phase_ns = 0.1 + real'(main_random % 2300) / 1000.0;
    // A directed case may pin the hclk phase, which otherwise follows the run's name
    if ($value$plusargs("hclk_phase_ns=%f", hclk_phase_ns)) begin
      if (hclk_phase_ns <= 0.0 || hclk_phase_ns > HCLK_PERIOD_NS) begin
        fatal($sformatf("+hclk_phase_ns=%0.3f is outside (0, %0.3f]", hclk_phase_ns, HCLK_PERIOD_NS));
      end
    end
    clk_high_ns = $floor(period_ns * 500.0) / 1000.0;
    $display("test %s seed %0d: clk %0.3f ns, hclk 2.500 ns with its first edge at %0.3f ns", test, seed, period_ns,
             hclk_phase_ns);
    if (clk_start_ns > 0.0) $display("clk starts at %0.3f ns", clk_start_ns);

    fork
      begin
        #(clk_start_ns);
        forever begin
          #(period_ns - clk_high_ns);
          clk = 1'b1;
          #(clk_high_ns);
          clk = 1'b0;
        end
      end
      begin
        #(hclk_phase_ns);
        forever begin
          hclk = 1'b1;
          #1.25;
          hclk = 1'b0;
          #1.25;
        end
      end
      begin
        #200000;
        fatal("watchdog: the test did not finish within 200 us");
      end
      // scan_en high for one clk cycle, driven between rising edges, to see its hold check fail
      if (scan_en_glitch) begin
        repeat (SCAN_EN_GLITCH_CYCLE) @(negedge clk);
        scan_en = 1'b1;
        @(negedge clk);
        scan_en = 1'b0;
      end
    join_none

    case (test)
      "workload": test_workload();
      "random": test_random();
      "special": test_special();
      "chunks": test_chunks();
      "thresholds": test_thresholds();
      "idle_config": test_idle_config();
      "core_reset": test_core_reset();
      "bus_reset": test_bus_reset();
      "both_resets": test_both_resets();
      "single": test_single();
      "powerup": test_powerup();
      "list_emptied": test_list_emptied();
      "reset_sweep": test_reset_sweep();
      "powerup_flags": test_powerup_flags();
      "reset_access": test_reset_access();
      "bus_reset_sweep": test_bus_reset_sweep();
      "bus_reset_window": test_bus_reset_held(1);
      "bus_reset_carry": test_bus_reset_held(0);
      "reset_race": test_reset_race();
      "cut_short": test_cut_short();
      default: fatal($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

endmodule
