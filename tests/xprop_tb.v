//==========================================================
// xprop_tb.v : no unknown control output after reset
//==========================================================
`timescale 1ps/100fs

module xprop_tb;

  localparam CORE_RESET_CYCLES = 16;
  localparam CFG_RESET_CYCLES  = 8;
  localparam RUN_CYCLES        = 800;

  //========================================================
  // clocks
  //========================================================

  reg clk_core = 1'b0;
  reg clk_cfg  = 1'b0;

  // rising clk_cfg edges coincide with every second rising clk_core edge
  always begin
    #470.5;
    clk_cfg  = ~clk_cfg;
    clk_core = 1'b1;
    #470.5;
    clk_core = 1'b0;
  end

  //========================================================
  // design, every input at a known idle value
  //========================================================

  reg          rst_core_n     = 1'b0;
  reg          rst_cfg_n      = 1'b0;
  reg  [511:0] in_data        = 512'd0;
  reg  [31:0]  in_side        = 32'd0;
  reg          in_valid       = 1'b0;
  wire         in_ready;
  wire         in_credit_req;
  wire         in_credit_rsp;
  wire [511:0] out_data;
  wire [31:0]  out_side;
  wire         out_valid;
  reg          crd_return_req = 1'b0;
  reg          crd_return_rsp = 1'b0;
  wire         crd_ready;
  reg          cfg_awvalid    = 1'b0;
  wire         cfg_awready;
  reg  [15:0]  cfg_awaddr     = 16'd0;
  reg          cfg_wvalid     = 1'b0;
  wire         cfg_wready;
  reg  [31:0]  cfg_wdata      = 32'd0;
  reg  [3:0]   cfg_wstrb      = 4'hF;
  wire         cfg_bvalid;
  wire [1:0]   cfg_bresp;
  reg          cfg_arvalid    = 1'b0;
  wire         cfg_arready;
  reg  [15:0]  cfg_araddr     = 16'd0;
  wire         cfg_rvalid;
  wire [31:0]  cfg_rdata;
  wire [1:0]   cfg_rresp;
  wire [15:0]  scan_out;

  lumajang_hte dut (
    .clk_core       (clk_core),
    .clk_cfg        (clk_cfg),
    .rst_core_n     (rst_core_n),
    .rst_cfg_n      (rst_cfg_n),
    .in_data        (in_data),
    .in_side        (in_side),
    .in_valid       (in_valid),
    .in_ready       (in_ready),
    .in_credit_req  (in_credit_req),
    .in_credit_rsp  (in_credit_rsp),
    .out_data       (out_data),
    .out_side       (out_side),
    .out_valid      (out_valid),
    .crd_return_req (crd_return_req),
    .crd_return_rsp (crd_return_rsp),
    .crd_ready      (crd_ready),
    .cfg_awvalid    (cfg_awvalid),
    .cfg_awready    (cfg_awready),
    .cfg_awaddr     (cfg_awaddr),
    .cfg_awprot     (3'd0),
    .cfg_wvalid     (cfg_wvalid),
    .cfg_wready     (cfg_wready),
    .cfg_wdata      (cfg_wdata),
    .cfg_wstrb      (cfg_wstrb),
    .cfg_bvalid     (cfg_bvalid),
    .cfg_bready     (1'b1),
    .cfg_bresp      (cfg_bresp),
    .cfg_arvalid    (cfg_arvalid),
    .cfg_arready    (cfg_arready),
    .cfg_araddr     (cfg_araddr),
    .cfg_arprot     (3'd0),
    .cfg_rvalid     (cfg_rvalid),
    .cfg_rready     (1'b1),
    .cfg_rdata      (cfg_rdata),
    .cfg_rresp      (cfg_rresp),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (16'd0),
    .scan_out       (scan_out)
  );

  //========================================================
  // control outputs
  //========================================================

  wire [13:0] outputs = {cfg_rresp, cfg_rvalid, cfg_arready, cfg_bresp, cfg_bvalid,
                         cfg_wready, cfg_awready, crd_ready, out_valid, in_credit_rsp,
                         in_credit_req, in_ready};

  // clock of each bit, and the bits held low in each reset
  localparam [13:0] ON_CFG         = 14'b11_1111_1110_0000;
  localparam [13:0] CORE_RESET_LOW = 14'b00_0100_0111_1111;
  localparam [13:0] CFG_RESET_LOW  = 14'b00_1100_1110_0000;

  function [13*8-1:0] output_name;
    input integer index;
    begin
      case (index)
        0:  output_name = "in_ready";
        1:  output_name = "in_credit_req";
        2:  output_name = "in_credit_rsp";
        3:  output_name = "out_valid";
        4:  output_name = "crd_ready";
        5:  output_name = "cfg_awready";
        6:  output_name = "cfg_wready";
        7:  output_name = "cfg_bvalid";
        8:  output_name = "cfg_bresp[0]";
        9:  output_name = "cfg_bresp[1]";
        10: output_name = "cfg_arready";
        11: output_name = "cfg_rvalid";
        12: output_name = "cfg_rresp[0]";
        default: output_name = "cfg_rresp[1]";
      endcase
    end
  endfunction

  // Edges are counted per clock from the fall of both reset pins at time
  // 0, and every output is sampled between rising edges. From the fourth
  // edge of its own clock each output must be known, and low while its
  // reset holds it.
  integer core_edges = 0;
  integer cfg_edges  = 0;
  integer checked    = 0;
  integer unknown    = 0;
  integer not_low    = 0;
  integer bit_index;
  reg     started;
  reg     in_reset;

  always @(posedge clk_core) core_edges <= core_edges + 1;
  always @(posedge clk_cfg)  cfg_edges  <= cfg_edges + 1;

  always @(negedge clk_core) begin
    if (core_edges >= 4) checked = checked + 1;
    for (bit_index = 0; bit_index < 14; bit_index = bit_index + 1) begin
      started  = ON_CFG[bit_index] ? cfg_edges >= 4 : core_edges >= 4;
      in_reset = (rst_core_n === 1'b0 && CORE_RESET_LOW[bit_index])
               | (rst_cfg_n === 1'b0 && CFG_RESET_LOW[bit_index]);
      if (started && outputs[bit_index] !== 1'b0 && outputs[bit_index] !== 1'b1) begin
        if (unknown < 10) $display("xprop: %0s is %b at clk_core cycle %0d",
                                   output_name(bit_index), outputs[bit_index], core_edges);
        unknown = unknown + 1;
      end else if (started && in_reset && outputs[bit_index] !== 1'b0) begin
        if (not_low < 10) $display("xprop: %0s is not low in reset at clk_core cycle %0d",
                                   output_name(bit_index), core_edges);
        not_low = not_low + 1;
      end
    end
  end

  //========================================================
  // configuration accesses
  //========================================================

  integer transactions = 0;
  integer errors_seen  = 0;

  task axi_write;
    input [15:0] address;
    input [31:0] data;
    input [3:0]  strobe;
    begin
      @(posedge clk_cfg);
      cfg_awvalid <= 1'b1;
      cfg_awaddr  <= address;
      cfg_wvalid  <= 1'b1;
      cfg_wdata   <= data;
      cfg_wstrb   <= strobe;
      @(posedge clk_cfg);
      while (cfg_awready !== 1'b1) @(posedge clk_cfg);
      cfg_awvalid <= 1'b0;
      cfg_wvalid  <= 1'b0;
      @(posedge clk_cfg);
      while (cfg_bvalid !== 1'b1) @(posedge clk_cfg);
      transactions = transactions + 1;
      if (cfg_bresp === 2'b10) errors_seen = errors_seen + 1;
    end
  endtask

  task axi_read;
    input [15:0] address;
    begin
      @(posedge clk_cfg);
      cfg_arvalid <= 1'b1;
      cfg_araddr  <= address;
      @(posedge clk_cfg);
      while (cfg_arready !== 1'b1) @(posedge clk_cfg);
      cfg_arvalid <= 1'b0;
      @(posedge clk_cfg);
      while (cfg_rvalid !== 1'b1) @(posedge clk_cfg);
      transactions = transactions + 1;
      if (cfg_rresp === 2'b10) errors_seen = errors_seen + 1;
    end
  endtask

  //========================================================
  // sectors
  //========================================================

  // Each sector holds a one-slot header, a two-slot header and payload,
  // all on table entries written before.
  reg [511:0] flit_data [0:3];
  reg [31:0]  flit_side [0:3];
  integer     credits [0:1];
  integer     sectors = 0;

  task build_flit;
    input       flit_class;
    input [7:0] number;
    integer sector;
    integer position;
    reg [2047:0] message;
    reg [31:0]   crc;
    begin
      for (sector = 0; sector < 4; sector = sector + 1) begin
        flit_data[sector] = {16{number, 8'(sector), 16'h5A5A}};
        flit_data[sector][15:0]    = 16'h0001;
        flit_data[sector][31:24]   = 8'd1;
        flit_data[sector][40:32]   = 9'd0;
        flit_data[sector][143:128] = 16'h0102;
        flit_data[sector][256]     = 1'b1;
        flit_data[sector][287:280] = 8'd4;
        flit_data[sector][296:288] = 9'd1;
        flit_side[sector] = {8'd0, 13'd0, flit_class, 2'(sector), 8'b00_11_10_01};
        message[512*sector +: 512] = flit_data[sector];
      end
      crc = 32'hFFFF_FFFF;
      for (position = 0; position < 2048; position = position + 1) begin
        crc = (crc[0] ^ message[position]) ? ((crc >> 1) ^ 32'hEDB8_8320) : (crc >> 1);
      end
      crc = ~crc;
      for (sector = 0; sector < 4; sector = sector + 1) begin
        flit_side[sector][31:24] = crc[8*sector +: 8];
      end
    end
  endtask

  task send_flit;
    input       flit_class;
    input [7:0] number;
    integer sector;
    begin
      build_flit(flit_class, number);
      for (sector = 0; sector < 4; sector = sector + 1) begin
        in_valid <= 1'b1;
        in_data  <= flit_data[sector];
        in_side  <= flit_side[sector];
        @(posedge clk_core);
        while (in_ready !== 1'b1) @(posedge clk_core);
        sectors = sectors + 1;
      end
      in_valid <= 1'b0;
    end
  endtask

  integer credit_pulses = 0;
  integer egress_cycles = 0;

  always @(posedge clk_core) begin
    if (in_credit_req === 1'b1) credits[0] = credits[0] + 1;
    if (in_credit_rsp === 1'b1) credits[1] = credits[1] + 1;
    credit_pulses = credit_pulses + (in_credit_req === 1'b1) + (in_credit_rsp === 1'b1);
    egress_cycles = egress_cycles + (out_valid === 1'b1);
  end

  //========================================================
  // run
  //========================================================

  integer flit;

  initial begin
    credits[0] = 0;
    credits[1] = 0;

    // both resets at their minimum lengths, from an unknown start state
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk_core);
        rst_core_n <= 1'b1;
      end
      begin
        repeat (CFG_RESET_CYCLES) @(posedge clk_cfg);
        rst_cfg_n <= 1'b1;
      end
    join
    repeat (4) @(posedge clk_core);

    // tables, enable, a refused strobe, reads
    axi_write(16'h1000, 32'h8000_0101, 4'hF);
    axi_write(16'h1004, 32'h8000_0202, 4'hF);
    axi_write(16'h2000, 32'h0000_1000, 4'hF);
    axi_write(16'h2004, 32'hB010_0000, 4'hF);
    axi_write(16'h2008, 32'h0000_2000, 4'hF);
    axi_write(16'h200C, 32'hB040_0000, 4'hF);
    axi_write(16'h1008, 32'h8000_0303, 4'h3);
    axi_write(16'h0000, 32'h0000_0001, 4'hF);
    axi_read(16'h0004);
    axi_read(16'h1004);
    axi_read(16'h0FF0);

    // a few flits of both classes, with egress credits returned
    @(posedge clk_core);
    crd_return_req <= 1'b1;
    crd_return_rsp <= 1'b1;
    repeat (4) @(posedge clk_core);
    crd_return_req <= 1'b0;
    crd_return_rsp <= 1'b0;
    for (flit = 0; flit < 6; flit = flit + 1) begin
      while (credits[flit % 2] == 0) @(posedge clk_core);
      credits[flit % 2] = credits[flit % 2] - 1;
      send_flit(flit % 2, flit);
    end
    axi_read(16'h0018);

    while (core_edges < RUN_CYCLES) @(posedge clk_core);

    $display("xprop: %0d cycles checked, %0d AXI transactions (%0d SLVERR), %0d sectors sent",
             checked, transactions, errors_seen, sectors);
    $display("xprop: %0d ingress credit pulses, %0d egress cycles", credit_pulses, egress_cycles);
    if (transactions < 12 || sectors < 24) begin
      $display("check_xprop ERROR: cannot run, the traffic did not complete");
    end else if (unknown > 0 || not_low > 0) begin
      $display("check_xprop FAIL: %0d unknown control output samples, %0d not low in reset",
               unknown, not_low);
    end else begin
      $display("check_xprop PASS: 14 control output bits known in every one of %0d cycles", checked);
    end
    $finish;
  end

  // A handshake that hangs on an unknown output still fails the check.
  initial begin
    #(RUN_CYCLES * 941 * 4);
    if (unknown > 0 || not_low > 0) begin
      $display("check_xprop FAIL: %0d unknown control output samples, %0d not low in reset, run hung",
               unknown, not_low);
    end else begin
      $display("check_xprop ERROR: cannot run, the run did not finish in %0d cycles", RUN_CYCLES * 4);
    end
    $finish;
  end

endmodule
