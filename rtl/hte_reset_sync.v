//==========================================================
// hte_reset_sync.v : two-flop reset synchronizer
//==========================================================
module hte_reset_sync (
  input  wire clk,
  input  wire reset_in_n,
  input  wire test_mode,
  output wire reset
);

  reg stage1_n;
  reg stage2_n;

  // assertion and release both pass the two stages, because no scan flop
  // of the library has an asynchronous reset
  always @(posedge clk) begin
    stage1_n <= reset_in_n;
    stage2_n <= stage1_n;
  end

  // in test mode the tester drives the reset directly
  assign reset = test_mode ? ~reset_in_n : ~stage2_n;

endmodule
