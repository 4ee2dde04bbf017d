// Shift and check of every traced chain, included in a level's scan testbench

localparam int MARGIN = 16;
localparam int WALK = 11;

function automatic int longest_chain();
  int result = 0;
  foreach (CHAIN_LENGTH[c]) begin
    if (CHAIN_LENGTH[c] > result) result = CHAIN_LENGTH[c];
  end
  return result;
endfunction

localparam int STREAM = longest_chain() + MARGIN;
localparam int CYCLES = 2 * STREAM + longest_chain();

// Stream of each chain
// A walking one, placed differently in each chain so that swapped chains show,
// then pseudo-random bits from a seed of the chain's own, then zeros until the
// last random bit has left the longest chain.
bit stream [CHAIN_COUNT][CYCLES];

task automatic make_streams();
  for (int c = 0; c < CHAIN_COUNT; c++) begin
    bit [31:0] state = 32'h2545_f491 ^ (32'h9e37_79b9 * (c + 1));
    for (int n = 0; n < CYCLES; n++) begin
      if (n < STREAM) begin
        stream[c][n] = (n % WALK) == ((3 * c + 1) % WALK);
      end else if (n < 2 * STREAM) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        stream[c][n] = state[0];
      end else begin
        stream[c][n] = 1'b0;
      end
    end
  end
endtask

// scan_en hold
// scan_en comes to every chain from the top's port, whose layout constraints
// give it two clk cycles, so each value it takes must be seen by at least two
// rising edges of shift_clk. The start of the run counts as a change, and the
// count goes on through reset. +scan_en_glitch inverts scan_en for one cycle,
// early in the shift, to see the check fail.
localparam int SCAN_EN_HOLD = 2;
localparam int SCAN_EN_GLITCH_EDGE = 20;
logic scan_en_value;
int scan_en_edges;
int scan_en_faults;
bit scan_en_moved;

always @(posedge shift_clk) scan_en_edges++;

function automatic void check_scan_en_hold(string change);
  if (scan_en_edges < SCAN_EN_HOLD) begin
    $display("scan shift: scan_en held %b for %0d rising edge%s before %s at %0.3f ns, at least %0d are needed",
             scan_en_value, scan_en_edges, scan_en_edges == 1 ? "" : "s", change, $realtime, SCAN_EN_HOLD);
    scan_en_faults++;
  end
endfunction

always @(scan_en) begin
  if ($realtime == 0) begin
    scan_en_value = scan_en;
  end else begin
    check_scan_en_hold($sformatf("changing to %b", scan_en));
    if ($isunknown(scan_en)) begin
      $display("scan shift: scan_en is %b at %0.3f ns", scan_en, $realtime);
      scan_en_faults++;
    end
    scan_en_value = scan_en;
    scan_en_edges = 0;
    scan_en_moved = 1;
  end
end

// Driven between rising edges, so that no edge is counted on the wrong side of a change
initial begin
  if ($test$plusargs("scan_en_glitch")) begin
    repeat (SCAN_EN_GLITCH_EDGE) @(negedge shift_clk);
    scan_en = ~scan_en;
    @(negedge shift_clk);
    scan_en = ~scan_en;
  end
end

// Shift
// Bit n is driven before rising edge n + 1 and sampled back at the falling
// edge after it. Chain c then shows bit n + 1 - CHAIN_LENGTH[c] at its scan_out,
// inverted where the chain inverts. Anything else, X and Z included, is a miss.
int misses [CHAIN_COUNT];
int checked [CHAIN_COUNT];

initial begin
  automatic int total_misses = 0;
  make_streams();
  for (int n = 0; n < CYCLES; n++) begin
    for (int c = 0; c < CHAIN_COUNT; c++) begin
      scan_in[CHAIN_INDEX[c]] = stream[c][n];
    end
    @(posedge shift_clk);
    @(negedge shift_clk);
    for (int c = 0; c < CHAIN_COUNT; c++) begin
      automatic int position = n + 1 - CHAIN_LENGTH[c];
      logic expected;
      if (position < 0) continue;
      expected = stream[c][position] ^ CHAIN_INVERTS[c];
      checked[c]++;
      if (scan_out[CHAIN_INDEX[c]] !== expected) begin
        if (misses[c] < 5) begin
          $display("scan shift: chain %0d after %0d edges: scan_out %b, expected %b", CHAIN_INDEX[c], n + 1,
                   scan_out[CHAIN_INDEX[c]], expected);
        end
        misses[c]++;
      end
    end
  end

  if (scan_en_moved) check_scan_en_hold("the end of the run");

  for (int c = 0; c < CHAIN_COUNT; c++) begin
    $display("scan shift: chain %0d, %0d flops, %s, %0d bits checked, %0d missed", CHAIN_INDEX[c],
             CHAIN_LENGTH[c], CHAIN_INVERTS[c] ? "inverting" : "not inverting", checked[c], misses[c]);
    total_misses += misses[c];
  end
  if (total_misses != 0 || scan_en_faults != 0) begin
    $error("SCAN SHIFT FAIL: %0d bits missed, %0d scan_en faults", total_misses, scan_en_faults);
  end else begin
    $display("SCAN SHIFT PASS: %0d chains, %0d cycles at %0d ns", CHAIN_COUNT, CYCLES, SHIFT_PERIOD_NS);
  end
  $finish;
end
