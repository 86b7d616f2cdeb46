//==========================================================
// hte_tb.sv : self-checking top-level testbench
//==========================================================
module hte_tb;
  import hte_tb_pkg::*;

  //==========================================================
  // Clocks
  //==========================================================
  real    period_ns   = 0.941;
  real    first_half  = 0.470;
  real    second_half = 0.471;
  bit     clk_core    = 0;
  bit     clk_cfg     = 0;
  longint now         = 0;
  real    skew        = 0.1;

  // clk_cfg is toggled ahead of clk_core in the same time step, so every
  // second clk_core edge is also a clk_cfg edge with the rising edges aligned.
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    first_half  = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    second_half = period_ns - first_half;
    skew        = $floor(period_ns * 100.0 + 0.5) / 1000.0;
    #(second_half);
    forever begin
      clk_cfg  = !clk_cfg;
      clk_core = 1;
      #(first_half);
      clk_core = 0;
      #(second_half);
    end
  end

  always @(posedge clk_core) now <= now + 1;

  // Tasks drive the pins a short skew after the edge with blocking
  // assignments. Verilator runs a non-blocking assignment of an initial
  // process as a blocking one, which would race with the design.
  task automatic after_edge();
    #(skew);
  endtask

  //==========================================================
  // Design under test
  //==========================================================
  bit          rst_core_n     = 1;
  bit          rst_cfg_n      = 1;
  bit          test_mode      = 0;
  bit [511:0]  in_data        = '0;
  bit [31:0]   in_side        = '0;
  bit          in_valid       = 0;
  wire         in_ready;
  wire         in_credit_req;
  wire         in_credit_rsp;
  wire [511:0] out_data;
  wire [31:0]  out_side;
  wire         out_valid;
  bit          crd_return_req = 0;
  bit          crd_return_rsp = 0;
  wire         crd_ready;
  bit          cfg_awvalid    = 0;
  wire         cfg_awready;
  bit [15:0]   cfg_awaddr     = '0;
  bit [2:0]    cfg_awprot     = '0;
  bit          cfg_wvalid     = 0;
  wire         cfg_wready;
  bit [31:0]   cfg_wdata      = '0;
  bit [3:0]    cfg_wstrb      = '0;
  wire         cfg_bvalid;
  bit          cfg_bready     = 0;
  wire [1:0]   cfg_bresp;
  bit          cfg_arvalid    = 0;
  wire         cfg_arready;
  bit [15:0]   cfg_araddr     = '0;
  bit [2:0]    cfg_arprot     = '0;
  wire         cfg_rvalid;
  bit          cfg_rready     = 0;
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
    .cfg_awprot     (cfg_awprot),
    .cfg_wvalid     (cfg_wvalid),
    .cfg_wready     (cfg_wready),
    .cfg_wdata      (cfg_wdata),
    .cfg_wstrb      (cfg_wstrb),
    .cfg_bvalid     (cfg_bvalid),
    .cfg_bready     (cfg_bready),
    .cfg_bresp      (cfg_bresp),
    .cfg_arvalid    (cfg_arvalid),
    .cfg_arready    (cfg_arready),
    .cfg_araddr     (cfg_araddr),
    .cfg_arprot     (cfg_arprot),
    .cfg_rvalid     (cfg_rvalid),
    .cfg_rready     (cfg_rready),
    .cfg_rdata      (cfg_rdata),
    .cfg_rresp      (cfg_rresp),
    .scan_en        (1'b0),
    .test_mode      (test_mode),
    .scan_in        (16'h0000),
    .scan_out       (scan_out)
  );

  hte_ref_model model (
    .clk_core       (clk_core),
    .clk_cfg        (clk_cfg),
    .rst_core_n     (rst_core_n),
    .rst_cfg_n      (rst_cfg_n),
    .test_mode      (test_mode),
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
    .cfg_wvalid     (cfg_wvalid),
    .cfg_wready     (cfg_wready),
    .cfg_wdata      (cfg_wdata),
    .cfg_wstrb      (cfg_wstrb),
    .cfg_bvalid     (cfg_bvalid),
    .cfg_bready     (cfg_bready),
    .cfg_bresp      (cfg_bresp),
    .cfg_arvalid    (cfg_arvalid),
    .cfg_arready    (cfg_arready),
    .cfg_araddr     (cfg_araddr),
    .cfg_rvalid     (cfg_rvalid),
    .cfg_rready     (cfg_rready),
    .cfg_rdata      (cfg_rdata),
    .cfg_rresp      (cfg_rresp)
  );

  //==========================================================
  // Bench errors and watchdog
  //==========================================================
  int     bench_errors = 0;
  string  test_name    = "workload";
  // lookup lanes of the design under test, from +lanes=N (4 if absent);
  // make sim-lanes2 builds the design with LANES = 2 and passes +lanes=2
  int     lanes        = 4;
  longint limit_cycles = 20000;

  function automatic void complain(string text);
    bench_errors++;
    if (bench_errors <= 20) $display("ERROR cycle %0d: %s", now, text);
  endfunction

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("lanes=%d", lanes));
    while (now < limit_cycles) @(posedge clk_core);
    $display("ERROR watchdog: test %s still running after %0d cycles", test_name, limit_cycles);
    $display("BENCH FAIL");
    $finish;
  end

  //==========================================================
  // Sector sender (port controller side of ingress)
  //==========================================================
  flit_source source = new();
  int         credits[2];
  int         granted[2];
  bit         presented   = 0;
  int         idle_count  = 0;
  longint     taken_total = 0;
  longint     taken_window = 0;
  longint     paused_window = 0;
  longint     window_start = NEVER;
  longint     window_end   = NEVER;
  bit         noise        = 0;

  initial begin
    credits[0] = 0;
    credits[1] = 0;
    granted[0] = 0;
    granted[1] = 0;
  end

  always @(posedge clk_core) begin
    tx_sector_t head;
    if (!rst_core_n) begin
      credits[0] = 0;
      credits[1] = 0;
      granted[0] = 0;
      granted[1] = 0;
      if (!noise) in_valid <= 0;
      presented  = 0;
      idle_count = 0;
    end else begin
      if (in_credit_req) credits[0]++;
      if (in_credit_rsp) credits[1]++;
      if (in_credit_req) granted[0]++;
      if (in_credit_rsp) granted[1]++;
      if (in_valid && in_ready && presented) begin
        void'(source.queue.pop_front());
        presented  = 0;
        idle_count = 0;
        taken_total++;
        if (now >= window_start && now < window_end) taken_window++;
        // a sector with more header ends than lanes takes two lane passes,
        // and in_ready is low at the next edge
        if (now + 1 >= window_start && now + 1 < window_end &&
            int'(in_side[0]) + int'(in_side[2]) + int'(in_side[4]) + int'(in_side[6]) > lanes) paused_window++;
      end
      if (!presented && source.queue.size() > 0) begin
        head = source.queue[0];
        if (idle_count < head.gap) begin
          idle_count++;
        end else if (!head.credit || credits[head.credit_class] > 0) begin
          if (head.credit) credits[head.credit_class]--;
          presented = 1;
          in_data  <= head.data;
          in_side  <= head.side;
        end
      end
      if (!noise) in_valid <= presented;
    end
  end

  //==========================================================
  // Egress credit returns (port controller side of egress)
  //==========================================================
  int     crd_pool[2];
  bit     crd_stall[2];
  int     departed[2];
  bit     crd_manual       = 0;
  int     crd_initial      = 8;
  int     crd_latency      = 2;
  bit     crd_ready_before = 0;
  longint crd_due[2][$];

  initial begin
    for (int c = 0; c < 2 + loop_bias; c++) begin
      crd_pool[c]  = 0;
      crd_stall[c] = 0;
      departed[c]  = 0;
    end
  end

  always @(posedge clk_core) begin
    bit [1:0] pulse;
    if (!rst_core_n) begin
      crd_pool[0] = 0;
      crd_pool[1] = 0;
      departed[0] = 0;
      departed[1] = 0;
      crd_due[0].delete();
      crd_due[1].delete();
      crd_ready_before = 0;
      if (!crd_manual && !noise) begin
        crd_return_req <= 0;
        crd_return_rsp <= 0;
      end
    end else begin
      if (crd_ready && !crd_ready_before && !crd_manual) begin
        crd_pool[0] += crd_initial;
        crd_pool[1] += crd_initial;
      end
      crd_ready_before = crd_ready;
      if (out_valid && out_side[9:8] == 2'd3) begin
        crd_due[out_side[10]].push_back(now + crd_latency);
        departed[out_side[10]]++;
      end
      pulse = 2'b00;
      for (int c = 0; c < 2 + loop_bias; c++) begin
        while (crd_due[c].size() > 0 && crd_due[c][0] <= now) begin
          void'(crd_due[c].pop_front());
          crd_pool[c]++;
        end
        if (crd_ready && crd_pool[c] > 0 && !crd_stall[c] && !crd_manual) begin
          crd_pool[c]--;
          pulse[c] = 1;
        end
      end
      if (!crd_manual && !noise) begin
        crd_return_req <= pulse[0];
        crd_return_rsp <= pulse[1];
      end
    end
  end

  //==========================================================
  // Egress flags per class
  //==========================================================
  // Invalid flags and second halves, with their valid bit clear or set,
  // are counted for the framing cases beside the model's check.
  int         flagged[2];
  int         cleared[2];
  int         rewritten[2];
  bit [127:0] last_second[2];

  initial begin
    for (int c = 0; c < 2 + loop_bias; c++) begin
      flagged[c]     = 0;
      cleared[c]     = 0;
      rewritten[c]   = 0;
      last_second[c] = '0;
    end
  end

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      flagged[0]   = 0;
      flagged[1]   = 0;
      cleared[0]   = 0;
      cleared[1]   = 0;
      rewritten[0] = 0;
      rewritten[1] = 0;
    end else if (out_valid) begin
      flagged[out_side[10]] += $countones(out_side[15:12]);
      for (int k = 0; k < 4 + loop_bias; k++) begin
        if (out_side[2*k +: 2] == SLOT_SECOND && !out_data[128*k]) cleared[out_side[10]]++;
        if (out_side[2*k +: 2] == SLOT_SECOND && out_data[128*k]) begin
          rewritten[out_side[10]]++;
          last_second[out_side[10]] = out_data[128*k +: 128];
        end
      end
    end
  end

  //==========================================================
  // AXI4-Lite master
  //==========================================================
  localparam bit [1:0] NO_RESPONSE = 2'b11;
  int axi_ready_percent = 100;

  function automatic bit ready_now();
    return $urandom_range(0, 99) < axi_ready_percent;
  endfunction

  task automatic axi_write(input bit [15:0] address, input bit [31:0] data, output bit [1:0] response,
                           input bit [3:0] strobe = 4'hF, input bit at_edge = 0);
    bit     taken;
    longint started;
    response = NO_RESPONSE;
    if (!at_edge) @(posedge clk_cfg);
    after_edge();
    cfg_awaddr  = address;
    cfg_awprot  = 3'($urandom);
    cfg_wdata   = data;
    cfg_wstrb   = strobe;
    cfg_awvalid = 1;
    cfg_wvalid  = 1;
    taken   = 0;
    started = now;
    while (!taken) begin
      @(posedge clk_cfg);
      if (!rst_cfg_n) begin
        after_edge();
        cfg_awvalid = 0;
        cfg_wvalid  = 0;
        return;
      end
      if (cfg_awready && cfg_wready) taken = 1;
      if (!taken && now - started > 400) begin
        complain($sformatf("write to %h not taken", address));
        after_edge();
        cfg_awvalid = 0;
        cfg_wvalid  = 0;
        return;
      end
    end
    after_edge();
    cfg_awvalid = 0;
    cfg_wvalid  = 0;
    cfg_bready  = ready_now();
    while (1) begin
      @(posedge clk_cfg);
      if (!rst_cfg_n) begin
        after_edge();
        cfg_bready = 0;
        return;
      end
      if (cfg_bvalid && cfg_bready) begin
        response = cfg_bresp;
        after_edge();
        cfg_bready = 0;
        return;
      end
      if (now - started > 800) begin
        complain($sformatf("write to %h got no response", address));
        after_edge();
        cfg_bready = 0;
        return;
      end
      after_edge();
      cfg_bready = ready_now();
    end
  endtask

  task automatic axi_read(input bit [15:0] address, output bit [31:0] data, output bit [1:0] response,
                          input bit at_edge = 0);
    bit     taken;
    longint started;
    response = NO_RESPONSE;
    data     = '0;
    if (!at_edge) @(posedge clk_cfg);
    after_edge();
    cfg_araddr  = address;
    cfg_arprot  = 3'($urandom);
    cfg_arvalid = 1;
    taken   = 0;
    started = now;
    while (!taken) begin
      @(posedge clk_cfg);
      if (!rst_cfg_n) begin
        after_edge();
        cfg_arvalid = 0;
        return;
      end
      if (cfg_arready) taken = 1;
      if (!taken && now - started > 400) begin
        complain($sformatf("read of %h not taken", address));
        after_edge();
        cfg_arvalid = 0;
        return;
      end
    end
    after_edge();
    cfg_arvalid = 0;
    cfg_rready  = ready_now();
    while (1) begin
      @(posedge clk_cfg);
      if (!rst_cfg_n) begin
        after_edge();
        cfg_rready = 0;
        return;
      end
      if (cfg_rvalid && cfg_rready) begin
        response = cfg_rresp;
        data     = cfg_rdata;
        after_edge();
        cfg_rready = 0;
        return;
      end
      if (now - started > 800) begin
        complain($sformatf("read of %h got no response", address));
        after_edge();
        cfg_rready = 0;
        return;
      end
      after_edge();
      cfg_rready = ready_now();
    end
  endtask

  task automatic write_expect(input bit [15:0] address, input bit [31:0] data, input bit [1:0] wanted,
                              input bit [3:0] strobe = 4'hF, input bit at_edge = 0);
    bit [1:0] response;
    axi_write(address, data, response, strobe, at_edge);
    if (response != wanted) complain($sformatf("write to %h answered %b, expected %b", address, response, wanted));
  endtask

  task automatic read_value(input bit [15:0] address, output bit [31:0] data, input bit at_edge = 0);
    bit [1:0] response;
    axi_read(address, data, response, at_edge);
  endtask

  //==========================================================
  // Table contents written by the testbench
  //==========================================================
  task automatic write_route(input int index, input bit [31:0] value);
    write_expect(route_address(index), value, RESP_OKAY);
    source.route_shadow[index] = value;
  endtask

  task automatic write_remap(input int handle, input bit [63:0] value);
    write_expect(remap_address(handle, 0), value[31:0], RESP_OKAY);
    write_expect(remap_address(handle, 1), value[63:32], RESP_OKAY);
    source.remap_shadow[handle] = value;
  endtask

  task automatic tables_init();
    int handles[$];
    source.route_keys.delete();
    source.remap_keys.delete();
    for (int i = 0; i < 14 + loop_bias; i++) begin
      write_route(i, route_entry(i != 5));
      source.route_keys.push_back(i);
    end
    write_route(255, route_entry(1));
    source.route_keys.push_back(255);
    handles = {0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 17, 40, 256, 257, 510, 511};
    for (int n = 0; n < handles.size(); n++) begin
      write_remap(handles[n], remap_entry(handles[n] != 6, (n == 7) ? 1 : (n == 8) ? 2 : 3));
      source.remap_keys.push_back(handles[n]);
    end
  endtask

  //==========================================================
  // Waiting and settling
  //==========================================================
  task automatic cycles(int count_of);
    repeat (count_of) @(posedge clk_core);
  endtask

  task automatic wait_sent(int limit = 4000);
    longint started;
    started = now;
    while ((source.queue.size() > 0 || presented) && now - started < limit) @(posedge clk_core);
    if (source.queue.size() > 0) complain($sformatf("%0d sectors not taken", source.queue.size()));
  endtask

  task automatic wait_drained(int limit = 4000);
    longint started;
    started = now;
    wait_sent(limit);
    cycles(20);
    while ((model.stored(0) > 0 || model.stored(1) > 0) && now - started < limit) @(posedge clk_core);
    cycles(20);
  endtask

  task automatic settle(string where);
    wait_drained();
    model.check_quiet(where);
  endtask

  // Counts grants since the last core reset, because traffic that is still
  // queued may spend a credit as soon as it arrives.
  task automatic wait_credits(int low = 8);
    longint started;
    started = now;
    while ((granted[0] < low || granted[1] < low) && now - started < 200) @(posedge clk_core);
    if (granted[0] < low || granted[1] < low) complain($sformatf("credits %0d/%0d after enable", granted[0], granted[1]));
  endtask

  // Returns stop first, then flits are sent until the engine's egress
  // credits of that class are used up, so that the stall takes effect.
  task automatic stall_egress(bit c);
    int owed;
    crd_stall[c] = 1;
    cycles(20);
    owed = model.egress_credit[c];
    while (owed > 0) begin
      for (int n = 0; n < owed; n++) source.send_flit(c, 1, 40, 0, 0, 0);
      wait_sent();
      cycles(40);
      owed = model.egress_credit[c];
    end
  endtask

  task automatic read_counters();
    bit [31:0] data;
    for (int n = 0; n < COUNTERS; n++) read_value(ADDR_COUNTERS + 16'(4 * n), data);
    read_value(ADDR_STATUS, data);
    read_value(ADDR_CONTROL, data);
  endtask

  //==========================================================
  // Framing case checks
  //==========================================================
  // A case starts with no flit stored or in flight, except flits held in a
  // stalled half, and ends settled. Credits other than those of departed
  // flits are the credits of aborts and dropped runs.
  int        cases_checked = 0;
  int        cases_failed  = 0;
  int        case_errors   = 0;
  int        case_granted[2];
  int        case_departed[2];
  int        case_flagged[2];
  int        case_cleared[2];
  int        case_rewritten[2];
  bit [31:0] case_framing;
  bit [31:0] case_full;
  bit [31:0] case_malformed;

  task automatic read_drops(output bit [31:0] framing, output bit [31:0] full);
    read_value(ADDR_COUNTERS + 16'(4 * DROP_FRAMING), framing);
    read_value(ADDR_COUNTERS + 16'(4 * DROP_FULL), full);
  endtask

  task automatic case_start();
    read_drops(case_framing, case_full);
    read_value(ADDR_COUNTERS + 16'(4 * MALFORMED), case_malformed);
    case_errors = bench_errors;
    for (int c = 0; c < 2 + loop_bias; c++) begin
      case_granted[c]   = granted[c];
      case_departed[c]  = departed[c];
      case_flagged[c]   = flagged[c];
      case_cleared[c]   = cleared[c];
      case_rewritten[c] = rewritten[c];
    end
  endtask

  // A case whose own checks fail names itself, so that a run on other RTL
  // shows which cases its function breaks. The model's errors are left out
  // here, because a wrong count makes every later counter read fail too.
  task automatic case_verdict(string name);
    if (bench_errors > case_errors) begin
      cases_failed++;
      $display("case failed: %s", name);
    end
  endtask

  task automatic case_check(string name, int credit_req, int credit_rsp, int left_req, int left_rsp,
                            int framing, int full, bit verdict = 1);
    bit [31:0] framing_now;
    bit [31:0] full_now;
    int        left[2];
    int        returned[2];
    cases_checked++;
    settle(name);
    read_drops(framing_now, full_now);
    for (int c = 0; c < 2 + loop_bias; c++) begin
      left[c]     = departed[c] - case_departed[c];
      returned[c] = granted[c] - case_granted[c] - left[c];
    end
    if (left[0] != left_req || left[1] != left_rsp) begin
      complain($sformatf("%s: %0d request and %0d response flits left, expected %0d and %0d", name, left[0], left[1], left_req, left_rsp));
    end
    if (returned[0] != credit_req || returned[1] != credit_rsp) begin
      complain($sformatf("%s: %0d request and %0d response framing credits, expected %0d and %0d", name, returned[0], returned[1], credit_req, credit_rsp));
    end
    if (framing_now[15:0] - case_framing[15:0] != 16'(framing) || full_now[15:0] - case_full[15:0] != 16'(full)) begin
      complain($sformatf("%s: DROP_FRAMING up by %0d and DROP_FULL by %0d, expected %0d and %0d", name,
                         16'(framing_now[15:0] - case_framing[15:0]), 16'(full_now[15:0] - case_full[15:0]), framing, full));
    end
    if (verdict) case_verdict(name);
  endtask

  // A header of class h straddles two flits with the faulty sectors between
  // them. Every header passes its check, so each flag and each cleared
  // second half comes from a malformed or cancelled half. Flits of the other
  // class that leave in the case were stored before it.
  task automatic pending_check(string name, bit h, int credit_req, int credit_rsp, int framing,
                               int malformed, int flags, int halves, int full = 0, int other_left = 0);
    bit [31:0] malformed_now;
    case_check(name, credit_req, credit_rsp, h ? other_left : 2, h ? 2 : other_left, framing, full, 0);
    read_value(ADDR_COUNTERS + 16'(4 * MALFORMED), malformed_now);
    if (malformed_now[15:0] - case_malformed[15:0] != 16'(malformed)) begin
      complain($sformatf("%s: MALFORMED up by %0d, expected %0d", name, 16'(malformed_now[15:0] - case_malformed[15:0]), malformed));
    end
    if (flagged[h] - case_flagged[h] != flags || flagged[!h] != case_flagged[!h]) begin
      complain($sformatf("%s: %0d request and %0d response slots flagged, expected %0d of class %0d", name,
                         flagged[0] - case_flagged[0], flagged[1] - case_flagged[1], flags, h));
    end
    if (cleared[h] - case_cleared[h] != halves || cleared[!h] != case_cleared[!h]) begin
      complain($sformatf("%s: %0d request and %0d response second halves cleared, expected %0d of class %0d", name,
                         cleared[0] - case_cleared[0], cleared[1] - case_cleared[1], halves, h));
    end
    case_verdict(name);
  endtask

  task automatic exact_headers(bit on);
    source.valid_percent = on ? 100 : 95;
    source.fail_percent  = on ? 0 : 8;
    source.focus_percent = on ? 100 : 0;
    source.focus_route   = 0;
    source.focus_handle  = 0;
  endtask

  //==========================================================
  // Resets
  //==========================================================
  task automatic clear_sender();
    source.queue.delete();
    source.half_open[0] = 0;
    source.half_open[1] = 0;
  endtask

  task automatic core_reset(int length);
    @(posedge clk_core);
    after_edge();
    clear_sender();
    rst_core_n = 0;
    cycles(length);
    after_edge();
    rst_core_n = 1;
  endtask

  task automatic drop_axi();
    cfg_awvalid = 0;
    cfg_wvalid  = 0;
    cfg_arvalid = 0;
    cfg_bready  = 0;
    cfg_rready  = 0;
  endtask

  task automatic cfg_reset(int length);
    @(posedge clk_cfg);
    after_edge();
    drop_axi();
    rst_cfg_n = 0;
    repeat (length) @(posedge clk_cfg);
    after_edge();
    rst_cfg_n = 1;
  endtask

  task automatic both_resets(int core_length, int cfg_length);
    @(posedge clk_cfg);
    after_edge();
    clear_sender();
    drop_axi();
    rst_core_n = 0;
    rst_cfg_n  = 0;
    fork
      begin
        cycles(core_length);
        after_edge();
        rst_core_n = 1;
      end
      begin
        repeat (cfg_length) @(posedge clk_cfg);
        after_edge();
        rst_cfg_n = 1;
      end
    join
  endtask

  task automatic enable_traffic();
    write_expect(ADDR_CONTROL, 32'h1, RESP_OKAY);
    wait_credits();
  endtask

  task automatic bring_up();
    both_resets(20, 10);
    cycles(6);
    tables_init();
    enable_traffic();
  endtask

  //==========================================================
  // Run: workload
  //==========================================================
  task automatic run_workload();
    longint stop;
    real    rate;
    limit_cycles = 9000;
    bring_up();
    window_start = now + 300;
    window_end   = window_start + 2000;
    stop         = window_end + 20;
    while (now < stop) begin
      while (source.queue.size() < 12) source.send_random(4, 3, 0);
      @(posedge clk_core);
    end
    source.close_halves();
    rate = real'(taken_window) / real'(window_end - window_start);
    $display("workload: %0d sectors in %0d cycles", taken_window, window_end - window_start);
    $display("FIGURE throughput_gbps %0.1f", 512.0 * rate * 1.0625);
    settle("workload");
    read_counters();
    cycles(40);
  endtask

  //==========================================================
  // Run: tables
  //==========================================================
  task automatic toggle_focus(int round);
    bit [31:0] route;
    bit [63:0] remap;
    if (round % 2 == 0) begin
      route     = route_entry(1);
      route[31] = (round % 4) != 2;
      write_route(source.focus_route, route);
    end else begin
      remap        = source.remap_shadow[source.focus_handle];
      remap[59:52] = remap[59:52] ^ 8'h01;
      remap[51:0]  = {$urandom, $urandom};
      write_remap(source.focus_handle, remap);
    end
  endtask

  task automatic run_tables();
    bit [31:0] data;
    bit [1:0]  response;
    bit [2047:0] flit_data;
    bit [127:0]  flit_side;
    limit_cycles  = 12000;
    bring_up();
    axi_ready_percent = 60;
    source.focus_route   = 3;
    source.focus_handle  = 257;
    source.focus_percent = 70;

    // writes and reads against traffic that hits the written entries
    fork
      begin
        for (int round = 0; round < 24 + loop_bias; round++) begin
          toggle_focus(round);
          if (round % 3 == 0) read_value(route_address(source.focus_route), data);
          if (round % 3 == 1) read_value(remap_address(source.focus_handle, round % 2), data);
        end
      end
      begin
        for (int n = 0; n < 150 + loop_bias; n++) begin
          source.send_flit($urandom_range(0, 1), 4, 75, 0, n % 3);
          if (n % 10 == 0) cycles($urandom_range(0, 3));
          while (source.queue.size() > 8) @(posedge clk_core);
        end
      end
    join
    source.close_halves();
    settle("tables traffic");

    // a write while a first half waits on an idle link
    for (int round = 0; round < 4 + loop_bias; round++) begin
      source.focus_percent = 100;
      source.send_kinds(0, {2'b10, 30'h0}, 0);
      wait_sent();
      cycles(30);
      toggle_focus(round);
      cycles(4);
      source.send_kinds(0, {30'h0, SLOT_SECOND}, 0);
      settle("write between straddled halves");
    end

    // a write that meets the second half of a waiting header
    for (int offset = 0; offset < 12 + loop_bias; offset++) begin
      source.focus_percent = 100;
      source.send_kinds(1, {2'b10, 30'h0}, 0);
      wait_sent();
      cycles(6);
      fork
        toggle_focus(offset);
        begin
          cycles(offset);
          source.send_kinds(1, {SLOT_FIRST, 28'h0, SLOT_SECOND}, 0);
          source.send_kinds(1, {30'h0, SLOT_SECOND}, 0);
        end
      join
      settle("write near a second half");
    end
    source.focus_percent = 0;

    // remap staging
    write_expect(remap_address(17, 0), 32'h1234_5678, RESP_OKAY);
    cfg_reset(8);
    cycles(6);
    write_expect(remap_address(17, 1), 32'h8000_0000, RESP_SLVERR);
    read_value(remap_address(17, 0), data);
    if (data == 32'h1234_5678) complain("remap entry 17 written from a staging cleared by reset");
    write_expect(remap_address(17, 0), 32'h1111_2222, RESP_OKAY);
    write_expect(remap_address(40, 1), 32'h8000_0000, RESP_SLVERR);
    write_expect(remap_address(17, 1), {1'b1, 3'b011, source.remap_shadow[17][59:32]}, RESP_OKAY);
    source.remap_shadow[17] = {1'b1, 3'b011, source.remap_shadow[17][59:32], 32'h1111_2222};
    write_expect(remap_address(17, 1), 32'h8000_0000, RESP_SLVERR);
    write_expect(remap_address(40, 0), 32'h3333_4444, RESP_OKAY);
    write_expect(remap_address(41, 0), 32'h5555_6666, RESP_OKAY);
    write_expect(remap_address(40, 1), 32'h8000_0000, RESP_SLVERR);
    write_expect(remap_address(41, 1), {1'b1, 3'b011, 28'h0}, RESP_OKAY);
    read_value(remap_address(17, 0), data);
    read_value(remap_address(17, 1), data);
    read_value(remap_address(41, 0), data);

    // slave errors
    write_expect(route_address(2), 32'h8000_0001, RESP_SLVERR, 4'h7);
    write_expect(ADDR_STATUS, 32'h1, RESP_SLVERR);
    write_expect(ADDR_COUNTERS + 16'h8, 32'h0, RESP_SLVERR);
    write_expect(16'h0008, 32'h0, RESP_SLVERR);
    write_expect(16'h3000, 32'h0, RESP_SLVERR);
    write_expect(16'h1400, 32'h0, RESP_SLVERR);
    read_value(16'h0028, data);
    read_value(16'h3004, data);
    read_value(16'hFFFC, data);
    read_value(route_address(2) + 16'h3, data);
    write_expect(ADDR_CONTROL, 32'h0, RESP_OKAY);
    write_expect(ADDR_CONTROL, 32'hFFFF_FFFF, RESP_OKAY);
    read_value(ADDR_CONTROL, data);

    // a write and a read presented together
    fork
      axi_write(route_address(4), route_entry(1), response);
      read_value(route_address(4), data);
    join
    fork
      axi_write(remap_address(9, 0), 32'hCAFE_F00D, response);
      read_value(remap_address(9, 0), data);
    join
    write_expect(remap_address(9, 1), source.remap_shadow[9][63:32], RESP_OKAY);
    source.remap_shadow[9][31:0] = 32'hCAFE_F00D;
    for (int n = 0; n < 8 + loop_bias; n++) source.send_random(4, 0, 0);
    source.close_halves();
    settle("tables");
    read_counters();
    cycles(40);
  endtask

  //==========================================================
  // Run: classes
  //==========================================================
  task automatic run_classes();
    longint stop;
    int     chain;
    limit_cycles = 9000;
    bring_up();

    // class change between straddled halves
    for (int round = 0; round < 6 + loop_bias; round++) begin
      source.send_flit(round % 2, 3, 60, 0, 0);
      if (!source.half_open[round % 2]) source.send_kinds(round % 2, {SLOT_FIRST, 30'h0}, 0);
      for (int n = 0; n < round + 1; n++) source.send_flit(!(round % 2), 4, 60, round == 3, 0);
      source.send_flit(round % 2, 3, 60, round == 4, 0);
    end
    source.close_halves();
    settle("class change");

    // alternating classes at full rate, every request flit ending with a
    // first half that continues in the next request flit; no sector may
    // wait, so every cycle of the window takes one, or follows a sector
    // that takes two lane passes
    taken_window  = 0;
    paused_window = 0;
    window_start = now + 40;
    window_end   = window_start + 120;
    for (int n = 0; n < 24 + loop_bias; n++) begin
      source.send_kinds(0, {SLOT_FIRST, 28'h0, source.half_open[0] ? SLOT_SECOND : SLOT_SINGLE}, 0);
      source.send_flit(1, 4, 60, 0, 0, 0);
    end
    wait_sent();
    if (taken_window + paused_window != window_end - window_start)
      complain($sformatf("alternating straddled classes: %0d sectors and %0d second passes in %0d cycles",
                         taken_window, paused_window, window_end - window_start));
    window_start = NEVER;
    source.close_halves();
    settle("alternating straddles");

    // a straddled response chain with response egress stalled, while
    // requests still flow and drain
    stall_egress(1);
    chain = 12;
    stop  = now + 900;
    while (now < stop) begin
      if (source.queue.size() < 8) begin
        if (chain > 0 && credits[1] - source.queued_starts(1) > 0) begin
          source.send_kinds(1, {SLOT_FIRST, 28'h0, source.half_open[1] ? SLOT_SECOND : SLOT_PAYLOAD}, 0);
          chain--;
        end else begin
          source.send_flit(0, 4, 60, 0, 0);
        end
      end
      @(posedge clk_core);
    end

    // the requests sent so far must all drain past the stalled responses
    wait_sent();
    cycles(100);
    if (model.stored(1) < 7) complain($sformatf("only %0d response flits stored while stalled", model.stored(1)));
    if (model.stored(0) > 4) complain($sformatf("%0d request flits held behind stalled responses", model.stored(0)));
    model.check_quiet("requests past stalled responses");
    crd_stall[1] = 0;
    while (chain > 0) begin
      source.send_kinds(1, {SLOT_FIRST, 28'h0, SLOT_SECOND}, 0);
      chain--;
    end
    source.close_halves();
    settle("classes");
    read_counters();
    cycles(40);
  endtask

  //==========================================================
  // Run: errors
  //==========================================================
  // The faulty flit alternates between the classes. Every single fault
  // returns one credit of the class that was sent and drops four sectors.
  task automatic framing_single(int position, int index, bit flip);
    bit    c;
    string name;
    c    = (position + index + flip) % 2;
    name = flip ? $sformatf("class bit of sector %0d flipped", position)
                : $sformatf("sector %0d with index %0d", position, index);
    case_start();
    source.send_flit(c, 2, 50, 0, 0, 0);
    source.send_fault(c, position, 2'(index), flip);
    source.send_flit(!c, 2, 50, 0, 0, 0);
    source.send_flit(c, 2, 50, 0, 0, 0);
    case_check(name, c ? 0 : 1, c ? 1 : 0, c ? 1 : 2, c ? 2 : 1, 4, 0);
  endtask

  // One class bit fault leaves the header of the two whole flits joined
  // wherever it lies, and the flit sent returns its credit.
  task automatic class_flip_pending(bit h, int position);
    string name;
    string half;
    half = "request";
    if (h) half = "response";
    name = $sformatf("class bit of sector %0d flipped beside a pending %s half", position, half);
    case_start();
    source.send_kinds(h, {SLOT_FIRST, 30'h0}, 0);
    source.send_fault(!h, position, 2'd0, 1, 0);
    source.send_kinds(h, {30'h0, SLOT_SECOND}, 0);
    pending_check(name, h, h ? 1 : 0, h ? 0 : 1, 4, 0, 0, 0);
  endtask

  task automatic run_errors();
    limit_cycles = 12000;
    crd_stall[1] = 1;
    bring_up();

    // The first response flit after reset waits in response slot 0 without
    // egress credits while a CRC error in a request flit flags the second
    // half of a header joined from the flit before. Only that request flit
    // gets the flag, and the response flit leaves with its own flags.
    source.valid_percent = 100;
    source.fail_percent  = 0;
    source.focus_percent = 100;
    source.send_kinds(1, 32'h0000_0001, 0);
    source.send_kinds(0, {SLOT_FIRST, 30'h0}, 0);
    source.send_kinds(0, {30'h0, SLOT_SECOND}, 1);
    source.valid_percent = 95;
    source.fail_percent  = 8;
    source.focus_percent = 0;
    wait_sent();
    cycles(30);
    if (model.stored(1) != 1) complain($sformatf("%0d response flits stored, expected 1", model.stored(1)));
    crd_stall[1] = 0;
    settle("CRC error behind a held response flit");

    // CRC errors in single flits and in each flit of a straddled pair
    for (int c = 0; c < 2 + loop_bias; c++) begin
      source.send_flit(c, 3, 50, 1, 0, 0);
      source.send_kinds(c, {SLOT_FIRST, 30'h0}, 0);
      source.send_kinds(c, {30'h0, SLOT_SECOND}, 1);
      source.send_kinds(c, {SLOT_FIRST, 30'h0}, 1);
      source.send_kinds(c, {30'h0, SLOT_SECOND}, 0);
      source.send_kinds(c, {SLOT_FIRST, 30'h0}, 1);
      source.send_kinds(c, {SLOT_FIRST, 28'h0, SLOT_SECOND}, 1);
      source.send_kinds(c, {30'h0, SLOT_SECOND}, 0);
    end
    settle("CRC errors");

    // failing checks
    source.fail_percent = 50;
    for (int n = 0; n < 16 + loop_bias; n++) source.send_random(4, 0, 0);
    source.close_halves();
    source.fail_percent = 8;
    settle("failing checks");

    // malformed halves
    source.send_kinds(0, {8'h00, 8'h00, 8'h00, 8'b00_00_00_11}, 0);
    source.send_kinds(0, {8'h00, 8'h00, 8'b11_00_00_00, 8'b00_00_00_00}, 0);
    source.send_kinds(0, {8'h00, 8'b00_00_01_10, 8'h00, 8'b11_10_00_00}, 0);
    source.send_kinds(1, {8'h00, 8'b00_00_00_00, 8'b10_00_00_00, 8'h00}, 0);
    source.send_kinds(1, {SLOT_FIRST, 30'h0}, 0);
    source.send_kinds(1, {30'h0, SLOT_SINGLE}, 0);
    source.send_kinds(0, {SLOT_FIRST, 30'h0}, 0);
    source.send_kinds(1, {SLOT_FIRST, 30'h0}, 0);
    source.send_kinds(0, {30'h0, SLOT_SECOND}, 0);
    source.send_kinds(1, {30'h0, SLOT_SECOND}, 0);
    settle("malformed halves");

    // framing: no sector 0, a flit that breaks off, a class change inside a flit
    source.send_sectors(0, 8'b11_10_01_00, 3, 1);
    source.queue[source.queue.size() - 3].side[9:8] = 2'd1;
    source.queue[source.queue.size() - 2].side[9:8] = 2'd2;
    source.queue[source.queue.size() - 1].side[9:8] = 2'd3;
    source.send_flit(0, 2, 50, 0, 0, 0);
    source.send_sectors(1, 8'b11_10_01_00, 2, 1);
    source.send_flit(1, 2, 50, 0, 0, 0);
    source.send_fault(1, 0, 2'd0, 1);
    source.send_flit(0, 2, 50, 0, 0, 0);
    source.send_sectors(1, 8'b11_10_01_00, 4, 1);
    source.send_sectors(0, 8'b11_10_01_10, 2, 0);
    settle("framing");

    // a dropped flit between two flits whose halves must then not be joined
    source.send_kinds(0, {SLOT_FIRST, 30'h0}, 0);
    source.send_sectors(0, 8'b11_10_01_00, 3, 1);
    source.queue[source.queue.size() - 3].side[9:8] = 2'd1;
    source.queue[source.queue.size() - 2].side[9:8] = 2'd2;
    source.queue[source.queue.size() - 1].side[9:8] = 2'd3;
    source.send_kinds(0, {30'h0, SLOT_SECOND}, 0);
    source.send_kinds(1, {SLOT_FIRST, 30'h0}, 0);
    source.send_sectors(0, 8'b11_10_01_00, 2, 1);
    source.send_flit(0, 2, 50, 0, 0, 0);
    source.send_kinds(1, {30'h0, SLOT_SECOND}, 0);
    settle("dropped flit between halves");

    // one wrong index in a flit between whole flits
    for (int position = 0; position < 4 + loop_bias; position++) begin
      for (int index = 0; index < 4 + loop_bias; index++) begin
        if (index == position) continue;
        framing_single(position, index, 0);
      end
    end

    // one class bit flipped in a flit between whole flits
    for (int position = 0; position < 4 + loop_bias; position++) framing_single(position, 0, 1);

    // one class bit flipped in a payload flit between the halves of a
    // header of the other class
    exact_headers(1);
    for (int h = 0; h < 2 + loop_bias; h++) begin
      for (int position = 0; position < 4 + loop_bias; position++) class_flip_pending(h, position);
    end
    exact_headers(0);

    // sector 0 flipped into the response class while its half is full
    stall_egress(1);
    for (int n = 0; n < 8 + loop_bias; n++) source.send_flit(1, 2, 50, 0, 0, 0);
    wait_sent();
    cycles(30);
    if (model.stored(1) != 8) complain($sformatf("%0d response flits stored, expected 8", model.stored(1)));
    case_start();
    source.send_flit(0, 2, 50, 0, 0, 0);
    source.send_fault(0, 0, 2'd0, 1);
    source.send_flit(0, 2, 50, 0, 0, 0);
    wait_sent();
    cycles(30);
    crd_stall[1] = 0;
    case_check("sector 0 flipped into a full half", 1, 0, 2, 8, 3, 1);

    // A response flit sent beyond the credits of its full half, with a
    // wrong index in sector 2, returns nothing. Its abort returns no credit,
    // and the run that the abort begins returns none either.
    for (int index = 0; index < 4 + loop_bias; index++) begin
      if (index == 2) continue;
      stall_egress(1);
      for (int n = 0; n < 8 + loop_bias; n++) source.send_flit(1, 2, 50, 0, 0, 0);
      wait_sent();
      cycles(30);
      if (model.stored(1) != 8) complain($sformatf("%0d response flits stored, expected 8", model.stored(1)));
      case_start();
      source.send_flit(0, 2, 50, 0, 0, 0);
      source.send_sectors(1, 8'b11_10_01_00, 4, 0);
      source.queue[source.queue.size() - 2].side[9:8] = 2'(index);
      source.send_flit(0, 2, 50, 0, 0, 0);
      wait_sent();
      cycles(30);
      crd_stall[1] = 0;
      case_check($sformatf("sector 2 with index %0d in a full half", index), 0, 0, 2, 8,
                 index == 0 ? 1 : 2, index == 0 ? 3 : 2);
    end

    // A response flit sent into its full half has the request class bit in
    // sector 2, between the halves of a request header. That sector aborts
    // the full flit by a class change, so the request half stays pending.
    exact_headers(1);
    stall_egress(1);
    for (int n = 0; n < 8 + loop_bias; n++) source.send_flit(1, 2, 50, 0, 0, 0);
    wait_sent();
    cycles(30);
    if (model.stored(1) != 8) complain($sformatf("%0d response flits stored, expected 8", model.stored(1)));
    case_start();
    source.send_kinds(0, {SLOT_FIRST, 30'h0}, 0);
    source.send_sectors(1, 8'b11_10_01_00, 4, 0, 0);
    source.queue[source.queue.size() - 2].side[10] = 1'b0;
    source.send_kinds(0, {30'h0, SLOT_SECOND}, 0);
    wait_sent();
    cycles(30);
    crd_stall[1] = 0;
    pending_check("class bit of sector 2 flipped in a full half beside a pending request half", 0, 0, 0, 2, 0, 0, 0, 2, 8);
    exact_headers(0);

    // a CRC verdict that flags sector 0 of a flit while every entry of its
    // half is in use
    for (int c = 0; c < 2 + loop_bias; c++) begin
      stall_egress(c);
      for (int n = 0; n < 6 + loop_bias; n++) source.send_kinds(c, 32'h5555_5555, 0);
      source.send_kinds(c, {SLOT_FIRST, 30'h1555_5555}, 0);
      source.send_kinds(c, {30'h1555_5555, SLOT_SECOND}, 1);
      wait_sent();
      cycles(30);
      crd_stall[c] = 0;
      settle("flag merge in a full half");
    end

    // a flit beyond the credits of a full half
    stall_egress(0);
    for (int n = 0; n < 7 + loop_bias; n++) source.send_flit(0, 3, 50, 0, 0, 0);
    source.send_kinds(0, {SLOT_FIRST, 30'h0}, 0);
    wait_sent();
    cycles(30);
    if (model.stored(0) != 8) complain($sformatf("%0d request flits stored, expected 8", model.stored(0)));
    source.send_kinds(0, {30'h0, SLOT_SECOND}, 0, 0);
    source.half_open[0] = 0;
    wait_sent();
    cycles(30);
    crd_stall[0] = 0;
    source.send_kinds(0, {30'h0, SLOT_SECOND}, 0);
    settle("full half");
    read_counters();
    cycles(40);
  endtask

  //==========================================================
  // Run: credits
  //==========================================================
  task automatic run_credits();
    longint stop;
    int     counted;
    bit [31:0] data;
    limit_cycles = 9000;
    both_resets(20, 10);
    cycles(6);
    tables_init();
    cycles(40);
    if (credits[0] != 0 || credits[1] != 0) complain("ingress credits granted before enable");

    // returns on both sides of crd_ready's rise
    crd_manual = 1;
    fork
      write_expect(ADDR_CONTROL, 32'h1, RESP_OKAY);
      begin
        counted = 0;
        stop    = now + 40;
        while (now < stop) begin
          @(posedge clk_core);
          if (crd_return_req && crd_ready) counted++;
          after_edge();
          crd_return_req = 1;
          crd_return_rsp = now[0];
        end
        @(posedge clk_core);
        if (crd_return_req && crd_ready) counted++;
        after_edge();
        crd_return_req = 0;
        crd_return_rsp = 0;
      end
    join
    wait_credits();
    crd_stall[0] = 1;
    crd_manual   = 0;
    $display("credits: %0d request returns counted around the rise of crd_ready", counted);
    for (int n = 0; n < counted + 1; n++) source.send_flit(0, 2, 40, 0, 0, 0);
    wait_sent();
    cycles(40);
    if (model.stored(0) != 1) complain($sformatf("%0d request flits stored, expected 1 without a credit", model.stored(0)));
    crd_stall[0] = 0;
    settle("credit returns at crd_ready");

    // credit exhaustion with egress stalled
    stall_egress(0);
    for (int n = 0; n < 10 + loop_bias; n++) source.send_flit(0, 2, 40, 0, 0, 0);
    cycles(200);
    if (source.queue.size() != 8) complain($sformatf("%0d sectors waiting for credits, expected 8", source.queue.size()));
    crd_stall[0] = 0;
    settle("credit exhaustion");

    // counter overflow with no response traffic
    crd_manual = 1;
    for (int n = 0; n < 70 + loop_bias; n++) begin
      @(posedge clk_core);
      after_edge();
      crd_return_rsp = 1;
    end
    @(posedge clk_core);
    after_edge();
    crd_return_rsp = 0;
    crd_stall[1] = 1;
    crd_manual   = 0;
    for (int n = 0; n < 64 + loop_bias; n++) source.send_flit(1, 1, 40, 0, 0, 0);
    wait_sent();
    cycles(60);
    if (model.stored(1) != 1) complain($sformatf("%0d response flits stored after 63 credits, expected 1", model.stored(1)));
    crd_stall[1] = 0;
    settle("credit overflow");

    // several credits due in one cycle and a second enable
    write_expect(ADDR_CONTROL, 32'h1, RESP_OKAY);
    for (int n = 0; n < 24 + loop_bias; n++) source.send_random(3, 0, 0);
    source.send_sectors(0, 8'b11_10_01_00, 2, 1);
    source.send_sectors(1, 8'b11_10_01_00, 2, 1);
    source.send_sectors(0, 8'b11_10_01_00, 4, 1);
    source.close_halves();
    settle("credits");
    read_counters();
    cycles(40);
  endtask

  //==========================================================
  // Run: reset_core
  //==========================================================
  task automatic background_traffic(longint stop);
    while (now < stop) begin
      if (rst_core_n && source.queue.size() < 8) source.send_random(4, 2, 1);
      @(posedge clk_core);
    end
  endtask

  task automatic wait_mid_flit();
    longint started;
    started = now;
    while (!(in_valid && in_ready && in_side[9:8] == 2'd1) && now - started < 200) @(posedge clk_core);
  endtask

  task automatic run_reset_core();
    bit [31:0] data;
    bit [1:0]  response;
    longint    stop;
    limit_cycles = 9000;
    bring_up();

    // reset in mid flit, with a table read and a staged low word waiting
    fork
      background_traffic(now + 300);
    join_none
    cycles(250);
    write_expect(remap_address(40, 0), 32'hABCD_0000, RESP_OKAY);
    wait_mid_flit();
    fork
      core_reset(20);
      begin
        cycles(6);
        read_value(route_address(1), data);
      end
    join
    source.send_flit(0, 3, 50, 0, 0, 0);
    source.queue[0].credit = 0;
    fork
      write_expect(ADDR_CONTROL, 32'h1, RESP_OKAY);
      begin
        @(posedge clk_core);
        credits[0]--;
      end
    join
    wait_credits(7);
    write_expect(remap_address(40, 1), 32'h8000_0000, RESP_SLVERR);
    settle("reset in mid flit");

    // reset in mid credit return, with flits leaving
    fork
      background_traffic(now + 400);
    join_none
    cycles(300);
    stop = now + 300;
    while (!(out_valid && out_side[9:8] == 2'd1 && (crd_return_req || crd_return_rsp)) && now < stop) @(posedge clk_core);
    core_reset(16);
    fork
      write_expect(ADDR_CONTROL, 32'h1, RESP_OKAY);
      read_value(route_address(2), data);
    join
    wait_credits();
    for (int n = 0; n < 30 + loop_bias; n++) source.send_random(4, 2, 0);
    source.close_halves();
    settle("reset_core");
    read_counters();
    cycles(40);
  endtask

  //==========================================================
  // Run: reset_cfg
  //==========================================================
  task automatic run_reset_cfg();
    bit [31:0] data;
    bit [1:0]  response;
    longint    taken_before;
    limit_cycles = 9000;
    bring_up();
    axi_ready_percent = 60;
    source.focus_route   = 7;
    source.focus_handle  = 3;
    source.focus_percent = 30;
    fork
      background_traffic(now + 900);
    join_none

    // reset during a table write, with traffic running
    cycles(50);
    fork
      axi_write(route_address(source.focus_route), route_entry(1), response);
      begin
        @(posedge clk_cfg);
        while (!(cfg_awvalid && cfg_awready)) @(posedge clk_cfg);
        repeat (2) @(posedge clk_cfg);
        taken_before = taken_total;
        cfg_reset(8);
      end
    join
    if (taken_total - taken_before < 10) complain("traffic stopped during the clk_cfg reset");
    read_value(route_address(source.focus_route), data);

    // reset during remap staging, then an access in the first cycle after it
    write_expect(remap_address(source.focus_handle, 0), 32'h0F0F_0F0F, RESP_OKAY);
    cfg_reset(10);
    write_expect(remap_address(source.focus_handle, 1), 32'h8000_0000, RESP_SLVERR, 4'hF, 1);
    cfg_reset(8);
    read_value(route_address(source.focus_route), data, 1);
    for (int round = 0; round < 6 + loop_bias; round++) begin
      toggle_focus(round);
      fork
        read_value(route_address(source.focus_route), data);
        begin
          repeat (round) @(posedge clk_cfg);
          cfg_reset(8);
          read_value(remap_address(source.focus_handle, round % 2), data, 1);
        end
      join
    end
    write_route(source.focus_route, route_entry(1));
    cycles(300);
    source.focus_percent = 0;
    source.close_halves();
    settle("reset_cfg");
    read_counters();
    cycles(40);
  endtask

  //==========================================================
  // Run: reset_min
  //==========================================================
  task automatic random_inputs(int count_of);
    noise = 1;
    repeat (count_of) begin
      @(posedge clk_core);
      after_edge();
      in_valid       = $urandom_range(0, 1);
      in_data        = {16{$urandom}};
      in_side        = $urandom;
      crd_return_req = $urandom_range(0, 1);
      crd_return_rsp = $urandom_range(0, 1);
      cfg_awvalid    = $urandom_range(0, 1);
      cfg_wvalid     = $urandom_range(0, 1);
      cfg_arvalid    = $urandom_range(0, 1);
      cfg_bready     = $urandom_range(0, 1);
      cfg_rready     = $urandom_range(0, 1);
      cfg_awaddr     = 16'($urandom);
      cfg_araddr     = 16'($urandom);
      cfg_wdata      = $urandom;
      cfg_wstrb      = 4'($urandom);
    end
  endtask

  task automatic quiet_inputs();
    @(posedge clk_cfg);
    after_edge();
    in_valid       = 0;
    crd_return_req = 0;
    crd_return_rsp = 0;
    drop_axi();
    noise = 0;
  endtask

  // Four one-slot headers on the written entry use all four lanes at once.
  task automatic lanes_agree(int index);
    bit [31:0] data;
    bit [31:0] kinds;
    bit [1:0]  response;
    source.focus_route   = index;
    source.focus_percent = 100;
    kinds = 32'h5555_5555;
    source.send_kinds(0, kinds, 0);
    source.send_kinds(1, kinds, 0);
    source.focus_percent = 0;
    wait_sent(400);
    cycles(30);
    read_value(route_address(index), data);
  endtask

  task automatic run_reset_min();
    bit [1:0] response;
    limit_cycles = 12000;
    random_inputs(24);
    fork
      both_resets(16, 8);
      quiet_inputs();
    join
    cycles(6);
    tables_init();
    enable_traffic();
    for (int n = 0; n < 6 + loop_bias; n++) source.send_random(4, 0, 0);
    source.close_halves();
    settle("first reset at minimum length");

    // each reset alone at its minimum length
    core_reset(16);
    enable_traffic();
    cfg_reset(8);
    for (int n = 0; n < 6 + loop_bias; n++) source.send_random(4, 0, 0);
    source.close_halves();
    settle("single resets at minimum length");

    // rst_core_n in each cycle of a table write
    for (int offset = 0; offset < 18 + loop_bias; offset++) begin
      fork
        axi_write(route_address(11), route_entry(offset % 2 == 0), response);
        begin
          @(posedge clk_cfg);
          while (!(cfg_awvalid && cfg_awready)) @(posedge clk_cfg);
          cycles(offset);
          core_reset(16);
        end
      join
      cycles(4);
      enable_traffic();
      lanes_agree(11);
    end
    settle("rst_core_n during table writes");

    // rst_cfg_n in each cycle of a table write
    for (int offset = 0; offset < 10 + loop_bias; offset++) begin
      fork
        axi_write(route_address(12), route_entry(offset % 2 == 1), response);
        begin
          @(posedge clk_cfg);
          while (!(cfg_awvalid && cfg_awready)) @(posedge clk_cfg);
          repeat (offset) @(posedge clk_cfg);
          cfg_reset(8);
        end
      join
      cycles(4);
      lanes_agree(12);
    end
    settle("rst_cfg_n during table writes");

    // both resets together in each cycle of a table write
    for (int offset = 0; offset < 8 + loop_bias; offset++) begin
      fork
        axi_write(route_address(13), route_entry(1), response);
        begin
          @(posedge clk_cfg);
          while (!(cfg_awvalid && cfg_awready)) @(posedge clk_cfg);
          repeat (offset) @(posedge clk_cfg);
          both_resets(16, 8);
        end
      join
      cycles(4);
      enable_traffic();
      lanes_agree(13);
    end
    settle("reset_min");

    // with test_mode set, the logic enters and leaves reset on the first
    // edge after the pin changes, two edges ahead of the synchronizers
    @(posedge clk_core);
    after_edge();
    test_mode = 1;
    cycles(4);
    after_edge();
    clear_sender();
    rst_core_n = 0;
    cycles(3);
    if (in_ready) complain("in_ready high three edges after rst_core_n fell with test_mode set");
    cycles(14);
    after_edge();
    rst_core_n = 1;
    cycles(3);
    if (!in_ready) complain("in_ready low three edges after rst_core_n rose with test_mode set");
    after_edge();
    test_mode = 0;
    enable_traffic();
    for (int n = 0; n < 4 + loop_bias; n++) source.send_random(4, 0, 0);
    source.close_halves();
    settle("test_mode reset");
    read_counters();
    cycles(40);
  endtask

  //==========================================================
  // Run: model
  //==========================================================
  // Protocol corner cases of the credit, class and pipeline models: random
  // egress stalls per class, straddles across class changes, table writes
  // on entries in use, and framing faults.
  task automatic wait_sector_zero();
    @(posedge clk_core);
    while (!(in_valid && in_ready && in_side[9:8] == 2'd0)) @(posedge clk_core);
  endtask

  task automatic model_cases();
    longint    started;
    bit [31:0] crc_before;
    bit [31:0] crc_after;

    // a sector index 0 inside a flit
    case_start();
    source.send_sectors(0, 8'b11_10_00_00, 4, 1, 0);
    source.send_kinds(0, 32'h0, 0);
    case_check("index restart", 1, 0, 1, 0, 4, 0);
    read_counters();

    // a sector index skipped inside a flit
    case_start();
    source.send_sectors(0, 8'b11_11_01_00, 4, 1, 0);
    source.send_kinds(0, 32'h0, 0);
    case_check("index skip", 1, 0, 1, 0, 4, 0);
    read_counters();

    // a flit cut short by the controller, then whole flits
    for (int length = 1; length < 4 + loop_bias; length++) begin
      case_start();
      source.send_sectors(length % 2, 8'b11_10_01_00, length, 1);
      source.send_flit(!(length % 2), 2, 50, 0, 0, 0);
      source.send_flit(length % 2, 2, 50, 0, 0, 0);
      case_check($sformatf("flit cut short after %0d sectors", length), length % 2 ? 0 : 1, length % 2, 1, 1, length, 0);
    end

    // a straddled header across a dropped flit
    source.send_kinds(1, {SLOT_FIRST, 30'h0}, 0);
    source.send_kinds(0, 32'h0, 0);
    source.send_kinds(1, {SLOT_FIRST, 28'h0, SLOT_SECOND}, 0);
    source.queue[source.queue.size() - 4].side[9:8] = 2'd2;
    source.send_kinds(1, {30'h0, SLOT_SECOND}, 0);
    settle("join after a drop");
    read_counters();

    // a table write at each cycle offset of a full stream of sectors with
    // four headers on one routing entry
    source.focus_route   = 5;
    source.focus_handle  = 0;
    source.focus_percent = 100;
    for (int offset = 0; offset < 8 + loop_bias; offset++) begin
      for (int n = 0; n < 12 + loop_bias; n++) source.send_kinds(n % 2, 32'h5555_5555, 0);
      wait_sector_zero();
      cycles(offset);
      started = now;
      write_route(5, route_entry(offset % 2 == 0));
      if (now - started > 40) complain($sformatf("table write took %0d cycles beside a full stream", now - started));
      if (source.queue.size() == 0) complain("the stream ran dry before the table write was answered");
      wait_sent();
    end
    source.focus_percent = 0;
    settle("table write in a full stream");

    // Index 0 in sector 3, then a fault in the next flit. The paid abort
    // makes the next flit a restarted one, so its own abort returns nothing.
    case_start();
    source.send_sectors(0, 8'b00_10_01_00, 4, 1);
    source.send_fault(1, 1, 2'd3, 0);
    source.send_flit(0, 2, 50, 0, 0, 0);
    case_check("restart, then index 3 in sector 1", 1, 0, 1, 0, 8, 0);
    case_start();
    source.send_sectors(1, 8'b00_10_01_00, 4, 1);
    source.send_fault(0, 0, 2'd0, 1);
    source.send_flit(1, 2, 50, 0, 0, 0);
    case_check("restart, then class bit of sector 0 flipped", 0, 1, 0, 1, 8, 0);

    // The abort of a restarted flit returns no credit, and neither does the
    // run that follows, so the next flit's own credit is lost here.
    case_start();
    source.send_sectors(0, 8'b00_10_01_00, 4, 1);
    source.send_fault(1, 0, 2'd2, 0);
    source.send_flit(0, 2, 50, 0, 0, 0);
    case_check("restart, then index 2 in sector 0", 1, 0, 1, 0, 8, 0);

    // two flits cut short in a row also lose the second one's credit
    case_start();
    source.send_sectors(0, 8'b11_10_01_00, 2, 1);
    source.send_sectors(1, 8'b11_10_01_00, 3, 1);
    source.send_flit(0, 2, 50, 0, 0, 0);
    source.send_flit(1, 2, 50, 0, 0, 0);
    case_check("two flits cut short in a row", 1, 0, 1, 1, 5, 0);

    // two faults in one flit
    case_start();
    source.send_sectors(0, 8'b11_10_00_11, 4, 1);
    source.send_flit(0, 2, 50, 0, 0, 0);
    case_check("sector 0 with index 3 and sector 1 with index 0", 1, 0, 1, 0, 4, 0);
    case_start();
    source.send_sectors(1, 8'b01_10_01_01, 4, 1);
    source.send_flit(1, 2, 50, 0, 0, 0);
    case_check("sectors 0 and 3 with index 1", 0, 0, 0, 1, 4, 0);

    // Sector 2 aborts the restarted flit of sector 1 with the request bit,
    // so the response flit of sector 0 is not paid and the run pays the
    // request class at sector 3.
    case_start();
    source.send_sectors(0, 8'b11_10_00_00, 4, 1);
    source.queue[source.queue.size() - 4].side[10] = 1'b1;
    source.send_flit(0, 2, 50, 0, 0, 0);
    case_check("class bit of sector 0 flipped and sector 1 with index 0", 1, 0, 1, 0, 4, 0);

    // two faults in neighbouring flits
    case_start();
    source.send_fault(0, 0, 2'd1, 0);
    source.send_fault(1, 0, 2'd2, 0);
    source.send_flit(0, 2, 50, 0, 0, 0);
    case_check("sector 0 with index 1, then sector 0 with index 2", 1, 0, 1, 0, 8, 0);

    // The short flit takes the next sector 0 as its sector 3 and is stored,
    // so it must leave with its CRC error flags and count one CRC error.
    read_value(ADDR_COUNTERS + 16'(4 * CRC_ERRORS), crc_before);
    case_start();
    source.send_sectors(1, 8'b11_10_01_00, 3, 1);
    source.send_fault(1, 0, 2'd3, 0);
    source.send_flit(1, 2, 50, 0, 0, 0);
    case_check("flit cut after three sectors, then sector 0 with index 3", 0, 1, 0, 2, 3, 0);
    read_value(ADDR_COUNTERS + 16'(4 * CRC_ERRORS), crc_after);
    if (crc_after[15:0] - crc_before[15:0] != 16'd1) begin
      complain($sformatf("flit cut after three sectors: CRC_ERRORS up by %0d, expected 1", 16'(crc_after[15:0] - crc_before[15:0])));
    end

    // Two faults beside a pending first half. Only the sector that aborts
    // a flit by a class change is exempt from cancelling, so each of these
    // runs cancels the half and the second half that follows is malformed.
    // A run without an index 3 sector cancels too, although it returns no
    // credit, so the controller is one request credit short until the reset
    // below.
    exact_headers(1);
    case_start();
    source.send_kinds(0, {SLOT_FIRST, 30'h0}, 0);
    source.send_sectors(0, 8'b01_10_01_01, 4, 1, 0);
    source.send_kinds(0, {30'h0, SLOT_SECOND}, 0);
    pending_check("pending request half, then sectors 0 and 3 with index 1", 0, 0, 0, 4, 1, 2, 1);

    // Sector 3 follows the class abort in the same run, and its class bit
    // differs from the aborted flit's, so the run returns nothing.
    case_start();
    source.send_kinds(1, {SLOT_FIRST, 30'h0}, 0);
    source.send_fault(0, 2, 2'd0, 1, 0);
    source.queue[source.queue.size() - 1].side[10] = 1'b1;
    source.send_kinds(1, {30'h0, SLOT_SECOND}, 0);
    pending_check("pending response half, then class bits of sectors 2 and 3 flipped", 1, 0, 0, 4, 1, 2, 1);

    // a class change inside a run aborts no flit, and the run returns nothing
    case_start();
    source.send_kinds(0, {SLOT_FIRST, 30'h0}, 0);
    source.send_fault(1, 0, 2'd3, 0, 0);
    source.queue[source.queue.size() - 1].side[10] = 1'b0;
    source.send_kinds(0, {30'h0, SLOT_SECOND}, 0);
    pending_check("pending request half, then sector 0 with index 3 and class bit of sector 3 flipped", 0, 0, 0, 4, 1, 2, 1);

    // The closing flit's sector 0 is taken as a request flit whose second
    // half finds no first half. Sector 1 aborts it by a class change, and
    // that abort cancels the halves of both classes.
    case_start();
    source.send_kinds(1, {SLOT_FIRST, 30'h0}, 0);
    source.send_kinds(1, {30'h0, SLOT_SECOND}, 0);
    source.queue[source.queue.size() - 4].side[10] = 1'b0;
    source.send_kinds(1, {30'h0, SLOT_SECOND}, 0);
    pending_check("pending response half, then class bit of sector 0 of its closing flit flipped", 1, 0, 1, 4, 2, 2, 1);
    exact_headers(0);

    // a core reset gives the controller its full credits back
    core_reset(16);
    enable_traffic();
  endtask

  task automatic run_model();
    longint stop;
    bit [1:0] response;
    int       choice;
    bit       cut_before;
    limit_cycles = 14000;
    bring_up();
    axi_ready_percent = 60;
    model_cases();
    source.focus_route   = 0;
    source.focus_handle  = 1;
    source.focus_percent = 40;
    stop       = now + 3000;
    cut_before = 0;
    fork
      begin
        // A flit cut short is always followed by a whole one, because a
        // second short flit would be a restarted flit whose abort loses a credit.
        while (now < stop) begin
          if (source.queue.size() < 8) begin
            choice     = cut_before ? 2 : $urandom_range(0, 19);
            cut_before = choice == 0;
            case (choice)
              0: source.send_sectors($urandom_range(0, 1), 8'b11_10_01_00, $urandom_range(1, 3), 1);
              1: source.send_kinds($urandom_range(0, 1), {SLOT_FIRST, 30'h0}, 0);
              default: source.send_flit($urandom_range(0, 1), $urandom_range(0, 4), 70, $urandom_range(0, 19) == 0, 2);
            endcase
          end
          @(posedge clk_core);
        end
      end
      begin
        while (now < stop) begin
          crd_stall[0] = $urandom_range(0, 3) == 0;
          crd_stall[1] = $urandom_range(0, 2) == 0;
          cycles($urandom_range(20, 120));
        end
        crd_stall[0] = 0;
        crd_stall[1] = 0;
      end
      begin
        for (int round = 0; now < stop; round++) begin
          toggle_focus(round);
          cycles($urandom_range(0, 40));
        end
      end
    join
    source.focus_percent = 0;
    source.close_halves();
    settle("model");
    read_counters();
    cycles(40);
  endtask

  //==========================================================
  // Run: framing
  //==========================================================
  // Streams with two faults have no outcome of a single fault to keep, so
  // their credits are given as a range from withheld to exact.
  typedef struct {
    int credit_min[2];
    int credit_max[2];
    int left[2];
    int flags[2];
    int cleared[2];
    int rewritten[2];
    int framing;
    int full;
    int malformed;
  } outcome_t;

  localparam int ROUTE_D1  = 20;
  localparam int ROUTE_D2  = 21;
  localparam int HANDLE_H1 = 30;
  localparam int HANDLE_H2 = 31;

  function automatic outcome_t outcome(int left_req, int left_rsp, int framing, int malformed);
    outcome_t want;
    for (int c = 0; c < 2 + loop_bias; c++) begin
      want.credit_min[c] = 0;
      want.credit_max[c] = 0;
      want.flags[c]      = 0;
      want.cleared[c]    = 0;
      want.rewritten[c]  = 0;
    end
    want.left[0]   = left_req;
    want.left[1]   = left_rsp;
    want.framing   = framing;
    want.full      = 0;
    want.malformed = malformed;
    return want;
  endfunction

  task automatic outcome_check(string name, outcome_t want);
    bit [31:0] framing_now;
    bit [31:0] full_now;
    bit [31:0] malformed_now;
    int        left;
    int        returned;
    string     class_name;
    cases_checked++;
    settle(name);
    read_drops(framing_now, full_now);
    read_value(ADDR_COUNTERS + 16'(4 * MALFORMED), malformed_now);
    for (int c = 0; c < 2 + loop_bias; c++) begin
      class_name = c ? "response" : "request";
      left       = departed[c] - case_departed[c];
      returned   = granted[c] - case_granted[c] - left;
      if (left != want.left[c]) complain($sformatf("%s: %0d %s flits left, expected %0d", name, left, class_name, want.left[c]));
      if (returned < want.credit_min[c] || returned > want.credit_max[c]) begin
        complain($sformatf("%s: %0d %s framing credits, expected %0d to %0d", name, returned, class_name,
                           want.credit_min[c], want.credit_max[c]));
      end
      if (flagged[c] - case_flagged[c] != want.flags[c]) begin
        complain($sformatf("%s: %0d %s slots flagged, expected %0d", name, flagged[c] - case_flagged[c], class_name, want.flags[c]));
      end
      if (cleared[c] - case_cleared[c] != want.cleared[c]) begin
        complain($sformatf("%s: %0d %s second halves left with valid clear, expected %0d", name,
                           cleared[c] - case_cleared[c], class_name, want.cleared[c]));
      end
      if (rewritten[c] - case_rewritten[c] != want.rewritten[c]) begin
        complain($sformatf("%s: %0d %s second halves left valid, expected %0d", name,
                           rewritten[c] - case_rewritten[c], class_name, want.rewritten[c]));
      end
    end
    if (framing_now[15:0] - case_framing[15:0] != 16'(want.framing) || full_now[15:0] - case_full[15:0] != 16'(want.full)) begin
      complain($sformatf("%s: DROP_FRAMING up by %0d and DROP_FULL by %0d, expected %0d and %0d", name,
                         16'(framing_now[15:0] - case_framing[15:0]), 16'(full_now[15:0] - case_full[15:0]), want.framing, want.full));
    end
    if (malformed_now[15:0] - case_malformed[15:0] != 16'(want.malformed)) begin
      complain($sformatf("%s: MALFORMED up by %0d, expected %0d", name, 16'(malformed_now[15:0] - case_malformed[15:0]), want.malformed));
    end
  endtask

  // Every first half that follows takes the route given, and every second
  // half the handle given, with generation 0x42.
  task automatic aim_headers(int route, int handle);
    source.valid_percent = 100;
    source.fail_percent  = 0;
    source.focus_percent = 100;
    source.focus_route   = route;
    source.focus_handle  = handle;
  endtask

  task automatic cut_last_flit(int length);
    repeat (4 - length) source.queue.delete(source.queue.size() - 1);
  endtask

  task automatic route_check(string name, bit c, int route, int handle);
    bit [127:0] slot;
    if (rewritten[c] == case_rewritten[c]) return;
    slot = last_second[c];
    if (slot[15:8] != source.route_shadow[route][7:0] || slot[21:16] != source.route_shadow[route][13:8]) begin
      complain($sformatf("%s: second half left with destination %h port %0d, expected those of route %0d", name,
                         slot[15:8], slot[21:16], route));
    end
    if (slot[127:76] != source.remap_shadow[handle][51:0]) begin
      complain($sformatf("%s: second half left without the page base of handle %0d", name, handle));
    end
  endtask

  // A request flit whose sector 0 carries the response bit closes T1 in
  // slot 0 and would open T2 in sector 3, and the controller cuts it.
  task automatic flipped_cut(int length);
    aim_headers(ROUTE_D1, HANDLE_H1);
    source.send_kinds(0, {SLOT_FIRST, 30'h0}, 0);
    aim_headers(ROUTE_D2, HANDLE_H1);
    source.send_kinds(0, {SLOT_FIRST, 28'h0, SLOT_SECOND}, 0);
    source.queue[source.queue.size() - 4].side[10] = 1'b1;
    cut_last_flit(length);
    aim_headers(ROUTE_D2, HANDLE_H2);
    source.send_kinds(0, {30'h0, SLOT_SECOND}, 0);
    source.send_kinds(1, 32'h0, 0);
    source.send_kinds(0, 32'h0, 0);
  endtask

  // One or two faults on the flit just queued: a wrong index, a flipped
  // class bit, or a cut after 1 to 3 sectors, which ends its faults.
  int faults_sent = 0;

  task automatic fault_last_flit();
    int first;
    int faults;
    int sector;
    first  = source.queue.size() - 4;
    faults = $urandom_range(1, 2);
    faults_sent += faults;
    for (int n = 0; n < faults + loop_bias; n++) begin
      sector = $urandom_range(0, 3);
      case ($urandom_range(0, 2))
        0: source.queue[first + sector].side[9:8] = source.queue[first + sector].side[9:8] + 2'($urandom_range(1, 3));
        1: source.queue[first + sector].side[10] = !source.queue[first + sector].side[10];
        default: begin
          cut_last_flit($urandom_range(1, 3));
          return;
        end
      endcase
    end
  endtask

  // Response egress stops and eight response flits fill the response half.
  // The last of them, R8, opens header H (route D1) at slot 3 of sector 3.
  task automatic fill_response_half();
    stall_egress(1);
    aim_headers(ROUTE_D1, HANDLE_H1);
    for (int n = 0; n < 7 + loop_bias; n++) source.send_kinds(1, 32'h0, 0);
    source.send_kinds(1, {SLOT_FIRST, 30'h0}, 0);
    wait_sent();
    cycles(30);
    if (model.stored(1) != 8) complain($sformatf("%0d response flits stored, expected 8", model.stored(1)));
  endtask

  // A response flit sent right behind a departure of a nearly full half may
  // be stored or dropped, so the next one is queued only once the half holds
  // at most the flits given.
  task automatic drain_response_half(int remaining);
    longint started;
    started      = now;
    crd_stall[1] = 0;
    while (model.stored(1) > remaining && now - started < 2000) @(posedge clk_core);
    if (model.stored(1) > remaining) complain($sformatf("%0d response flits still stored, expected %0d", model.stored(1), remaining));
  endtask

  task automatic run_framing();
    outcome_t want;
    string    name;
    limit_cycles = 20000;
    bring_up();

    // D1 and D2 differ in new destination and port
    write_route(ROUTE_D1, {1'b1, 17'd0, 6'd5, 8'hA1});
    write_route(ROUTE_D2, {1'b1, 17'd0, 6'd9, 8'hB2});
    write_remap(HANDLE_H1, {4'b1011, 8'h42, 52'h0_1111_1111_1111});
    write_remap(HANDLE_H2, {4'b1011, 8'h42, 52'h0_2222_2222_2222});

    // class bit of sector 0 flipped and the flit cut after sector 1
    name = "class bit of sector 0 flipped and the flit cut after sector 1";
    case_start();
    flipped_cut(2);
    want               = outcome(3, 1, 2, 2);
    want.credit_max[0] = 1;
    want.flags[0]      = 2;
    want.cleared[0]    = 1;
    outcome_check(name, want);
    case_verdict(name);

    // the same flit cut after sector 0, with no response half pending
    name = "class bit of sector 0 flipped and the flit cut after sector 0";
    case_start();
    flipped_cut(1);
    want               = outcome(3, 1, 1, 2);
    want.credit_max[0] = 1;
    want.flags[0]      = 2;
    want.cleared[0]    = 1;
    outcome_check(name, want);
    case_verdict(name);

    // one class bit flipped in sector 0 of a request flit between the
    // halves of a response header
    name = "class bit of sector 0 flipped between the halves of a response header";
    case_start();
    aim_headers(ROUTE_D1, HANDLE_H1);
    source.send_kinds(1, {SLOT_FIRST, 30'h0}, 0);
    source.send_fault(0, 0, 2'd0, 1, 0);
    source.send_kinds(1, {30'h0, SLOT_SECOND}, 0);
    want               = outcome(0, 2, 4, 0);
    want.credit_min[0] = 1;
    want.credit_max[0] = 1;
    want.rewritten[1]  = 1;
    outcome_check(name, want);
    route_check(name, 1, ROUTE_D1, HANDLE_H1);
    case_verdict(name);

    // A request flit whose sector 0 carries the response bit meets the full
    // response half while H is pending. The flit is dropped as full, its
    // sector 1 puts H back, and H is joined after the half drains.
    name = "class bit of sector 0 flipped into the full response half while a response half is pending";
    fill_response_half();
    case_start();
    source.send_fault(0, 0, 2'd0, 1, 0);
    wait_sent();
    cycles(30);
    drain_response_half(1);
    aim_headers(ROUTE_D1, HANDLE_H1);
    source.send_kinds(1, {30'h0, SLOT_SECOND}, 0);
    want               = outcome(0, 9, 3, 0);
    want.full          = 1;
    want.credit_min[0] = 1;
    want.credit_max[0] = 1;
    want.rewritten[1]  = 1;
    outcome_check(name, want);
    route_check(name, 1, ROUTE_D1, HANDLE_H1);
    case_verdict(name);

    // The same flit opens with the second half of request header T from
    // request flit P. Its dropped sector 0 joins nothing, and sector 2
    // cancels T as a dropped sector of the request class.
    name = "class bit of sector 0 flipped into the full response half over the second half of a request header";
    fill_response_half();
    case_start();
    aim_headers(ROUTE_D2, HANDLE_H2);
    source.send_kinds(0, {SLOT_FIRST, 30'h0}, 0);
    source.send_kinds(0, {30'h0, SLOT_SECOND}, 0);
    source.queue[source.queue.size() - 4].side[10] = 1'b1;
    wait_sent();
    cycles(30);
    drain_response_half(1);
    aim_headers(ROUTE_D1, HANDLE_H1);
    source.send_kinds(1, {30'h0, SLOT_SECOND}, 0);
    want               = outcome(1, 9, 3, 0);
    want.full          = 1;
    want.credit_min[0] = 1;
    want.credit_max[0] = 1;
    want.flags[0]      = 1;
    want.rewritten[1]  = 1;
    outcome_check(name, want);
    route_check(name, 1, ROUTE_D1, HANDLE_H1);
    case_verdict(name);

    // A response flit sent without a credit into the full response half
    // brings the second half of H in slot 0. Its sector 1 cancels H, which
    // is flagged but not counted, so the second half of a later flit is
    // malformed.
    name = "response flit into its full half while a response half is pending";
    fill_response_half();
    case_start();
    source.send_kinds(1, {30'h0, SLOT_SECOND}, 0, 0);
    wait_sent();
    cycles(30);
    drain_response_half(0);
    source.send_kinds(1, {30'h0, SLOT_SECOND}, 0);
    want              = outcome(0, 9, 0, 1);
    want.full         = 4;
    want.flags[1]     = 2;
    want.cleared[1]   = 1;
    outcome_check(name, want);
    case_verdict(name);

    // The same flit cut after sector 0 and followed by a request flit,
    // whose sector 0 cancels H.
    name = "response flit into its full half cut after sector 0 while a response half is pending";
    fill_response_half();
    case_start();
    source.send_kinds(1, {30'h0, SLOT_SECOND}, 0, 0);
    cut_last_flit(1);
    source.send_kinds(0, 32'h0, 0);
    wait_sent();
    cycles(30);
    drain_response_half(0);
    want          = outcome(1, 8, 0, 0);
    want.full     = 1;
    want.flags[1] = 1;
    outcome_check(name, want);
    case_verdict(name);

    // A response flit sent without a credit into its full half with the
    // request bit in sector 1. Sector 1 puts H back and sector 2 cancels it
    // as a dropped response sector. The run returns a response credit, so
    // the controller keeps its extra credit.
    name = "class bit of sector 1 flipped in a response flit into its full half while a response half is pending";
    fill_response_half();
    case_start();
    source.send_sectors(1, 8'b11_10_01_00, 4, 0, 0);
    source.queue[source.queue.size() - 3].side[10] = 1'b0;
    wait_sent();
    cycles(30);
    drain_response_half(0);
    want               = outcome(0, 8, 3, 0);
    want.full          = 1;
    want.credit_min[1] = 1;
    want.credit_max[1] = 1;
    want.flags[1]      = 1;
    outcome_check(name, want);
    case_verdict(name);

    // The request flit with the response bit in sector 0, cut after sector
    // 1 and followed by a request flit. The sector after the class abort
    // does not have index 2, so it cancels both classes and H with them.
    name = "class bit of sector 0 flipped into the full response half and the flit cut after sector 1";
    fill_response_half();
    case_start();
    source.send_fault(0, 0, 2'd0, 1, 0);
    cut_last_flit(2);
    source.send_kinds(0, 32'h0, 0);
    wait_sent();
    cycles(30);
    drain_response_half(0);
    aim_headers(ROUTE_D1, HANDLE_H1);
    source.send_kinds(1, {30'h0, SLOT_SECOND}, 0);
    want               = outcome(1, 9, 1, 1);
    want.full          = 1;
    want.credit_max[0] = 1;
    want.flags[1]      = 2;
    want.cleared[1]    = 1;
    outcome_check(name, want);
    case_verdict(name);
    exact_headers(0);

    // Indices 3, 0, 2, 3 in one flit, then nine flits sent against the
    // controller's credits while request egress is stalled. The port
    // starts from eight credits of each class.
    core_reset(16);
    enable_traffic();
    if (credits[0] != 8) complain($sformatf("%0d request credits after enable, expected 8", credits[0]));
    name = "indices 3, 0, 2, 3 in one flit";
    case_start();
    source.send_sectors(0, 8'b11_10_00_11, 4, 1, 0);
    source.send_kinds(0, 32'h0, 0);
    want               = outcome(1, 0, 4, 0);
    want.credit_max[0] = 1;
    outcome_check(name, want);
    cycles(20);
    if (credits[0] > 8) complain($sformatf("%s: the controller holds %0d request credits on an idle port", name, credits[0]));
    case_verdict(name);

    name = "nine request flits within the credits after indices 3, 0, 2, 3";
    stall_egress(0);
    case_start();
    for (int n = 0; n < 9 + loop_bias; n++) source.send_kinds(0, 32'h0, 0);
    cycles(200);
    crd_stall[0] = 0;
    want = outcome(9, 0, 0, 0);
    outcome_check(name, want);
    case_verdict(name);

    // Random faults against the model. Each group ends with a second half
    // of each class, which resolves any first half left pending, and with
    // a core reset, which gives the controller its full credits back.
    for (int group = 0; group < 40 + loop_bias; group++) begin
      core_reset(16);
      enable_traffic();
      for (int n = 0; n < 6 + loop_bias; n++) begin
        source.send_random(4, 0, 0);
        if ($urandom_range(0, 2) == 0) fault_last_flit();
      end
      source.send_kinds(0, {30'h0, SLOT_SECOND}, 0);
      source.send_kinds(1, {30'h0, SLOT_SECOND}, 0);
      settle("random framing faults");
    end
    $display("framing: %0d random faults sent", faults_sent);
    core_reset(16);
    enable_traffic();
    for (int n = 0; n < 6 + loop_bias; n++) source.send_random(4, 0, 0);
    source.close_halves();
    settle("framing");
    read_counters();
    cycles(40);
  endtask

  //==========================================================
  // Run selection and verdict
  //==========================================================
  initial begin
    cycles(2);
    case (test_name)
      "workload":   run_workload();
      "tables":     run_tables();
      "classes":    run_classes();
      "errors":     run_errors();
      "credits":    run_credits();
      "reset_core": run_reset_core();
      "reset_cfg":  run_reset_cfg();
      "reset_min":  run_reset_min();
      "model":      run_model();
      "framing":    run_framing();
      default:      complain($sformatf("unknown test %s", test_name));
    endcase
    model.report();
    if (cases_checked > 0) $display("framing: %0d cases checked, %0d failed", cases_checked, cases_failed);
    $display("test %s: %0d cycles, %0d sectors taken, %0d model errors, %0d bench errors",
             test_name, now, taken_total, model.errors, bench_errors);
    if (model.errors == 0 && bench_errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
