`timescale 1ns/1ps
// Scan flush of the partition: each chain must return its input after its length.
module channel_group_flush_tb;

  parameter CHAINS = 8;
  parameter CYCLES = 2000;

  reg              clk = 1'b0;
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

  always #5 clk = ~clk;

  channel_group dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .lane_valid     (5'd0),
    .lane_hit       (5'd0),
    .lane_data      (640'd0),
    .lane_credit    (),
    .lane_pause     (),
    .rec_valid      (),
    .rec_data       (),
    .rec_credit     (1'b0),
    .cfg_chan_base  ({`CHAN_BASE_BITS{1'b0}}),
    .cfg_snap_share (5'd0),
    .cfg_shard_mask (4'd0),
    .part_idle      (),
    .err_corrected  (),
    .err_dropped    (),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // SHIFT
  initial begin
    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
      scan_in = lfsr[CHAINS-1:0] ^ lfsr[CHAINS+7:8];
      sent[cycle] = scan_in;
      @(posedge clk);
      #1 seen[cycle] = scan_out;
    end

    // MATCH EACH CHAIN
    // A chain of N flops returns the bit sent N edges earlier, inverted when
    // N is odd, because SDFH flops drive only QN.
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      found = 0;
      for (delay = 1; delay < CYCLES / 2 && !found; delay = delay + 1) begin
        for (inverted = 0; inverted < 2 && !found; inverted = inverted + 1) begin
          errors = 0;
          for (cycle = delay; cycle < CYCLES; cycle = cycle + 1) begin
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
