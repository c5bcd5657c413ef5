`timescale 1ns/1ps
// Four-state reset run: no control output may be unknown after reset.
module reset_sim_tb;

  reg          phy_refclk = 1'b0;
  reg          fabric_clk = 1'b0;
  reg          scan_clk = 1'b0;
  reg          rst_n = 1'b0;
  reg          fabric_rst_n = 1'b0;
  reg          test_mode = 1'b0;
  reg          scan_en = 1'b0;
  reg  [8:0]   scan_in = 9'd0;
  wire [8:0]   scan_out;
  wire         clk_main_out;
  reg  [3:0]   eng_valid = 4'd0;
  reg  [511:0] eng_data = 512'd0;
  wire [3:0]   eng_ready;
  reg          snap_valid = 1'b0;
  reg  [127:0] snap_data = 128'd0;
  wire         snap_ready;
  reg          ahb_hsel = 1'b0;
  reg  [11:0]  ahb_haddr = 12'd0;
  reg  [1:0]   ahb_htrans = 2'd0;
  reg          ahb_hwrite = 1'b0;
  reg  [2:0]   ahb_hsize = 3'd2;
  reg  [2:0]   ahb_hburst = 3'd0;
  reg  [3:0]   ahb_hprot = 4'd0;
  reg  [31:0]  ahb_hwdata = 32'd0;
  wire         ahb_hreadyout;
  wire [31:0]  ahb_hrdata;
  wire         ahb_hresp;

  integer errors = 0;
  integer cycle;

  always #0.60235 phy_refclk = ~phy_refclk;
  always #1.25 fabric_clk = ~fabric_clk;
  always #5 scan_clk = ~scan_clk;

  nabarlek_seq dut (
    .phy_refclk    (phy_refclk),
    .fabric_clk    (fabric_clk),
    .scan_clk      (scan_clk),
    .rst_n         (rst_n),
    .fabric_rst_n  (fabric_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .clk_main_out  (clk_main_out),
    .eng_valid     (eng_valid),
    .eng_data      (eng_data),
    .eng_ready     (eng_ready),
    .snap_valid    (snap_valid),
    .snap_data     (snap_data),
    .snap_ready    (snap_ready),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp)
  );

  wire [7:0] control = {eng_ready, snap_ready, dut.u_phy.tx_valid, ahb_hreadyout, ahb_hresp};

  // CHECKS
  task expect_known;
    input [8*24-1:0] label;
    begin
      if (^control === 1'bx) begin
        errors = errors + 1;
        $display("FAIL %0s: control outputs %b at %0t", label, control, $time);
      end
    end
  endtask

  task expect_closed;
    input [8*24-1:0] label;
    begin
      if (eng_ready !== 4'd0 || snap_ready !== 1'b0 || dut.u_phy.tx_valid !== 1'b0) begin
        errors = errors + 1;
        $display("FAIL %0s: eng_ready %b snap_ready %b tx_valid %b at %0t", label, eng_ready, snap_ready, dut.u_phy.tx_valid, $time);
      end
    end
  endtask

  initial begin
    // RESET
    repeat (20) @(posedge phy_refclk);
    expect_closed("in reset");
    rst_n = 1'b1;
    fabric_rst_n = 1'b1;

    // AFTER RESET
    repeat (10) @(posedge phy_refclk);
    for (cycle = 0; cycle < 300; cycle = cycle + 1) begin
      @(negedge phy_refclk);
      expect_known("after reset");
    end
    if (eng_ready !== 4'hF || snap_ready !== 1'b1) begin
      errors = errors + 1;
      $display("FAIL lanes not open 300 cycles after reset: eng_ready %b snap_ready %b", eng_ready, snap_ready);
    end

    // TEST MODE EXCURSION
    test_mode = 1'b1;
    repeat (4) @(negedge scan_clk);
    expect_closed("in test mode");
    test_mode = 1'b0;
    repeat (20) @(negedge phy_refclk);
    expect_closed("after test mode");
    rst_n = 1'b0;
    repeat (20) @(negedge phy_refclk);
    rst_n = 1'b1;
    for (cycle = 0; cycle < 300; cycle = cycle + 1) begin
      @(negedge phy_refclk);
      expect_known("after second reset");
    end

    if (errors == 0) $display("PASS reset_sim: control outputs known after reset and closed under test_mode");
    else $display("FAIL reset_sim: %0d errors", errors);
    $finish;
  end

endmodule
