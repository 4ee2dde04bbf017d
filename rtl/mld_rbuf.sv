// R row buffer. Seven 256x64 macros hold one 432-bit row per address, with the
// chunk parity as the bank bit, so one chunk is written while the other is read.
// Beats 0 and 1 of a row are staged and the row is written with beat 2. A bank
// takes no new row until the chunk it holds has been dispatched in full.
module mld_rbuf
  import mld_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               r_valid,
  output logic               r_ready,
  input  logic [143:0]       r_data,
  input  logic               read_enable,
  input  logic [7:0]         read_address,
  input  logic [8:0]         dispatched,
  output logic               row_available,
  output logic [ROW_W-1:0]   read_row
);

  localparam int RAMS = 7;

  logic [1:0]       beat_q;
  logic [8:0]       written_q;
  logic [143:0]     stage0_q;
  logic [143:0]     stage1_q;
  logic             bank_busy;
  logic             accept;
  logic             row_write;
  logic             stage0_clk;
  logic             stage1_clk;
  logic [ROW_W-1:0] row;
  logic [RAMS*64-1:0] write_data;
  logic [RAMS*64-1:0] read_data;
  logic [7:0]       address;
  logic             ram_enable;

  // Stream handshake
  assign bank_busy = (written_q[8:7] - dispatched[8:7]) == 2'd2;
  assign r_ready = rst_n && !bank_busy && !(beat_q == 2'd2 && read_enable);
  assign accept = r_valid && r_ready;
  assign row_write = accept && beat_q == 2'd2;
  assign row_available = written_q != dispatched;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_q <= '0;
    end else if (accept) begin
      beat_q <= (beat_q == 2'd2) ? 2'd0 : beat_q + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written_q <= '0;
    end else if (row_write) begin
      written_q <= written_q + 9'd1;
    end
  end

  // Beat staging
  mld_clock_gate u_gate_stage0 (
    .clk        (clk),
    .enable     (accept && beat_q == 2'd0),
    .test_enable(scan_en),
    .gated_clk  (stage0_clk)
  );

  mld_clock_gate u_gate_stage1 (
    .clk        (clk),
    .enable     (accept && beat_q == 2'd1),
    .test_enable(scan_en),
    .gated_clk  (stage1_clk)
  );

  always_ff @(posedge stage0_clk) begin
    stage0_q <= r_data;
  end

  always_ff @(posedge stage1_clk) begin
    stage1_q <= r_data;
  end

  // Macros
  assign row = {r_data, stage1_q, stage0_q};
  assign write_data = {16'd0, row};
  // The address is chosen from registers alone, so r_valid reaches only ce_in and we_in
  assign address = (beat_q == 2'd2 && !read_enable) ? written_q[7:0] : read_address;
  assign ram_enable = row_write || read_enable;

  mld_sram_256x64 u_ram0 (
    .clk         (clk),
    .chip_enable (ram_enable),
    .write_enable(row_write),
    .address     (address),
    .write_data  (write_data[63:0]),
    .read_data   (read_data[63:0])
  );

  mld_sram_256x64 u_ram1 (
    .clk         (clk),
    .chip_enable (ram_enable),
    .write_enable(row_write),
    .address     (address),
    .write_data  (write_data[127:64]),
    .read_data   (read_data[127:64])
  );

  mld_sram_256x64 u_ram2 (
    .clk         (clk),
    .chip_enable (ram_enable),
    .write_enable(row_write),
    .address     (address),
    .write_data  (write_data[191:128]),
    .read_data   (read_data[191:128])
  );

  mld_sram_256x64 u_ram3 (
    .clk         (clk),
    .chip_enable (ram_enable),
    .write_enable(row_write),
    .address     (address),
    .write_data  (write_data[255:192]),
    .read_data   (read_data[255:192])
  );

  mld_sram_256x64 u_ram4 (
    .clk         (clk),
    .chip_enable (ram_enable),
    .write_enable(row_write),
    .address     (address),
    .write_data  (write_data[319:256]),
    .read_data   (read_data[319:256])
  );

  mld_sram_256x64 u_ram5 (
    .clk         (clk),
    .chip_enable (ram_enable),
    .write_enable(row_write),
    .address     (address),
    .write_data  (write_data[383:320]),
    .read_data   (read_data[383:320])
  );

  mld_sram_256x64 u_ram6 (
    .clk         (clk),
    .chip_enable (ram_enable),
    .write_enable(row_write),
    .address     (address),
    .write_data  (write_data[447:384]),
    .read_data   (read_data[447:384])
  );

  assign read_row = read_data[ROW_W-1:0];

endmodule
