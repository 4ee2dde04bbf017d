// z buffer: one 256x128 macro used as a FIFO of z vectors
module mld_zbuf (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_n_next,
  input  logic         z_valid,
  output logic         z_ready,
  input  logic [111:0] z_data,
  input  logic         read_enable,
  input  logic         read_next,
  input  logic [7:0]   read_address,
  input  logic [8:0]   dispatched,
  input  logic [8:0]   dispatched_next,
  output logic         z_available,
  output logic [111:0] read_z
);

  logic [8:0]   written_q;
  logic [8:0]   written_after;
  logic [8:0]   written_next;
  logic         full_after;
  logic         full_now;
  logic         full_next;
  logic         ready_q;
  logic         accept;
  logic [7:0]   address;
  logic [127:0] read_data;

  // Stream handshake
  // z_ready leaves from a register, formed a cycle ahead from the next counts,
  // so neither the reset tree nor the counters' compare reaches the port.
  // Both outcomes of a cycle are formed from registers, and the handshake
  // only selects between them, because z_valid arrives late in the cycle.
  assign accept = z_valid && ready_q;
  assign written_after = written_q + 9'd1;
  assign written_next = !rst_n ? 9'd0 : (accept ? written_after : written_q);
  assign full_after = written_after[8] != dispatched_next[8] && written_after[7:0] == dispatched_next[7:0];
  assign full_now = written_q[8] != dispatched_next[8] && written_q[7:0] == dispatched_next[7:0];
  assign full_next = rst_n && (accept ? full_after : full_now);
  assign z_available = written_q != dispatched;

  always_ff @(posedge clk) begin
    written_q <= written_next;
    ready_q <= rst_n_next && !full_next && !read_next;
  end

  assign z_ready = ready_q;

  // Macro
  // The address is chosen from registers alone, so z_valid reaches only ce_in and we_in
  assign address = read_enable ? read_address : written_q[7:0];

  mld_sram_256x128 u_ram (
    .clk         (clk),
    .chip_enable (accept || read_enable),
    .write_enable(accept),
    .address     (address),
    .write_data  ({16'd0, z_data}),
    .read_data   (read_data)
  );

  assign read_z = read_data[111:0];

endmodule
