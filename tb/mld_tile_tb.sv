// Self-checking testbench of one tile against the model's case files
module mld_tile_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import mld_pkg::BEATS;
  import mld_pkg::EW;

  // Specification figures
  localparam int LATENCY = BEATS + 8;
  localparam int RESET_CYCLES = 4;

  // Case file layout
  localparam string CASE_ROOT = "tests/cases/tile/";
  localparam int IN_W = 708;
  localparam int CFG_W = 32;
  localparam int PATH_W = 24;
  localparam int MAX_RECORDS = 8192;

  // Records are read wider than the widest file, and every entry is preset with its top bit set, so an
  // entry that the file did not fill is told apart from any real record.
  localparam int MEM_W = IN_W + 4;
  localparam logic [MEM_W-1:0] UNREAD = {1'b1, {(MEM_W - 1){1'b0}}};

  // Checking
  localparam int MAX_REPORTS = 30;
  localparam int MISSING_SLACK = 4;
  localparam int DRAIN_CYCLES = LATENCY + BEATS + MISSING_SLACK + 4;

  // Ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [3:0] scan_in = '0;
  logic [3:0] scan_out;

  logic west_valid = 1'b0;
  logic west_first = 1'b0;
  logic [2:0] west_level = '0;
  logic [7:0] west_tag = '0;
  logic [5:0] west_slot = '0;
  logic west_mark = 1'b0;
  logic [255:0] west_surv = '0;
  logic [431:0] west_r = '0;

  logic east_valid;
  logic east_first;
  logic [2:0] east_level;
  logic [7:0] east_tag;
  logic [5:0] east_slot;
  logic east_mark;
  logic [255:0] east_surv;
  logic [431:0] east_r;

  logic path_valid;
  logic [5:0] path_slot;
  logic [2:0] path_beat;
  logic [2*EW-1:0] path_entry;

  logic [15:0] cfg_threshold = 16'hFFFF;
  logic [15:0] cfg_margin = 16'hFFFF;

  mld_tile dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .west_valid   (west_valid),
    .west_first   (west_first),
    .west_level   (west_level),
    .west_tag     (west_tag),
    .west_slot    (west_slot),
    .west_mark    (west_mark),
    .west_surv    (west_surv),
    .west_r       (west_r),
    .east_valid   (east_valid),
    .east_first   (east_first),
    .east_level   (east_level),
    .east_tag     (east_tag),
    .east_slot    (east_slot),
    .east_mark    (east_mark),
    .east_surv    (east_surv),
    .east_r       (east_r),
    .path_valid   (path_valid),
    .path_slot    (path_slot),
    .path_beat    (path_beat),
    .path_entry   (path_entry),
    .cfg_threshold(cfg_threshold),
    .cfg_margin   (cfg_margin)
  );

  // Run state
  int unsigned cycle = 0;
  int unsigned deadline = 20000;
  string test_name = "";
  string phase = "start";
  int unsigned errors = 0;
  int unsigned reports = 0;
  int unsigned beats_checked = 0;
  int unsigned beats_flushed = 0;

  task automatic error(input string message);
    errors++;
    if (reports < MAX_REPORTS) begin
      $display("ERROR cycle %0d, %s: %s", cycle, phase, message);
    end
    if (reports == MAX_REPORTS) begin
      $display("ERROR further errors are counted, not printed");
    end
    reports++;
  endtask

  // Clock
  // The period comes from +period_ns. Both phases are whole picoseconds and add up to the period.
  real period_ns = 0.909;
  real high_ns;
  real low_ns;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      $display("note: no +period_ns, clock period %0.3f ns", period_ns);
    end
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    low_ns = period_ns - high_ns;
    forever begin
      #(low_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  // Cycle count and watchdog
  // Cycle n starts at the n-th rising edge. The bench drives inputs and judges outputs at falling edges.
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > deadline) begin
      $display("BENCH FAIL: watchdog at cycle %0d (%s)", cycle, phase);
      $finish;
    end
  end

  // Reset as the tile sees it
  // reset_seen[0] is rst_n low at the edge that started this cycle, reset_seen[1] at the edge before.
  // The tile's own reset stage makes reset_seen[1] the cycle from which the outputs must be low.
  logic [1:0] reset_seen = 2'b00;

  always @(posedge clk) begin
    reset_seen <= {reset_seen[0], ~rst_n};
  end

  // Pseudo-random source
  // A local xorshift keeps the gaps and fill values the same in every simulator for one +seed.
  int unsigned random_state = 32'h2545_F491;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // Case files
  logic [MEM_W-1:0] in_records [0:MAX_RECORDS];
  logic [MEM_W-1:0] east_records [0:MAX_RECORDS];
  logic [MEM_W-1:0] path_records [0:MAX_RECORDS];
  logic [MEM_W-1:0] cfg_records [0:MAX_RECORDS];

  string case_name = "";
  int case_vectors = 0;

  function automatic logic [MEM_W-1:0] record_of(input int file, input int index);
    case (file)
      0: return in_records[index];
      1: return east_records[index];
      2: return path_records[index];
      default: return cfg_records[index];
    endcase
  endfunction

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return 0;
    end
    $fclose(handle);
    return 1;
  endfunction

  // Reads one file of the case and returns its record count, or -1 when it is unusable.
  task automatic read_case_file(input int file, input string name, input int width, output int count);
    string path;
    logic [MEM_W-1:0] header;
    logic [MEM_W-1:0] record;

    path = {CASE_ROOT, case_name, "/", name};
    count = -1;
    if (!file_exists(path)) begin
      error($sformatf("case file %s is missing", path));
      return;
    end

    for (int n = 0; n <= MAX_RECORDS; n++) begin
      case (file)
        0: in_records[n] = UNREAD;
        1: east_records[n] = UNREAD;
        2: path_records[n] = UNREAD;
        default: cfg_records[n] = UNREAD;
      endcase
    end
    case (file)
      0: $readmemh(path, in_records);
      1: $readmemh(path, east_records);
      2: $readmemh(path, path_records);
      default: $readmemh(path, cfg_records);
    endcase

    header = record_of(file, 0);
    if (header[MEM_W-1] || header == '0) begin
      error($sformatf("case file %s is empty", path));
      return;
    end
    if (header > MEM_W'(MAX_RECORDS)) begin
      error($sformatf("case file %s holds %0d records, the bench takes %0d", path, header, MAX_RECORDS));
      return;
    end
    for (int n = 1; n <= int'(header); n++) begin
      record = record_of(file, n);
      if (record[MEM_W-1]) begin
        error($sformatf("case file %s ends after %0d of %0d records", path, n - 1, header));
        return;
      end
      if ((record >> width) != '0) begin
        error($sformatf("case file %s record %0d is wider than %0d bits", path, n, width));
        return;
      end
    end
    if (int'(header) < MAX_RECORDS && !record_of(file, int'(header) + 1)[MEM_W-1]) begin
      error($sformatf("case file %s holds more records than its count %0d", path, header));
      return;
    end
    count = int'(header);
  endtask

  localparam string FILE_NAMES [4] = '{"in.hex", "east.hex", "path.hex", "cfg.hex"};
  localparam int FILE_WIDTHS [4] = '{IN_W, IN_W, PATH_W, CFG_W};

  // Beat record fields: {2'b0, mark, level, tag, slot, surv, r}
  function automatic logic beat_mark(input logic [MEM_W-1:0] record);
    return record[705];
  endfunction

  function automatic logic [2:0] beat_level(input logic [MEM_W-1:0] record);
    return record[704:702];
  endfunction

  function automatic logic [7:0] beat_tag(input logic [MEM_W-1:0] record);
    return record[701:694];
  endfunction

  function automatic logic [5:0] beat_slot(input logic [MEM_W-1:0] record);
    return record[693:688];
  endfunction

  function automatic logic [255:0] beat_surv(input logic [MEM_W-1:0] record);
    return record[687:432];
  endfunction

  function automatic logic [431:0] beat_row(input logic [MEM_W-1:0] record);
    return record[431:0];
  endfunction

  function automatic logic [31:0] vector_cfg(input int vector);
    logic [MEM_W-1:0] record;
    record = cfg_records[vector + 1];
    return record[31:0];
  endfunction

  function automatic logic [MEM_W-1:0] in_beat(input int vector, input int beat);
    return in_records[vector * BEATS + beat + 1];
  endfunction

  // Loads a case and checks that its files agree with each other and with the port rules.
  task automatic load_case(input string name, output bit usable);
    int in_count;
    int east_count;
    int path_count;
    int cfg_count;
    int counts [4];
    logic [MEM_W-1:0] first;
    logic [MEM_W-1:0] beat;

    case_name = name;
    phase = {"case ", name};
    usable = 0;
    for (int file = 0; file < 4; file++) begin
      read_case_file(file, FILE_NAMES[file], FILE_WIDTHS[file], counts[file]);
      if (counts[file] < 0) begin
        return;
      end
    end
    in_count = counts[0];
    east_count = counts[1];
    path_count = counts[2];
    cfg_count = counts[3];
    if (in_count % BEATS != 0) begin
      error($sformatf("in.hex holds %0d beats, not whole vectors of %0d", in_count, BEATS));
      return;
    end
    case_vectors = in_count / BEATS;
    if (east_count != in_count || path_count != in_count || cfg_count != case_vectors) begin
      error($sformatf("record counts disagree: in %0d, east %0d, path %0d, cfg %0d",
                      in_count, east_count, path_count, cfg_count));
      return;
    end

    for (int v = 0; v < case_vectors; v++) begin
      first = in_beat(v, 0);
      for (int b = 1; b < BEATS; b++) begin
        beat = in_beat(v, b);
        if (beat[705:688] != first[705:688] || beat_row(beat) != beat_row(first)) begin
          error($sformatf("in.hex vector %0d changes its context or R row at beat %0d", v, b));
          return;
        end
      end
      if (v > 0 && !beat_mark(first) && vector_cfg(v) != vector_cfg(v - 1)) begin
        error($sformatf("cfg.hex changes at vector %0d, which is not marked", v));
        return;
      end
    end
    usable = 1;
  endtask

  // Expected beats
  // Every beat driven on west_ books the output beat due LATENCY cycles later. Outputs are matched to
  // bookings in order, so a wrong latency shows as such and the data are still compared.
  typedef struct {
    int record;
    int vector;
    int beat;
    int unsigned due;
  } booking_t;

  booking_t bookings [$];
  int unsigned last_beat_cycle = 0;
  int first_latency = -1;
  int unsigned last_output_cycle = 0;

  // Output judging
  bit judging = 0;
  bit hold_armed = 0;
  bit east_seen = 0;
  logic [IN_W-1:0] held_east;
  logic [22:0] held_path;

  function automatic logic [IN_W-1:0] east_now();
    return {1'b0, east_first, east_mark, east_level, east_tag, east_slot, east_surv, east_r};
  endfunction

  function automatic logic [22:0] path_now();
    return {path_slot, path_beat, 14'(path_entry)};
  endfunction

  task automatic compare_beat(input booking_t booking);
    logic [MEM_W-1:0] expected;
    logic [MEM_W-1:0] path_expected;
    string where;

    expected = east_records[booking.record];
    path_expected = path_records[booking.record];
    where = $sformatf("vector %0d beat %0d", booking.vector, booking.beat);

    if (booking.due != cycle) begin
      error($sformatf("%s: output beat in cycle %0d, due in cycle %0d (latency %0d, expected %0d)",
                      where, cycle, booking.due, int'(cycle) - int'(booking.due) + LATENCY, LATENCY));
    end
    if (booking.beat > 0 && last_beat_cycle != cycle - 1) begin
      error($sformatf("%s: not contiguous with beat %0d in cycle %0d", where, booking.beat - 1, last_beat_cycle));
    end
    if (east_first !== (booking.beat == 0)) begin
      error($sformatf("%s: east_first %b", where, east_first));
    end
    if (east_mark !== beat_mark(expected)) begin
      error($sformatf("%s: east_mark %b, expected %b", where, east_mark, beat_mark(expected)));
    end
    if (east_level !== beat_level(expected)) begin
      error($sformatf("%s: east_level %0d, expected %0d", where, east_level, beat_level(expected)));
    end
    if (east_tag !== beat_tag(expected)) begin
      error($sformatf("%s: east_tag %h, expected %h", where, east_tag, beat_tag(expected)));
    end
    if (east_slot !== beat_slot(expected)) begin
      error($sformatf("%s: east_slot %h, expected %h", where, east_slot, beat_slot(expected)));
    end
    for (int w = 0; w < 2; w++) begin
      if (east_surv[128*w +: 128] !== beat_surv(expected)[128*w +: 128]) begin
        error($sformatf("%s: survivor %0d is %h, expected %h", where, 2 * booking.beat + w,
                        east_surv[128*w +: 128], beat_surv(expected)[128*w +: 128]));
      end
    end
    if (east_r !== beat_row(expected)) begin
      error($sformatf("%s: east_r is %h, expected %h", where, east_r, beat_row(expected)));
    end
    if (path_now() !== path_expected[22:0]) begin
      error($sformatf("%s: path slot %h beat %0d entry %h, expected slot %h beat %0d entry %h", where,
                      path_slot, path_beat, path_entry,
                      path_expected[22:17], path_expected[16:14], path_expected[13:0]));
    end
  endtask

  always @(negedge clk) begin
    booking_t booking;

    // Nothing is judged until the reset has reached the outputs once.
    if (!judging && cycle >= 2 && reset_seen[1]) begin
      judging = 1;
    end

    if (judging && reset_seen[1]) begin
      // In reset: beats that went in before the reset released are lost, and both valids must be low.
      while (bookings.size() > 0 && bookings[0].due < cycle + LATENCY) begin
        booking = bookings.pop_front();
        beats_flushed++;
      end
      hold_armed = 0;
      if (east_valid !== 1'b0) begin
        error($sformatf("east_valid is %b in reset", east_valid));
      end
      if (path_valid !== 1'b0) begin
        error($sformatf("path_valid is %b in reset", path_valid));
      end
    end else if (judging) begin
      if ($isunknown({east_valid, path_valid})) begin
        error($sformatf("east_valid %b, path_valid %b", east_valid, path_valid));
      end else if (east_valid !== path_valid) begin
        error($sformatf("east_valid %b and path_valid %b differ", east_valid, path_valid));
      end

      while (bookings.size() > 0 && bookings[0].due + MISSING_SLACK < cycle) begin
        booking = bookings.pop_front();
        error($sformatf("vector %0d beat %0d, due in cycle %0d, never came out", booking.vector, booking.beat, booking.due));
      end

      if (east_valid === 1'b1) begin
        if (bookings.size() == 0) begin
          error("east_valid with no beat due");
        end else begin
          booking = bookings.pop_front();
          compare_beat(booking);
          beats_checked++;
          if (first_latency < 0 && booking.beat == 0) begin
            first_latency = int'(cycle) - int'(booking.due) + LATENCY;
          end
        end
        last_beat_cycle = cycle;
        last_output_cycle = cycle;
        held_east = east_now();
        held_path = path_now();
        hold_armed = 1;
        east_seen = 1;
      end else if (hold_armed) begin
        if (east_now() !== held_east) begin
          error("east_ outputs changed while east_valid is low");
        end
        if (path_now() !== held_path) begin
          error("path_ outputs changed while path_valid is low");
        end
      end
    end
  end

  // Driving
  int unsigned mark_clear = 0;
  bit fill_idle = 0;
  bit cfg_started = 0;

  // Random values on every west_ input but west_valid
  task automatic drive_random();
    int unsigned bits;
    bits = next_random();
    west_first = bits[0];
    west_mark = bits[1];
    west_level = bits[4:2];
    west_tag = bits[12:5];
    west_slot = bits[18:13];
    for (int i = 0; i < 8; i++) begin
      west_surv[32*i +: 32] = next_random();
    end
    for (int i = 0; i < 27; i++) begin
      west_r[16*i +: 16] = 16'(next_random());
    end
  endtask

  task automatic drive_idle();
    west_valid = 1'b0;
    if (fill_idle) begin
      drive_random();
    end
  endtask

  task automatic drive_beat(input int vector, input int beat);
    logic [MEM_W-1:0] record;
    booking_t booking;

    record = in_beat(vector, beat);
    west_valid = 1'b1;
    west_first = (beat == 0);
    west_mark = beat_mark(record);
    west_level = beat_level(record);
    west_tag = beat_tag(record);
    west_slot = beat_slot(record);
    west_surv = beat_surv(record);
    west_r = beat_row(record);

    booking.record = vector * BEATS + beat + 1;
    booking.vector = vector;
    booking.beat = beat;
    booking.due = cycle + LATENCY;
    bookings.push_back(booking);
  endtask

  // Sends the first beats of a vector, normally all. A marked vector brings its own cfg_ values, which
  // then stay until the next mark. cfg_ must hold from a marked vector's first beat in to its first beat
  // out, so a mark waits for the one before to clear (the cases keep marks a latency apart, so it never
  // waits). The first case of a run sets cfg_ from its first vector, and later cases find the last set
  // of the case before, which their vectors ahead of the first mark must ignore.
  task automatic send_vector(input int vector, input int beats);
    logic [31:0] set;
    bit mark;

    mark = beat_mark(in_beat(vector, 0));
    if (!cfg_started) begin
      set = vector_cfg(0);
      cfg_threshold = set[15:0];
      cfg_margin = set[31:16];
      cfg_started = 1;
    end
    while (mark && cycle < mark_clear) begin
      @(negedge clk);
      drive_idle();
    end
    for (int b = 0; b < beats; b++) begin
      @(negedge clk);
      if (b == 0 && mark) begin
        set = vector_cfg(vector);
        cfg_threshold = set[15:0];
        cfg_margin = set[31:16];
        mark_clear = cycle + LATENCY + 1;
      end
      drive_beat(vector, b);
    end
  endtask

  // Reset for the specification's minimum time, followed by the cycle that the tile's own reset stage
  // adds. With random_beats west_ carries random beats throughout, which the tile must ignore. The next
  // vector can start in the cycle after this task returns, the first that the tile takes.
  task automatic reset_tile(input bit random_beats);
    for (int n = 0; n < RESET_CYCLES + 1; n++) begin
      @(negedge clk);
      rst_n = (n == RESET_CYCLES);
      west_valid = random_beats && next_random() % 4 != 0;
      if (random_beats) begin
        drive_random();
      end
    end
    mark_clear = 0;
  endtask

  // Plays a case: its vectors with random idle gaps of up to gap_limit cycles, then a drain that asks for
  // every booked beat. A cut case stops instead in mid-vector, once its first mark has come out, for the
  // reset that follows.
  task automatic play_case(input string name, input int gap_limit, input bit cut);
    bit usable;
    int cut_vector;
    int beats;
    int unsigned checked_before;
    int unsigned wait_until;

    load_case(name, usable);
    if (!usable) begin
      return;
    end
    deadline = cycle + case_vectors * (BEATS + gap_limit + LATENCY) + 4 * DRAIN_CYCLES + 100;
    checked_before = beats_checked;

    cut_vector = -1;
    for (int v = 0; cut && v < case_vectors && cut_vector < 0; v++) begin
      if (beat_mark(in_beat(v, 0))) begin
        cut_vector = v + (LATENCY + BEATS - 1) / BEATS + 1;
      end
    end
    if (cut && (cut_vector < 0 || cut_vector >= case_vectors)) begin
      error($sformatf("case %s has no mark early enough to cut after it", name));
      return;
    end

    for (int v = 0; v < case_vectors; v++) begin
      if (gap_limit > 0 && next_random() % 2 == 0) begin
        repeat (next_random() % (gap_limit + 1)) begin
          @(negedge clk);
          drive_idle();
        end
      end
      beats = (v == cut_vector) ? BEATS / 2 : BEATS;
      send_vector(v, beats);
      if (v == cut_vector) begin
        if (!east_seen || cycle - last_output_cycle > 2) begin
          error("no output beat was leaving when the reset was asserted");
        end
        $display("case %s: cut by a reset in vector %0d, %0d output beats checked", name, v,
                 beats_checked - checked_before);
        return;
      end
    end

    wait_until = cycle + DRAIN_CYCLES;
    while (cycle < wait_until) begin
      @(negedge clk);
      drive_idle();
    end
    if (bookings.size() != 0) begin
      error($sformatf("%0d beats still booked after the drain", bookings.size()));
      bookings.delete();
    end
    if (beats_checked - checked_before != case_vectors * BEATS) begin
      error($sformatf("case %s: %0d of %0d output beats checked", name, beats_checked - checked_before,
                      case_vectors * BEATS));
    end
    $display("case %s: %0d vectors, %0d output beats checked", name, case_vectors,
             beats_checked - checked_before);
  endtask

  // Tests
  // Each step resets the tile and plays one case. In the reset test the first case is cut in mid-vector
  // by that reset, with random beats on west_, and the second starts in the first cycle allowed after
  // it. Its first vectors are unmarked, so they check that the reset restored the reset values of the set.
  typedef struct {
    string name;
    int gap_limit;
    bit cut;
    bit random_reset;
  } step_t;

  step_t plan [$];

  initial begin
    int unsigned seed;
    int unsigned start;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      random_state = random_state ^ (seed * 32'h9E37_79B9);
      if (random_state == 0) begin
        random_state = 1;
      end
    end

    case (test_name)
      "workload": begin
        plan.push_back('{"back_to_back", 0, 0, 0});
      end
      "random": begin
        fill_idle = 1;
        plan.push_back('{"random", 6, 0, 0});
        plan.push_back('{"ill_conditioned", 6, 0, 0});
        plan.push_back('{"levels_mixed", 6, 0, 0});
      end
      "special": begin
        plan.push_back('{"saturate", 0, 0, 0});
        plan.push_back('{"empty_parents", 0, 0, 0});
        plan.push_back('{"none_pass", 0, 0, 0});
        plan.push_back('{"rii_nonpositive", 0, 0, 0});
        plan.push_back('{"margin", 0, 0, 0});
      end
      "marks": begin
        plan.push_back('{"mark_overlap", 0, 0, 0});
      end
      "reset": begin
        plan.push_back('{"back_to_back", 0, 1, 0});
        plan.push_back('{"random", 0, 0, 1});
      end
      default: begin
        error($sformatf("unknown test '%s'", test_name));
      end
    endcase

    start = 0;
    foreach (plan[n]) begin
      phase = "reset";
      reset_tile(plan[n].random_reset);
      if (n == 0) begin
        start = cycle + 1;
      end
      play_case(plan[n].name, plan[n].gap_limit, plan[n].cut);
    end

    phase = "end";
    if (test_name == "reset" && beats_flushed == 0) begin
      error("the reset dropped no vector in flight");
    end
    if (test_name == "workload") begin
      if (first_latency < 0) begin
        error("no latency measured");
      end else begin
        $display("FIGURE latency_cycles %0d", first_latency);
        if (first_latency != LATENCY) begin
          error($sformatf("latency %0d cycles, the specification's is %0d", first_latency, LATENCY));
        end
      end
      $display("FIGURE cycles %0d", last_output_cycle - start);
    end
    if (beats_checked == 0) begin
      error("no output beat was checked");
    end
    $display("test %s: %0d output beats checked, %0d dropped by reset, %0d cycles", test_name,
             beats_checked, beats_flushed, cycle);
    if (errors != 0) begin
      $display("BENCH FAIL: %0d errors", errors);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

  // Protocol rules on the outputs
  bit protocol_armed;
  assign protocol_armed = judging && !reset_seen[1] && !reset_seen[0];

  a_first_opens_vector: assert property (@(negedge clk) disable iff (!protocol_armed)
    $rose(east_valid) |-> east_first)
    else $error("a vector's first output beat lacks east_first");

  a_beats_contiguous: assert property (@(negedge clk) disable iff (!protocol_armed)
    east_valid && !east_first |-> $past(east_valid))
    else $error("an output beat other than the first follows an idle cycle");

  a_path_with_east: assert property (@(negedge clk) disable iff (!protocol_armed)
    path_valid == east_valid)
    else $error("path_valid and east_valid differ");

  a_context_constant: assert property (@(negedge clk) disable iff (!protocol_armed)
    east_valid && !east_first |-> $stable(east_level) && $stable(east_tag) && $stable(east_slot)
                                  && $stable(east_mark) && $stable(east_r))
    else $error("east_ context or R row changes within a vector");

  a_path_beat_counts: assert property (@(negedge clk) disable iff (!protocol_armed)
    path_valid && !east_first |-> path_beat == $past(path_beat) + 3'd1)
    else $error("path_beat does not count up within a vector");

  a_path_slot: assert property (@(negedge clk) disable iff (!protocol_armed)
    path_valid |-> path_slot == east_slot)
    else $error("path_slot differs from east_slot");

  // Protocol rules the bench keeps on the inputs
  a_west_contiguous: assert property (@(negedge clk) disable iff (!protocol_armed)
    west_valid && !west_first |-> $past(west_valid))
    else $error("bench: a west_ beat other than the first follows an idle cycle");

  a_cfg_held: assert property (@(negedge clk) disable iff (!protocol_armed)
    cycle <= mark_clear && !(west_valid && west_first && west_mark) |-> $stable(cfg_threshold) && $stable(cfg_margin))
    else $error("bench: cfg_ changed while a marked vector is in the tile");

endmodule
