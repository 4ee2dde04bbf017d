// Threshold crossing alone: core resets placed against each request toggle
`timescale 1ns / 1ps
module mld_crossing_tb;

  localparam real HCLK_PERIOD_NS = 2.5;
  localparam int SETTLE_CYCLES = 60;

  real period_ns;
  real phase_ns;
  real step_ns;
  real ack_path_ns;
  real request_path_ns;
  int ack_late;
  int request_late;
  int reset_cycles;
  int offsets;

  logic clk;
  logic hclk;
  logic rst_n;
  logic hresetn;
  logic [8*32-1:0] committed_set;
  logic transfer_start;
  logic list_empty_seen;
  logic set_arrived;
  logic [8*32-1:0] set_data;
  logic rst_n_sync;
  logic core_rst_n_q;

  // The top's core reset path: two synchronizer flops and the core's own register
  mld_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .rst_n_sync(rst_n_sync)
  );

  always_ff @(posedge clk) core_rst_n_q <= rst_n_sync;

  mld_cfg_cdc dut (
    .hclk           (hclk),
    .hresetn        (hresetn),
    .hclk_scan_en   (1'b0),
    .committed_set  (committed_set),
    .transfer_start (transfer_start),
    .list_empty_seen(list_empty_seen),
    .clk            (clk),
    .rst_n          (core_rst_n_q),
    .scan_en        (1'b0),
    .set_arrived    (set_arrived),
    .set_data       (set_data),
    .list_empty     (1'b0)
  );

  // A new set in every hclk cycle, so that every load changes the snapshot
  always_ff @(posedge hclk) committed_set <= committed_set + 1'b1;

  // Crossing paths, each delayed by up to the one core period that the constraints allow. A synchronizer that
  // resolves one edge late takes the toggle one period of its own clock later, as if the path were that much
  // longer.
  logic ack_at_sync;
  logic request_at_sync;
  real ack_delay_ns;
  real request_delay_ns;

  always @(dut.ack_q) ack_at_sync <= #(ack_delay_ns) dut.ack_q;
  always @(dut.req_q) request_at_sync <= #(request_delay_ns) dut.req_q;

  // Every capture at least one core period after the hclk edge that loaded the snapshot
  real load_ns;
  real closest_ns;
  int captures;
  int violations;
  logic load_next;
  logic capture_next;

  always @(negedge hclk) load_next = transfer_start;
  always @(posedge hclk) if (load_next === 1'b1) load_ns = $realtime;
  always @(negedge clk) capture_next = dut.capture;

  always @(posedge clk) begin
    if (capture_next === 1'b1 && $realtime > 0) begin
      captures++;
      if ($realtime - load_ns < closest_ns) closest_ns = $realtime - load_ns;
      if ($realtime - load_ns < period_ns) begin
        violations++;
        if (violations <= 5) begin
          $display("VIOLATION capture at %0.3f ns, %0.3f ns after the snapshot load", $realtime, $realtime - load_ns);
        end
      end
    end
  end

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.833;
    if (!$value$plusargs("hclk_phase_ns=%f", phase_ns)) phase_ns = 0.3;
    if (!$value$plusargs("step_ns=%f", step_ns)) step_ns = 0.01;
    if (!$value$plusargs("offsets=%d", offsets)) offsets = 800;
    if (!$value$plusargs("reset_cycles=%d", reset_cycles)) reset_cycles = 8;
    if (!$value$plusargs("ack_path_ns=%f", ack_path_ns)) ack_path_ns = 0.0;
    if (!$value$plusargs("request_path_ns=%f", request_path_ns)) request_path_ns = 0.0;
    if (!$value$plusargs("ack_late=%d", ack_late)) ack_late = 0;
    if (!$value$plusargs("request_late=%d", request_late)) request_late = 0;
    if (ack_path_ns > period_ns || request_path_ns > period_ns) $fatal(1, "a path delay beyond one core period");
    ack_delay_ns = ack_path_ns + ack_late * HCLK_PERIOD_NS;
    request_delay_ns = request_path_ns + request_late * period_ns;

    clk = 1'b0;
    hclk = 1'b0;
    rst_n = 1'b0;
    hresetn = 1'b0;
    committed_set = '0;
    load_ns = -100.0;
    closest_ns = 1.0e9;
    captures = 0;
    violations = 0;

    // The flags without a reset start at a value, as at power-up
    dut.empty_toggle_q = 1'b0;
    dut.empty_seen_q = 1'b0;
    force dut.u_sync_ack.async_in = ack_at_sync;
    force dut.u_sync_req.async_in = request_at_sync;

    fork
      forever begin
        #(period_ns - $floor(period_ns * 500.0) / 1000.0);
        clk = 1'b1;
        #($floor(period_ns * 500.0) / 1000.0);
        clk = 1'b0;
      end
      begin
        #(phase_ns);
        forever begin
          hclk = 1'b1;
          #(HCLK_PERIOD_NS / 2.0);
          hclk = 1'b0;
          #(HCLK_PERIOD_NS / 2.0);
        end
      end
    join_none

    #20 hresetn = 1'b1;
    #10 rst_n = 1'b1;
    #60;

    // Each reset falls a step later after its request toggle and lasts reset_cycles clk edges
    for (int offset = 0; offset < offsets; offset++) begin
      @(dut.req_q);
      #(offset * step_ns);
      rst_n = 1'b0;
      repeat (reset_cycles) @(posedge clk);
      #0.2 rst_n = 1'b1;
      repeat (SETTLE_CYCLES) @(posedge clk);
    end

    $display("CROSSING phase %0.3f resets %0d captures %0d closest %0.3f violations %0d", phase_ns, offsets, captures,
             closest_ns, violations);
    $finish;
  end

endmodule
