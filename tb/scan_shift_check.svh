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

  for (int c = 0; c < CHAIN_COUNT; c++) begin
    $display("scan shift: chain %0d, %0d flops, %s, %0d bits checked, %0d missed", CHAIN_INDEX[c],
             CHAIN_LENGTH[c], CHAIN_INVERTS[c] ? "inverting" : "not inverting", checked[c], misses[c]);
    total_misses += misses[c];
  end
  if (total_misses != 0) begin
    $error("SCAN SHIFT FAIL: %0d bits missed", total_misses);
  end else begin
    $display("SCAN SHIFT PASS: %0d chains, %0d cycles at %0d ns", CHAIN_COUNT, CYCLES, SHIFT_PERIOD_NS);
  end
  $finish;
end
