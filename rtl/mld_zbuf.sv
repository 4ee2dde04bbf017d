// z buffer: one 256x128 macro used as a FIFO of z vectors
module mld_zbuf (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         z_valid,
  output logic         z_ready,
  input  logic [111:0] z_data,
  input  logic         read_enable,
  input  logic [7:0]   read_address,
  input  logic [8:0]   dispatched,
  output logic         z_available,
  output logic [111:0] read_z
);

  logic [8:0]   written_q;
  logic         full;
  logic         accept;
  logic [7:0]   address;
  logic [127:0] read_data;

  // Stream handshake
  assign full = written_q[8] != dispatched[8] && written_q[7:0] == dispatched[7:0];
  assign z_ready = rst_n && !full && !read_enable;
  assign accept = z_valid && z_ready;
  assign z_available = written_q != dispatched;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written_q <= '0;
    end else if (accept) begin
      written_q <= written_q + 9'd1;
    end
  end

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
