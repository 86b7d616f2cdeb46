//==========================================================
// xprop_reset_open.v : reset synchronizer with its output cut
//==========================================================
module hte_reset_sync (
  input  wire clk,
  input  wire reset_in_n,
  input  wire test_mode,
  output wire reset
);

  assign reset = 1'b0;

endmodule
