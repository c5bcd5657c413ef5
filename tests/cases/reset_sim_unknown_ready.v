// A top whose engine ready comes from a flop that no reset clears.
module nabarlek_seq (
  input          phy_refclk,
  input          fabric_clk,
  input          scan_clk,
  input          rst_n,
  input          fabric_rst_n,
  input          test_mode,
  input          scan_en,
  input  [8:0]   scan_in,
  output [8:0]   scan_out,
  output         clk_main_out,
  input  [3:0]   eng_valid,
  input  [511:0] eng_data,
  output [3:0]   eng_ready,
  input          snap_valid,
  input  [127:0] snap_data,
  output         snap_ready,
  input          ahb_hsel,
  input  [11:0]  ahb_haddr,
  input  [1:0]   ahb_htrans,
  input          ahb_hwrite,
  input  [2:0]   ahb_hsize,
  input  [2:0]   ahb_hburst,
  input  [3:0]   ahb_hprot,
  input  [31:0]  ahb_hwdata,
  input          ahb_hready,
  output         ahb_hreadyout,
  output [31:0]  ahb_hrdata,
  output         ahb_hresp
);

  reg [3:0] ready_q;
  wire      tx_clk;
  wire      tx_ready;

  always @(posedge tx_clk) ready_q <= ready_q;

  serdes_phy u_phy (
    .ref_clk  (phy_refclk),
    .tx_clk   (tx_clk),
    .tx_data  (256'd0),
    .tx_valid (1'b0),
    .tx_ready (tx_ready)
  );

  assign eng_ready = ready_q;
  assign snap_ready = 1'b0;
  assign scan_out = 9'd0;
  assign clk_main_out = tx_clk;
  assign ahb_hreadyout = fabric_rst_n;
  assign ahb_hrdata = 32'd0;
  assign ahb_hresp = 1'b0;

endmodule
