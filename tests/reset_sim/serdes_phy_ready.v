`timescale 1ns/1ps
// PHY stand-in for four-state runs: clock through, ready low one cycle in 17.
module serdes_phy (
  input          ref_clk,
  output         tx_clk,
  input  [255:0] tx_data,
  input          tx_valid,
  output reg     tx_ready
);

  reg [4:0] slot = 5'd0;

  assign tx_clk = ref_clk;

  initial tx_ready = 1'b1;

  always @(posedge ref_clk) begin
    slot <= (slot == 5'd16) ? 5'd0 : slot + 5'd1;
    tx_ready <= (slot != 5'd15);
  end

endmodule
