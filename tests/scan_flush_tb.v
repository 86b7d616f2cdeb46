//==========================================================
// scan_flush_tb.v : pattern shifted through all 16 chains
//==========================================================
`timescale 1ps/1ps

module scan_flush_tb;

  localparam CHAINS     = 16;
  localparam PATTERN    = 256;
  localparam MAX_CYCLES = 8192;

  //========================================================
  // shift mode
  //========================================================

  // Both clocks run in phase at 10 ns. scan_en and test_mode rise after
  // time 0 so that the clock gate latches see the change.
  reg clk       = 1'b0;
  reg scan_en   = 1'b0;
  reg test_mode = 1'b0;
  reg [15:0] scan_in = 16'd0;
  wire [15:0] scan_out;

  always #5000 clk = ~clk;

  lumajang_hte dut (
    .clk_core       (clk),
    .clk_cfg        (clk),
    .rst_core_n     (1'b1),
    .rst_cfg_n      (1'b1),
    .in_data        (512'd0),
    .in_side        (32'd0),
    .in_valid       (1'b0),
    .in_ready       (),
    .in_credit_req  (),
    .in_credit_rsp  (),
    .out_data       (),
    .out_side       (),
    .out_valid      (),
    .crd_return_req (1'b0),
    .crd_return_rsp (1'b0),
    .crd_ready      (),
    .cfg_awvalid    (1'b0),
    .cfg_awready    (),
    .cfg_awaddr     (16'd0),
    .cfg_awprot     (3'd0),
    .cfg_wvalid     (1'b0),
    .cfg_wready     (),
    .cfg_wdata      (32'd0),
    .cfg_wstrb      (4'd0),
    .cfg_bvalid     (),
    .cfg_bready     (1'b0),
    .cfg_bresp      (),
    .cfg_arvalid    (1'b0),
    .cfg_arready    (),
    .cfg_araddr     (16'd0),
    .cfg_arprot     (3'd0),
    .cfg_rvalid     (),
    .cfg_rready     (1'b0),
    .cfg_rdata      (),
    .cfg_rresp      (),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  //========================================================
  // flush
  //========================================================

  integer chain_length [0:CHAINS-1];
  reg     chain_invert [0:CHAINS-1];
  reg [CHAINS-1:0] pattern [0:MAX_CYCLES-1];

  integer seed = 11;
  integer longest = 0;
  integer cycle;
  integer chain;
  integer compared;
  integer mismatches [0:CHAINS-1];
  integer failed = 0;
  reg     expected;

  // After n rising edges the last flop of a chain of length L holds the
  // bit driven before edge n - L + 1, inverted if the chain inverts.
  initial begin
    `include "scan_chains.vh"
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (chain_length[chain] > longest) longest = chain_length[chain];
      mismatches[chain] = 0;
    end
    for (cycle = 0; cycle < MAX_CYCLES; cycle = cycle + 1) begin
      pattern[cycle] = $random(seed);
    end

    #1;
    scan_en   = 1'b1;
    test_mode = 1'b1;
    scan_in   = pattern[0];

    for (cycle = 1; cycle <= longest + PATTERN; cycle = cycle + 1) begin
      @(negedge clk);
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (cycle >= chain_length[chain] && cycle < chain_length[chain] + PATTERN) begin
          expected = pattern[cycle - chain_length[chain]][chain] ^ chain_invert[chain];
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] == 0) begin
              $display("scan: chain %0d shows %b at cycle %0d, expected %b",
                       chain, scan_out[chain], cycle, expected);
            end
            mismatches[chain] = mismatches[chain] + 1;
          end
        end
      end
      scan_in = pattern[cycle];
    end

    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (mismatches[chain] > 0) failed = failed + 1;
    end
    if (failed > 0) begin
      $display("check_scan FAIL: %0d of %0d chains do not flush a %0d-bit pattern", failed, CHAINS, PATTERN);
    end else begin
      $display("check_scan PASS: %0d chains of up to %0d flops flush a %0d-bit pattern",
               CHAINS, longest, PATTERN);
    end
    $finish;
  end

endmodule
