// AHB-Lite threshold registers. Zero wait states, write data in the data
// phase. A COMMIT write copies all eight LEVEL registers into the committed
// set, which is what the crossing carries to the core.
module mld_ahb_regs
  import mld_pkg::*;
(
  input  logic            hclk,
  input  logic            hresetn,
  input  logic            scan_en,
  input  logic            ahb_hsel,
  input  logic [7:0]      ahb_haddr,
  input  logic [1:0]      ahb_htrans,
  input  logic            ahb_hwrite,
  input  logic [2:0]      ahb_hsize,
  input  logic [31:0]     ahb_hwdata,
  input  logic            ahb_hready,
  output logic            ahb_hreadyout,
  output logic [31:0]     ahb_hrdata,
  output logic            ahb_hresp,
  input  logic            transfer_start,
  input  logic            list_empty_seen,
  output logic [8*32-1:0] committed_set
);

  localparam logic [31:0] ID_VALUE = 32'h4D4C_4400 + 32'(M);
  localparam logic [5:0] ADDR_ID = 6'h00;
  localparam logic [5:0] ADDR_STATUS = 6'h01;
  localparam logic [5:0] ADDR_COMMIT = 6'h02;
  localparam logic [5:0] ADDR_LEVEL = 6'h08;

  logic            request;
  logic            write_q;
  logic            read_q;
  logic [5:0]      address_q;
  logic            level_write;
  logic            commit;
  logic            commit_pending_q;
  logic            fresh_q;
  logic            commit_clk;
  logic            status_clear;
  logic            list_emptied_q;
  logic [31:0]     level_q [8];
  logic [8*32-1:0] committed_q;
  logic [31:0]     read_value;

  // Address phase
  assign request = ahb_hsel && ahb_htrans[1] && ahb_hready;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      write_q <= 1'b0;
      read_q <= 1'b0;
    end else begin
      write_q <= request && ahb_hwrite && ahb_hsize == 3'b010;
      read_q <= request && !ahb_hwrite;
    end
  end

  always_ff @(posedge hclk) begin
    address_q <= ahb_haddr[7:2];
  end

  // Data phase writes
  assign level_write = write_q && address_q[5:3] == ADDR_LEVEL[5:3];
  assign commit = write_q && address_q == ADDR_COMMIT && ahb_hwdata[0];

  for (genvar l = 0; l < 8; l++) begin : g_level
    logic        level_clk;
    logic [31:0] register_q;

    mld_clock_gate u_gate_level (
      .clk        (hclk),
      .enable     (!hresetn || (level_write && address_q[2:0] == 3'(l))),
      .test_enable(scan_en),
      .gated_clk  (level_clk)
    );

    always_ff @(posedge level_clk) begin
      if (!hresetn) begin
        register_q <= '1;
      end else begin
        register_q <= ahb_hwdata;
      end
    end

    assign level_q[l] = register_q;
  end

  mld_clock_gate u_gate_commit (
    .clk        (hclk),
    .enable     (!hresetn || commit),
    .test_enable(scan_en),
    .gated_clk  (commit_clk)
  );

  always_ff @(posedge commit_clk) begin
    if (!hresetn) begin
      committed_q <= '1;
    end else begin
      committed_q <= {level_q[7], level_q[6], level_q[5], level_q[4], level_q[3], level_q[2], level_q[1], level_q[0]};
    end
  end

  assign committed_set = committed_q;

  // Commit status. A transfer that starts in the cycle of a COMMIT write
  // snapshots the set from before it, so only a later start counts.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      commit_pending_q <= 1'b0;
      fresh_q <= 1'b0;
    end else begin
      if (commit) begin
        commit_pending_q <= 1'b1;
      end else if (transfer_start && fresh_q) begin
        commit_pending_q <= 1'b0;
      end
      if (transfer_start) begin
        fresh_q <= !commit;
      end else if (commit) begin
        fresh_q <= 1'b0;
      end
    end
  end

  // List-empty flag, set by the crossing and cleared by writing 1 to its
  // STATUS bit. A set in the cycle of a clear wins, so no event is lost.
  assign status_clear = write_q && address_q == ADDR_STATUS && ahb_hwdata[1];

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      list_emptied_q <= 1'b0;
    end else begin
      list_emptied_q <= list_empty_seen || (list_emptied_q && !status_clear);
    end
  end

  // Read data
  always_comb begin
    read_value = '0;
    if (address_q == ADDR_ID) begin
      read_value = ID_VALUE;
    end
    if (address_q == ADDR_STATUS) begin
      read_value = {30'd0, list_emptied_q, commit_pending_q};
    end
    if (address_q[5:3] == ADDR_LEVEL[5:3]) begin
      read_value = level_q[address_q[2:0]];
    end
  end

  assign ahb_hrdata = read_q ? read_value : '0;
  assign ahb_hreadyout = 1'b1;
  assign ahb_hresp = 1'b0;

endmodule
