//==========================================================
// latency_tb.v : ingress to class buffer write latency
//==========================================================
`timescale 1ps/100fs

module latency_tb;

  localparam LATENCY_LIMIT = 9;
  localparam QUEUE_DEPTH   = 4096;

  //========================================================
  // clocks
  //========================================================

  reg clk_core = 1'b0;
  reg clk_cfg  = 1'b0;

  // clk_cfg toggles in the same time step as every rising clk_core edge,
  // so the rising edges of the two clocks coincide as in the chip.
  always begin
    #470.5;
    clk_cfg  = ~clk_cfg;
    clk_core = 1'b1;
    #470.5;
    clk_core = 1'b0;
  end

  //========================================================
  // design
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
    .cfg_wstrb      (4'hF),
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

  // bank 0 write port of the class buffer
  wire       buffer_write   = dut.u_class_buffer.g_bank[0].u_rf.u_macro.wen_in;
  wire [5:0] buffer_address = dut.u_class_buffer.g_bank[0].u_rf.u_macro.waddr_in;

  //========================================================
  // configuration access
  //========================================================

  integer errors = 0;

  task axi_write;
    input [15:0] address;
    input [31:0] data;
    begin
      @(posedge clk_cfg);
      cfg_awvalid <= 1'b1;
      cfg_awaddr  <= address;
      cfg_wvalid  <= 1'b1;
      cfg_wdata   <= data;
      @(posedge clk_cfg);
      while (!(cfg_awready && cfg_wready)) @(posedge clk_cfg);
      cfg_awvalid <= 1'b0;
      cfg_wvalid  <= 1'b0;
      @(posedge clk_cfg);
      while (!cfg_bvalid) @(posedge clk_cfg);
      if (cfg_bresp !== 2'b00) begin
        $display("latency: write of 0x%04h answered %b", address, cfg_bresp);
        errors = errors + 1;
      end
    end
  endtask

  task axi_read;
    input  [15:0] address;
    output [31:0] data;
    begin
      @(posedge clk_cfg);
      cfg_arvalid <= 1'b1;
      cfg_araddr  <= address;
      @(posedge clk_cfg);
      while (!cfg_arready) @(posedge clk_cfg);
      cfg_arvalid <= 1'b0;
      @(posedge clk_cfg);
      while (!cfg_rvalid) @(posedge clk_cfg);
      data = cfg_rdata;
    end
  endtask

  function [31:0] route_entry;
    input integer destination;
    begin
      route_entry = {1'b1, 17'd0, 6'(destination + 1), 8'(8'hA0 + destination)};
    end
  endfunction

  function [63:0] remap_entry;
    input integer handle;
    begin
      remap_entry = {1'b1, 1'b0, 2'b11, 8'(3 * handle + 1), 52'(handle * 52'h1000 + 5)};
    end
  endfunction

  //========================================================
  // flit generator
  //========================================================

  integer      seed = 7;
  integer      full_sectors = 0;
  integer      sector_straddles = 0;
  integer      flit_straddles = 0;
  reg [511:0]  flit_data [0:3];
  reg [31:0]   flit_side [0:3];
  reg [1:0]    pending;

  function [127:0] header_slot;
    input [1:0] slot_type;
    reg   [127:0] slot;
    integer handle;
    begin
      slot = {$random(seed), $random(seed), $random(seed), $random(seed)};
      handle = {$random(seed)} % 32;
      case (slot_type)
        2'd1: begin
          slot[0]     = 1'b1;
          slot[15:8]  = {$random(seed)} % 16;
          slot[31:24] = 3 * handle + 1;
          slot[40:32] = handle;
        end
        2'd2: begin
          slot[15:8]  = {$random(seed)} % 16;
        end
        2'd3: begin
          slot[0]     = 1'b1;
          slot[31:24] = 3 * handle + 1;
          slot[40:32] = handle;
        end
        default: ;
      endcase
      header_slot = slot;
    end
  endfunction

  // Two-slot headers straddle sectors, and flits of the same class when
  // sector 3 ends with a first half.
  task build_flit;
    input flit_class;
    integer sector;
    integer slot;
    integer draw;
    reg [1:0]    slot_type;
    reg [1:0]    previous;
    reg [2047:0] message;
    reg [31:0]   crc;
    integer      lookups;
    begin
      previous = pending[flit_class] ? 2'd2 : 2'd0;
      if (pending[flit_class]) flit_straddles = flit_straddles + 1;
      for (sector = 0; sector < 4; sector = sector + 1) begin
        lookups = 0;
        if (sector > 0 && previous == 2'd2) sector_straddles = sector_straddles + 1;
        for (slot = 0; slot < 4; slot = slot + 1) begin
          draw = {$random(seed)} % 8;
          if (previous == 2'd2) begin
            slot_type = 2'd3;
          end else if (draw < 2) begin
            slot_type = 2'd0;
          end else if (draw < 6) begin
            slot_type = 2'd1;
          end else begin
            slot_type = 2'd2;
          end
          flit_data[sector][128*slot +: 128] = header_slot(slot_type);
          flit_side[sector][2*slot +: 2]     = slot_type;
          if (slot_type == 2'd1 || slot_type == 2'd3) lookups = lookups + 1;
          previous = slot_type;
        end
        if (lookups == 4) full_sectors = full_sectors + 1;
        flit_side[sector][10:8]  = {flit_class, 2'(sector)};
        flit_side[sector][23:11] = 13'd0;
        message[512*sector +: 512] = flit_data[sector];
      end
      pending[flit_class] = (previous == 2'd2);

      // CRC-32, reflected, byte 0 of sector 0 first
      crc = 32'hFFFF_FFFF;
      for (draw = 0; draw < 2048; draw = draw + 1) begin
        crc = (crc[0] ^ message[draw]) ? ((crc >> 1) ^ 32'hEDB8_8320) : (crc >> 1);
      end
      crc = ~crc;
      for (sector = 0; sector < 4; sector = sector + 1) begin
        flit_side[sector][31:24] = crc[8*sector +: 8];
      end
    end
  endtask

  //========================================================
  // sector stream
  //========================================================

  integer flit_count = 400;
  integer flits_sent = 0;
  integer credits [0:1];
  integer idle_cycles = 0;
  integer stream_start = 0;
  reg     running = 1'b0;
  reg     in_flit = 1'b0;
  reg     flit_class;
  integer sector_index;

  // The stream waits only when neither class holds a credit.
  always @(posedge clk_core) begin
    if (in_credit_req === 1'b1) credits[0] = credits[0] + 1;
    if (in_credit_rsp === 1'b1) credits[1] = credits[1] + 1;

    if (in_valid && in_ready) begin
      if (sector_index == 3) begin
        in_flit = 1'b0;
        flits_sent = flits_sent + 1;
      end else begin
        sector_index = sector_index + 1;
      end
    end

    if (running && !in_flit && flits_sent < flit_count) begin
      flit_class = $random(seed);
      if (credits[flit_class] == 0) flit_class = ~flit_class;
      if (credits[flit_class] > 0) begin
        credits[flit_class] = credits[flit_class] - 1;
        build_flit(flit_class);
        in_flit = 1'b1;
        sector_index = 0;
      end
    end

    if (in_flit) begin
      in_valid <= 1'b1;
      in_data  <= flit_data[sector_index];
      in_side  <= flit_side[sector_index];
    end else begin
      in_valid <= 1'b0;
      if (running && flits_sent < flit_count) idle_cycles = idle_cycles + 1;
    end
  end

  //========================================================
  // egress credit returns
  //========================================================

  // 32 returns of each class, then one for every flit that leaves
  integer returns_due [0:1];

  always @(posedge clk_core) begin
    if (crd_ready === 1'b1 && out_valid === 1'b1 && out_side[9:8] == 2'd3) begin
      returns_due[out_side[10]] = returns_due[out_side[10]] + 1;
    end
    crd_return_req <= 1'b0;
    crd_return_rsp <= 1'b0;
    if (crd_ready === 1'b1) begin
      if (returns_due[0] > 0) begin
        crd_return_req <= 1'b1;
        returns_due[0] = returns_due[0] - 1;
      end
      if (returns_due[1] > 0) begin
        crd_return_rsp <= 1'b1;
        returns_due[1] = returns_due[1] - 1;
      end
    end
  end

  //========================================================
  // latency measurement
  //========================================================

  // Both ends are sampled at the falling edge before the rising edge that
  // acts on them, and edges are counted from the one that takes the sector
  // from the pins, which is edge 1.
  integer edge_count = 0;
  integer capture_edge [0:QUEUE_DEPTH-1];
  reg [2:0] capture_tag [0:QUEUE_DEPTH-1];
  integer head = 0;
  integer tail = 0;
  integer latency;
  integer latency_min = 1000;
  integer latency_max = 0;
  integer late = 0;
  integer histogram [0:15];

  always @(posedge clk_core) edge_count <= edge_count + 1;

  always @(negedge clk_core) begin
    if (in_valid === 1'b1 && in_ready === 1'b1) begin
      capture_edge[tail % QUEUE_DEPTH] = edge_count + 1;
      capture_tag[tail % QUEUE_DEPTH]  = in_side[10:8];
      tail = tail + 1;
    end
    if (buffer_write === 1'b1) begin
      if (head == tail) begin
        $display("latency: buffer write at edge %0d without a sector taken", edge_count + 1);
        errors = errors + 1;
      end else begin
        latency = edge_count + 1 - capture_edge[head % QUEUE_DEPTH] + 1;
        if ({buffer_address[5], buffer_address[1:0]} !== capture_tag[head % QUEUE_DEPTH]) begin
          $display("latency: sector %0d written as class %b sector %0d, taken as class %b sector %0d",
                   head, buffer_address[5], buffer_address[1:0],
                   capture_tag[head % QUEUE_DEPTH][2], capture_tag[head % QUEUE_DEPTH][1:0]);
          errors = errors + 1;
        end
        if (latency > LATENCY_LIMIT) begin
          if (late < 5) $display("latency: sector %0d taken at edge %0d written at edge %0d, %0d edges",
                                 head, capture_edge[head % QUEUE_DEPTH], edge_count + 1, latency);
          late = late + 1;
        end
        if (latency < latency_min) latency_min = latency;
        if (latency > latency_max) latency_max = latency;
        histogram[latency < 15 ? latency : 15] = histogram[latency < 15 ? latency : 15] + 1;
        head = head + 1;
      end
    end else if (buffer_write !== 1'b0 && rst_core_n === 1'b1 && edge_count > 40) begin
      $display("latency: bank 0 write enable unknown at edge %0d", edge_count + 1);
      errors = errors + 1;
    end
  end

  //========================================================
  // run
  //========================================================

  integer index;
  integer wait_cycles;
  reg [31:0] counter;

  initial begin
    if ($value$plusargs("flits=%d", flit_count)) ;
    pending = 2'b00;
    credits[0] = 0;
    credits[1] = 0;
    returns_due[0] = 32;
    returns_due[1] = 32;
    for (index = 0; index < 16; index = index + 1) histogram[index] = 0;

    // both resets well past their minimum lengths
    repeat (24) @(posedge clk_core);
    rst_core_n <= 1'b1;
    rst_cfg_n  <= 1'b1;
    repeat (8) @(posedge clk_core);

    for (index = 0; index < 16; index = index + 1) begin
      axi_write(16'h1000 + 4 * index, route_entry(index));
    end
    for (index = 0; index < 32; index = index + 1) begin
      axi_write(16'h2000 + 8 * index, remap_entry(index) & 64'hFFFF_FFFF);
      axi_write(16'h2004 + 8 * index, remap_entry(index) >> 32);
    end
    axi_write(16'h0000, 32'd1);

    wait_cycles = 0;
    while (credits[0] + credits[1] == 0 && wait_cycles < 200) begin
      @(posedge clk_core);
      wait_cycles = wait_cycles + 1;
    end
    if (credits[0] + credits[1] == 0) begin
      $display("check_latency ERROR: cannot run, no ingress credit within 200 cycles of enable");
      $finish;
    end

    running = 1'b1;
    stream_start = edge_count;
    wait_cycles = 0;
    while ((flits_sent < flit_count || head != tail) && wait_cycles < 40 * flit_count + 1000) begin
      @(posedge clk_core);
      wait_cycles = wait_cycles + 1;
    end
    repeat (20) @(posedge clk_core);

    $display("latency: %0d flits, %0d sectors taken, %0d written, %0d idle cycles in the stream",
             flits_sent, tail, head, idle_cycles);
    $display("latency: %0d sectors with four lookups, %0d straddles between sectors, %0d between flits",
             full_sectors, sector_straddles, flit_straddles);
    for (index = 1; index < 16; index = index + 1) begin
      if (histogram[index] > 0) $display("latency: %2d edges  %0d sectors", index, histogram[index]);
    end

    // the stream must have been clean
    for (index = 4; index < 10; index = index + 1) begin
      axi_read(4 * index, counter);
      if (counter[15:0] != 0) begin
        $display("latency: status counter at 0x%02h reads %0d", 4 * index, counter[15:0]);
        errors = errors + 1;
      end
    end

    if (flits_sent < flit_count || tail == 0) begin
      $display("check_latency ERROR: cannot run, only %0d of %0d flits were taken", flits_sent, flit_count);
    end else if (head != tail) begin
      $display("check_latency FAIL: %0d of %0d sectors never written to the class buffer", tail - head, tail);
    end else if (late > 0 || errors > 0) begin
      $display("check_latency FAIL: %0d sectors over %0d edges, worst %0d, %0d other errors",
               late, LATENCY_LIMIT, latency_max, errors);
    end else begin
      $display("check_latency PASS: %0d sectors written at edges %0d to %0d, limit %0d",
               head, latency_min, latency_max, LATENCY_LIMIT);
    end
    $finish;
  end

endmodule
