// R row buffer. Seven 256x64 macros hold one 432-bit row per address, with the
// chunk parity as the bank bit, so one chunk is written while the other is read.
// Beats 0 and 1 of a row are staged and the row is written with beat 2. A bank
// takes no new row until the chunk it holds has been dispatched in full.
module mld_rbuf
  import mld_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               rst_n_next,
  input  logic               scan_en,
  input  logic               r_valid,
  output logic               r_ready,
  input  logic [143:0]       r_data,
  input  logic               read_enable,
  input  logic               read_next,
  input  logic [7:0]         read_address,
  input  logic [8:0]         dispatched,
  input  logic [8:0]         dispatched_next,
  output logic               row_available,
  output logic [ROW_W-1:0]   read_row
);

  localparam int RAMS = 7;

  logic [1:0]       beat_q;
  logic [1:0]       beat_after;
  logic [1:0]       beat_next;
  logic [8:0]       written_q;
  logic [8:0]       written_after;
  logic [8:0]       written_next;
  logic             busy_after;
  logic             busy_now;
  logic             busy_next;
  logic             ready_q;
  logic             write_ready_q;
  logic [143:0]     stage0_q;
  logic [143:0]     stage1_q;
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
  // r_ready leaves from a register, formed a cycle ahead from the next counts,
  // so neither the reset tree nor the bank compare reaches the port.
  assign accept = r_valid && ready_q;
  assign row_write = r_valid && write_ready_q;
  assign row_available = written_q != dispatched;

  // Both outcomes of a cycle are formed from registers, and the handshake
  // only selects between them, because r_valid arrives late in the cycle.
  assign beat_after = (beat_q == 2'd2) ? 2'd0 : beat_q + 2'd1;
  assign beat_next = !rst_n ? 2'd0 : (accept ? beat_after : beat_q);
  assign written_after = written_q + 9'd1;
  assign written_next = !rst_n ? 9'd0 : (row_write ? written_after : written_q);
  assign busy_after = (written_after[8:7] - dispatched_next[8:7]) == 2'd2;
  assign busy_now = (written_q[8:7] - dispatched_next[8:7]) == 2'd2;
  assign busy_next = rst_n && (row_write ? busy_after : busy_now);

  always_ff @(posedge clk) begin
    beat_q <= beat_next;
    written_q <= written_next;
    ready_q <= rst_n_next && !busy_next && !(beat_next == 2'd2 && read_next);
    write_ready_q <= rst_n_next && !busy_next && beat_next == 2'd2 && !read_next;
  end

  assign r_ready = ready_q;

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
