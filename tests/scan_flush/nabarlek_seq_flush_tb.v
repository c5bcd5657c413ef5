`timescale 1ns/1ps
// Scan flush of the top level: each chain must return its input after its length.
module nabarlek_seq_flush_tb;

  parameter CHAINS = 9;
  parameter CYCLES = 2000;
  parameter WINDOW = 512;                        // edges compared at the longest delay

  reg               scan_clk = 1'b0;
  reg  [CHAINS-1:0] scan_in = {CHAINS{1'b0}};
  wire [CHAINS-1:0] scan_out;
  reg  [CHAINS-1:0] sent [0:CYCLES-1];
  reg  [CHAINS-1:0] seen [0:CYCLES-1];
  reg  [31:0]       lfsr = 32'hACE1_2468;
  integer           cycle;
  integer           chain;
  integer           delay;
  integer           errors;
  integer           inverted;
  integer           found;

  always #5 scan_clk = ~scan_clk;

  // The functional clocks stay low, so a chain only shifts when its clock
  // mux has selected scan_clk.
  nabarlek_seq dut (
    .phy_refclk    (1'b0),
    .fabric_clk    (1'b0),
    .scan_clk      (scan_clk),
    .rst_n         (1'b1),
    .fabric_rst_n  (1'b1),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .clk_main_out  (),
    .eng_valid     (4'd0),
    .eng_data      (512'd0),
    .eng_ready     (),
    .snap_valid    (1'b0),
    .snap_data     (128'd0),
    .snap_ready    (),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hburst    (3'd0),
    .ahb_hprot     (4'd0),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (),
    .ahb_hrdata    (),
    .ahb_hresp     ()
  );

  // SHIFT
  // Each chain input toggles on about one edge in eight, because flop
  // toggles take most of the run time at this size. The match stays unique
  // with some 60 toggles in the window.
  initial begin
    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
      scan_in = scan_in ^ (lfsr[CHAINS-1:0] & lfsr[CHAINS+8:9] & lfsr[CHAINS+17:18]);
      sent[cycle] = scan_in;
      @(posedge scan_clk);
      #1 seen[cycle] = scan_out;
    end

    // MATCH EACH CHAIN
    // A chain of N flops returns the bit sent N edges earlier, inverted when
    // N is odd, because SDFH flops drive only QN. A delay is dropped at its
    // first mismatch, since the chains here run to thousands of flops.
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      found = 0;
      for (delay = 1; delay <= CYCLES - WINDOW && !found; delay = delay + 1) begin
        for (inverted = 0; inverted < 2 && !found; inverted = inverted + 1) begin
          errors = 0;
          for (cycle = delay; cycle < CYCLES && errors == 0; cycle = cycle + 1) begin
            if (seen[cycle - 1][chain] !== (sent[cycle - delay][chain] ^ inverted[0])) errors = errors + 1;
          end
          if (errors == 0) begin
            found = 1;
            $display("CHAIN %0d %0d %0d", chain, delay, inverted);
          end
        end
      end
      if (!found) $display("CHAIN %0d none", chain);
    end
    $finish;
  end

endmodule
