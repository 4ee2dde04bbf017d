// Survivor path memory. Two 64x28 macros per level sit above each tile. The
// first takes survivors 0 to M/2-1 of a vector and the second the rest, each
// word written whole once its last entry has arrived. At M = 12 a level uses
// two addresses per macro and the slot is the sequence number mod 32.
//
// Reads have priority. A write that meets a read, or that meets the drain of
// an earlier blocked write, waits in a one-entry buffer per macro. Reads come
// at most once every BEATS cycles (at M = 12 as a pair three cycles apart) and a
// macro takes at most one write a beat, so the buffer drains before the next
// read and a read never finds it full: no read has to be served from it.
module mld_pathmem
  import mld_pkg::*;
#(
  localparam int WORDS = (M == 12) ? 2 : 1,
  localparam int PATH_WORD_W = M / 2 / WORDS * EW
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // Path writes from the tiles
  input  logic [7:0]                  path_valid,
  input  logic [7:0][VSLOT_W-1:0]     path_slot,
  input  logic [7:0][PATH_BEAT_W-1:0] path_beat,
  input  logic [7:0][2*EW-1:0]        path_entry,

  // Rows of the traced vector
  output logic [15:0][WORDS*PATH_WORD_W-1:0] rows,
  output logic                               rows_valid
);

  // Layout
  localparam int HALF = M / 2;
  localparam int EPW = HALF / WORDS;
  localparam int SLOT_BITS = (M == 12) ? 5 : 6;
  localparam int READ_GAP = 3;

  logic [7:0]                  read_q;
  logic [7:0][SLOT_BITS-1:0]   read_slot_q;
  logic [7:0][WORDS-1:0]       read_word;
  logic [7:0][WORDS-1:0]       capture_word_q;
  logic                        rows_valid_q;
  logic [7:0][WORDS-1:0]       row_clk;
  logic [15:0]                 ram_enable;
  logic [15:0]                 ram_write;
  logic [15:0][5:0]            ram_address;
  logic [15:0][27:0]           ram_data;
  logic [15:0][27:0]           read_data;

  // Read schedule, one copy per macro pair
  // Tile 7's last path beat starts the read of its vector in the next cycle,
  // when that beat's word is already written.
  for (genvar k = 0; k < 8; k++) begin : g_pair
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_q[k] <= 1'b0;
      end else begin
        read_q[k] <= path_valid[7] && path_beat[7] == PATH_BEAT_W'(BEATS - 1);
      end
    end

    always_ff @(posedge clk) begin
      if (path_valid[7] && path_beat[7] == PATH_BEAT_W'(BEATS - 1)) begin
        read_slot_q[k] <= path_slot[7][SLOT_BITS-1:0];
      end
    end

    if (WORDS == 1) begin : g_one
      assign read_word[k] = read_q[k];
    end else begin : g_two
      logic [READ_GAP-1:0] second_q;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          second_q <= '0;
        end else begin
          second_q <= {second_q[READ_GAP-2:0], read_q[k]};
        end
      end

      assign read_word[k] = {second_q[READ_GAP-1], read_q[k]};
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        capture_word_q[k] <= '0;
      end else begin
        capture_word_q[k] <= read_word[k];
      end
    end

    // Row registers of the pair, one clock gate a word
    for (genvar w = 0; w < WORDS; w++) begin : g_gate
      mld_clock_gate u_gate_row (
        .clk        (clk),
        .enable     (capture_word_q[k][w]),
        .test_enable(scan_en),
        .gated_clk  (row_clk[k][w])
      );
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rows_valid_q <= 1'b0;
    end else begin
      rows_valid_q <= capture_word_q[7][WORDS-1];
    end
  end

  assign rows_valid = rows_valid_q;

  // Macros
  for (genvar m = 0; m < 16; m++) begin : g_macro
    localparam int K = m / 2;
    localparam int H = m % 2;

    logic [EW-1:0]                 beat_entry [2];
    logic [PATH_WORD_W-1:0]        word [WORDS];
    logic [WORDS-1:0]              word_done;
    logic                          request;
    logic [5:0]                    request_address;
    logic [PATH_WORD_W-1:0]        request_data;
    logic                          reading;
    logic [5:0]                    read_address;
    logic                          buffer_valid_q;
    logic [5:0]                    buffer_address_q;
    logic [PATH_WORD_W-1:0]        buffer_data_q;
    logic                          buffer_load;
    logic                          buffer_clk;
    logic [HALF/2-1:0]             stage_clk;
    logic [WORDS*PATH_WORD_W-1:0]  row_q;

    assign beat_entry[0] = path_entry[K][EW-1:0];
    assign beat_entry[1] = path_entry[K][2*EW-1:EW];

    // Entries that arrive before their word is complete are staged, under one
    // clock gate for each beat that brings such an entry

    for (genvar b = 0; b < HALF / 2; b++) begin : g_stage_beat
      localparam int BEAT = H * HALF / 2 + b;
      localparam int LAST_BEAT = (H * HALF + ((2 * b + 1) / EPW + 1) * EPW - 1) / 2;

      if (BEAT != LAST_BEAT) begin : g_gate
        mld_clock_gate u_gate_stage (
          .clk        (clk),
          .enable     (path_valid[K] && path_beat[K] == PATH_BEAT_W'(BEAT)),
          .test_enable(scan_en),
          .gated_clk  (stage_clk[b])
        );
      end else begin : g_none
        assign stage_clk[b] = 1'b0;
      end
    end

    for (genvar e = 0; e < HALF; e++) begin : g_entry
      localparam int ENTRY = H * HALF + e;
      localparam int BEAT = ENTRY / 2;
      localparam int W = e / EPW;
      localparam int LAST_BEAT = (H * HALF + (W + 1) * EPW - 1) / 2;

      if (BEAT == LAST_BEAT) begin : g_direct
        assign word[W][EW*(e%EPW) +: EW] = beat_entry[ENTRY%2];
      end else begin : g_staged
        logic [EW-1:0] entry_q;

        always_ff @(posedge stage_clk[e/2]) begin
          entry_q <= beat_entry[ENTRY%2];
        end

        assign word[W][EW*(e%EPW) +: EW] = entry_q;
      end
    end

    for (genvar w = 0; w < WORDS; w++) begin : g_word
      localparam int LAST_BEAT = (H * HALF + (w + 1) * EPW - 1) / 2;

      assign word_done[w] = path_valid[K] && path_beat[K] == PATH_BEAT_W'(LAST_BEAT);
    end

    // Write request
    assign request = |word_done;

    if (WORDS == 1) begin : g_one
      assign request_address = path_slot[K];
      assign request_data = word[0];
      assign read_address = read_slot_q[K];
    end else begin : g_two
      assign request_address = {path_slot[K][SLOT_BITS-1:0], word_done[1]};
      assign request_data = word_done[1] ? word[1] : word[0];
      assign read_address = {read_slot_q[K], read_word[K][1]};
    end

    // Read priority and write buffer
    assign reading = |read_word[K];
    assign buffer_load = request && (reading || buffer_valid_q);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        buffer_valid_q <= 1'b0;
      end else if (!reading) begin
        buffer_valid_q <= buffer_load;
      end else if (request) begin
        buffer_valid_q <= 1'b1;
      end
    end

    mld_clock_gate u_gate_buffer (
      .clk        (clk),
      .enable     (buffer_load),
      .test_enable(scan_en),
      .gated_clk  (buffer_clk)
    );

    always_ff @(posedge buffer_clk) begin
      buffer_address_q <= request_address;
      buffer_data_q <= request_data;
    end

    assign ram_enable[m] = reading || buffer_valid_q || request;
    assign ram_write[m] = !reading && (buffer_valid_q || request);
    assign ram_address[m] = reading ? read_address : (buffer_valid_q ? buffer_address_q : request_address);
    assign ram_data[m] = 28'(buffer_valid_q ? buffer_data_q : request_data);

    // Rows of the traced vector, held beside the macro
    for (genvar w = 0; w < WORDS; w++) begin : g_row
      logic [PATH_WORD_W-1:0] word_q;

      always_ff @(posedge row_clk[K][w]) begin
        word_q <= read_data[m][PATH_WORD_W-1:0];
      end

      assign row_q[PATH_WORD_W*w +: PATH_WORD_W] = word_q;
    end

    assign rows[m] = row_q;

    // Never more than one write waits
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(reading && buffer_valid_q));
  end

  // Macro instances
  mld_sram_64x28 u_ram0 (
    .clk         (clk),
    .chip_enable (ram_enable[0]),
    .write_enable(ram_write[0]),
    .address     (ram_address[0]),
    .write_data  (ram_data[0]),
    .read_data   (read_data[0])
  );

  mld_sram_64x28 u_ram1 (
    .clk         (clk),
    .chip_enable (ram_enable[1]),
    .write_enable(ram_write[1]),
    .address     (ram_address[1]),
    .write_data  (ram_data[1]),
    .read_data   (read_data[1])
  );

  mld_sram_64x28 u_ram2 (
    .clk         (clk),
    .chip_enable (ram_enable[2]),
    .write_enable(ram_write[2]),
    .address     (ram_address[2]),
    .write_data  (ram_data[2]),
    .read_data   (read_data[2])
  );

  mld_sram_64x28 u_ram3 (
    .clk         (clk),
    .chip_enable (ram_enable[3]),
    .write_enable(ram_write[3]),
    .address     (ram_address[3]),
    .write_data  (ram_data[3]),
    .read_data   (read_data[3])
  );

  mld_sram_64x28 u_ram4 (
    .clk         (clk),
    .chip_enable (ram_enable[4]),
    .write_enable(ram_write[4]),
    .address     (ram_address[4]),
    .write_data  (ram_data[4]),
    .read_data   (read_data[4])
  );

  mld_sram_64x28 u_ram5 (
    .clk         (clk),
    .chip_enable (ram_enable[5]),
    .write_enable(ram_write[5]),
    .address     (ram_address[5]),
    .write_data  (ram_data[5]),
    .read_data   (read_data[5])
  );

  mld_sram_64x28 u_ram6 (
    .clk         (clk),
    .chip_enable (ram_enable[6]),
    .write_enable(ram_write[6]),
    .address     (ram_address[6]),
    .write_data  (ram_data[6]),
    .read_data   (read_data[6])
  );

  mld_sram_64x28 u_ram7 (
    .clk         (clk),
    .chip_enable (ram_enable[7]),
    .write_enable(ram_write[7]),
    .address     (ram_address[7]),
    .write_data  (ram_data[7]),
    .read_data   (read_data[7])
  );

  mld_sram_64x28 u_ram8 (
    .clk         (clk),
    .chip_enable (ram_enable[8]),
    .write_enable(ram_write[8]),
    .address     (ram_address[8]),
    .write_data  (ram_data[8]),
    .read_data   (read_data[8])
  );

  mld_sram_64x28 u_ram9 (
    .clk         (clk),
    .chip_enable (ram_enable[9]),
    .write_enable(ram_write[9]),
    .address     (ram_address[9]),
    .write_data  (ram_data[9]),
    .read_data   (read_data[9])
  );

  mld_sram_64x28 u_ram10 (
    .clk         (clk),
    .chip_enable (ram_enable[10]),
    .write_enable(ram_write[10]),
    .address     (ram_address[10]),
    .write_data  (ram_data[10]),
    .read_data   (read_data[10])
  );

  mld_sram_64x28 u_ram11 (
    .clk         (clk),
    .chip_enable (ram_enable[11]),
    .write_enable(ram_write[11]),
    .address     (ram_address[11]),
    .write_data  (ram_data[11]),
    .read_data   (read_data[11])
  );

  mld_sram_64x28 u_ram12 (
    .clk         (clk),
    .chip_enable (ram_enable[12]),
    .write_enable(ram_write[12]),
    .address     (ram_address[12]),
    .write_data  (ram_data[12]),
    .read_data   (read_data[12])
  );

  mld_sram_64x28 u_ram13 (
    .clk         (clk),
    .chip_enable (ram_enable[13]),
    .write_enable(ram_write[13]),
    .address     (ram_address[13]),
    .write_data  (ram_data[13]),
    .read_data   (read_data[13])
  );

  mld_sram_64x28 u_ram14 (
    .clk         (clk),
    .chip_enable (ram_enable[14]),
    .write_enable(ram_write[14]),
    .address     (ram_address[14]),
    .write_data  (ram_data[14]),
    .read_data   (read_data[14])
  );

  mld_sram_64x28 u_ram15 (
    .clk         (clk),
    .chip_enable (ram_enable[15]),
    .write_enable(ram_write[15]),
    .address     (ram_address[15]),
    .write_data  (ram_data[15]),
    .read_data   (read_data[15])
  );

endmodule
