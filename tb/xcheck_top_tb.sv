// Four-state start of the top: every control output known from the end of each reset
`timescale 1ns/1ps

module xcheck_top_tb;

  localparam real CLK_PERIOD_NS = 0.909;
  localparam real HCLK_PERIOD_NS = 2.5;
  localparam int RESET_CYCLES = 8;
  localparam int HRESET_CYCLES = 4;
  localparam int IDLE_CYCLES = 300;
  localparam int TRAFFIC_CYCLES = 400;
  localparam int STATUS_READS = 8;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic r_valid = 1'b0;
  logic [143:0] r_data = '0;
  logic z_valid = 1'b0;
  logic [111:0] z_data = '0;
  logic ahb_hsel = 1'b0;
  logic [7:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = '0;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  wire r_ready;
  wire z_ready;
  wire out_valid;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [31:0] ahb_hrdata;

  initial $timeformat(-9, 3, " ns", 0);

  always #(CLK_PERIOD_NS / 2.0) clk = ~clk;
  always #(HCLK_PERIOD_NS / 2.0) hclk = ~hclk;

  mld_top dut (
    .r_valid(r_valid), .r_ready(r_ready), .r_data(r_data), .z_valid(z_valid), .z_ready(z_ready), .z_data(z_data),
    .out_valid(out_valid), .out_tag(), .out_data(),
    .clk(clk), .rst_n(rst_n), .hclk(hclk), .hresetn(hresetn),
    .ahb_hsel(ahb_hsel), .ahb_haddr(ahb_haddr), .ahb_htrans(ahb_htrans), .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize), .ahb_hwdata(ahb_hwdata), .ahb_hready(ahb_hreadyout), .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata), .ahb_hresp(ahb_hresp),
    .scan_en(1'b0), .scan_in('0), .scan_out()
  );

  // Control outputs, sampled in the middle of each cycle of their clock after its reset
  int checked = 0;
  int bus_checked = 0;
  int unknown = 0;
  int r_taken = 0;
  int z_taken = 0;
  int out_beats = 0;
  bit checking = 1'b0;
  bit bus_checking = 1'b0;

  always @(negedge clk) begin
    if (checking) begin
      checked++;
      r_taken += r_valid && r_ready === 1'b1;
      z_taken += z_valid && z_ready === 1'b1;
      out_beats += out_valid === 1'b1;
      if ($isunknown({r_ready, z_ready, out_valid})) begin
        if (unknown < 10) begin
          $display("xcheck: %t: r_ready %b, z_ready %b, out_valid %b", $realtime, r_ready, z_ready, out_valid);
        end
        unknown++;
      end
    end
  end

  always @(negedge hclk) begin
    if (bus_checking) begin
      bus_checked++;
      if ($isunknown({ahb_hreadyout, ahb_hresp})) begin
        if (unknown < 10) begin
          $display("xcheck: %t: ahb_hreadyout %b, ahb_hresp %b", $realtime, ahb_hreadyout, ahb_hresp);
        end
        unknown++;
      end
    end
  end

  // Resets from time zero, each for its minimum length. With +status_in_core_reset the core reset lasts until
  // STATUS has been read from the first hclk cycle after the bus reset.
  bit status_in_core_reset = 1'b0;
  bit status_done = 1'b0;
  int status_bad = 0;

  initial begin
    status_in_core_reset = $test$plusargs("status_in_core_reset");
    repeat (RESET_CYCLES) @(posedge clk);
    if (status_in_core_reset) wait (status_done);
    @(negedge clk);
    rst_n = 1'b1;
    checking = 1'b1;
  end

  initial begin
    repeat (HRESET_CYCLES) @(posedge hclk);
    #(0.1);
    hresetn = 1'b1;
    bus_checking = 1'b1;
  end

  // AHB-Lite single transfers, address phase then data phase
  task automatic bus_transfer(bit write, logic [7:0] address, logic [31:0] data);
    @(posedge hclk);
    #(0.1);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_haddr = address;
    do @(posedge hclk); while (ahb_hreadyout !== 1'b1);
    #(0.1);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = data;
    do @(posedge hclk); while (ahb_hreadyout !== 1'b1);
  endtask

  // STATUS reads back to back from the first hclk cycle after the bus reset, each sampled in its data phase
  initial begin
    wait (status_in_core_reset);
    @(posedge hresetn);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b0;
    ahb_haddr = 8'h04;
    for (int read = 0; read < STATUS_READS; read++) begin
      @(posedge hclk);
      #(0.1);
      if (read == STATUS_READS - 1) begin
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
      end
      @(negedge hclk);
      if (rst_n !== 1'b0 || ahb_hreadyout !== 1'b1 || $isunknown(ahb_hrdata) || ahb_hrdata[1] !== 1'b0) begin
        $display("xcheck: %t: STATUS read %0d in core reset returned %h (rst_n %b, ahb_hreadyout %b)", $realtime, read,
                 ahb_hrdata, rst_n, ahb_hreadyout);
        status_bad++;
      end
    end
    status_done = 1'b1;
  end

  // Random R rows and received vectors, each held until taken
  always @(posedge clk) begin
    if (r_valid && r_ready === 1'b1) begin
      for (int word = 0; word < $bits(r_data) / 16; word++) r_data[16 * word +: 16] <= $urandom;
    end
    if (z_valid && z_ready === 1'b1) begin
      for (int word = 0; word < $bits(z_data) / 16; word++) z_data[16 * word +: 16] <= $urandom;
    end
  end

  initial begin
    wait (checking && bus_checking);
    repeat (IDLE_CYCLES) @(negedge clk);

    bus_transfer(1'b0, 8'h00, '0);
    bus_transfer(1'b1, 8'h20, 32'h0000_0400);
    bus_transfer(1'b1, 8'h24, 32'h0000_0200);
    bus_transfer(1'b1, 8'h08, 32'h0000_0001);
    bus_transfer(1'b0, 8'h04, '0);

    @(negedge clk);
    r_valid = 1'b1;
    z_valid = 1'b1;
    repeat (TRAFFIC_CYCLES) @(negedge clk);
    r_valid = 1'b0;
    z_valid = 1'b0;
    repeat (200) @(negedge clk);

    if (status_bad != 0 || (status_in_core_reset && !status_done)) begin
      $error("XCHECK FAIL: %0d of %0d STATUS reads in core reset after the bus reset were unknown or had list_emptied set",
             status_bad, STATUS_READS);
    end else if (unknown != 0 || checked < IDLE_CYCLES + TRAFFIC_CYCLES) begin
      $error("XCHECK FAIL: %0d samples with an unknown control output in %0d clk and %0d hclk cycles",
             unknown, checked, bus_checked);
    end else begin
      $display("XCHECK PASS: %0d clk and %0d hclk cycles, control outputs known in each (%0d rows and %0d vectors taken, %0d output beats)%s",
               checked, bus_checked, r_taken, z_taken, out_beats,
               status_in_core_reset ? $sformatf(", %0d STATUS reads in core reset known with list_emptied 0", STATUS_READS) : "");
    end
    $finish;
  end

endmodule
