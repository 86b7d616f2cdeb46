//==========================================================
// hte_ref_model.sv : reference model and scoreboard
//==========================================================
package hte_ref_pkg;
  import hte_tb_pkg::*;

  //==========================================================
  // Settings
  //==========================================================
  // Sectors are judged LAG cycles after they pass the pins, so that every
  // table write that can meet their lookup is already known.
  localparam int LAG           = 12;
  localparam int ARBITER_SLACK = 16;
  localparam int COUNTER_SLACK = 16;
  localparam int FULL_SLACK    = 16;
  localparam int READ_SLACK    = 8;
  localparam int HISTORY       = 128;
  localparam int REPORT_LIMIT  = 25;

  typedef table_option_t  table_list_t[$];
  typedef header_option_t header_list_t[$];

  typedef struct {
    longint     cycle;
    bit         core_reset;
    bit         take;
    bit [511:0] data;
    bit [31:0]  side;
    bit         leave;
    bit [511:0] out;
    bit [31:0]  out_sideband;
    bit [1:0]   grant;
    bit [1:0]   give_back;
    bit         credit_ready;
  } pin_record_t;

  typedef struct {
    longint start;
    longint sure;
  } enable_event_t;

  typedef struct {
    bit     counter;
    int     index;
    longint start;
    longint finish;
    int     value;
  } read_check_t;

  // Every port of the design as seen at one clk_core edge
  typedef struct {
    bit         clk_cfg;
    bit         test_mode;
    bit         rst_core_n;
    bit         rst_cfg_n;
    bit [511:0] in_data;
    bit [31:0]  in_side;
    bit         in_valid;
    bit         in_ready;
    bit         in_credit_req;
    bit         in_credit_rsp;
    bit [511:0] out_data;
    bit [31:0]  out_side;
    bit         out_valid;
    bit         crd_return_req;
    bit         crd_return_rsp;
    bit         crd_ready;
    bit         cfg_awvalid;
    bit         cfg_awready;
    bit [15:0]  cfg_awaddr;
    bit         cfg_wvalid;
    bit         cfg_wready;
    bit [31:0]  cfg_wdata;
    bit [3:0]   cfg_wstrb;
    bit         cfg_bvalid;
    bit         cfg_bready;
    bit [1:0]   cfg_bresp;
    bit         cfg_arvalid;
    bit         cfg_arready;
    bit [15:0]  cfg_araddr;
    bit         cfg_rvalid;
    bit         cfg_rready;
    bit [31:0]  cfg_rdata;
    bit [1:0]   cfg_rresp;
  } pins_t;

  class reference_model;


    //==========================================================
    // Error report
    //==========================================================
    int     errors = 0;
    longint cycle  = 0;

    function void fail(string text);
      errors++;
      if (errors <= REPORT_LIMIT) $display("ERROR cycle %0d: %s", cycle, text);
    endfunction

    //==========================================================
    // Pin records, judged LAG cycles late
    //==========================================================

    pin_record_t records[$];

    //==========================================================
    // Core domain state
    //==========================================================
    bit           core_started  = 0;
    bit           core_held     = 1;
    longint       core_epoch    = 0;
    expected_flit flits[2][$];
    int           flit_number   = 0;

    bit           in_flit        = 0;
    int           expected_index = 0;
    bit           flit_class     = 0;
    bit           full_drop      = 0;
    int           full_sectors   = 0;
    bit           restarted      = 0;
    expected_flit current        = null;
    bit           dropping       = 0;
    bit           run_credit     = 0;
    bit           run_first      = 0;
    bit           run_class      = 0;
    bit           paid_abort     = 0;
    bit           put_back_next  = 0;

    // a flit aborted at sector 1 by a sector 0 of the other class
    bit           settle_pending  = 0;
    bit           settle_class    = 0;
    bit           settle_unpaired = 0;
    bit           settle_run      = 0;

    // sector 0 of the flit in progress
    bit           zero_joined            = 0;
    bit           zero_deferred          = 0;
    bit           zero_unpaired          = 0;
    bit           zero_orphan_second     = 0;
    bit           zero_found_valid       = 0;
    expected_flit zero_found_flit        = null;
    int           zero_found_index       = 0;
    bit           zero_saved_flag        = 0;
    header_result zero_saved_result      = null;
    bit           zero_saved_result_data = 0;

    bit           pending_valid[2];
    expected_flit pending_flit[2];
    int           pending_index[2];

    int           due_min[2];
    int           due_max[2];
    int           granted[2];
    int           started[2];
    int           egress_credit[2];
    longint       credit_since[2];
    longint       last_departure[2];
    bit           enable_possible   = 0;
    bit           enable_sure       = 0;
    longint       enable_sure_since = NEVER;

    int           egress_count = 0;
    bit           egress_class = 0;
    longint       egress_first = 0;
    longint       egress_last  = 0;
    bit [511:0]   egress_data[4];
    bit [31:0]    egress_side[4];
    bit           last_class   = 1;

    int           count_min[COUNTERS];
    int           count_max[COUNTERS];
    int           history_min[HISTORY][COUNTERS];

    // statistics
    int           flits_checked[2];
    int           headers_seen   = 0;
    int           headers_free   = 0;
    int           sectors_taken  = 0;

    //==========================================================
    // Configuration side state
    //==========================================================
    table_write   writes[$];
    int           route_writes[256][$];
    int           remap_writes[512][$];

    enable_event_t enable_events[$];

    read_check_t read_checks[$];

    bit        staged_valid  = 0;
    bit        staged_unsure = 0;
    int        staged_index  = 0;
    bit [31:0] staged_low    = '0;

    bit        write_open    = 0;
    bit [15:0] write_address = '0;
    longint    write_cycle   = 0;
    longint    write_bvalid  = NEVER;
    bit [1:0]  write_expect  = RESP_OKAY;
    bit        write_either  = 0;
    bit        write_cut     = 0;
    bit        write_lane    = 0;
    bit        write_enable  = 0;
    int        write_table   = 0;

    bit        read_open     = 0;
    bit [15:0] read_address  = '0;
    longint    read_cycle    = 0;
    bit        read_cut      = 0;
    bit        read_lane     = 0;

    bit        cfg_started   = 0;
    bit        prev_bvalid   = 0;
    bit        prev_bready   = 0;
    bit [1:0]  prev_bresp    = '0;
    bit        prev_rvalid   = 0;
    bit        prev_rready   = 0;
    bit [1:0]  prev_rresp    = '0;
    bit [31:0] prev_rdata    = '0;
    bit        prev_out_known = 0;
    bit [511:0] prev_out_data = '0;
    bit [31:0] prev_out_side = '0;

    // reset windows in pin time
    bit        core_low_before = 0;
    bit        cfg_low_before  = 0;
    longint    core_fall       = NEVER;
    longint    first_core_fall = NEVER;
    longint    core_rise       = NEVER;
    longint    cfg_fall        = NEVER;
    longint    cfg_rise        = NEVER;
    int        cfg_edges_since_core_fall = 0;

    // in_ready low cycles: at least one for each table access that uses the
    // lanes, and at most one more for each sector that takes two lane passes
    int        ready_low   = 0;
    int        lane_min    = 0;
    int        lane_max    = 0;

    // lookup lanes of the design under test, from +lanes=N (4 if absent)
    int        lanes       = 4;

    function new();
      void'($value$plusargs("lanes=%d", lanes));
      writes.push_back(null);
      for (int c = 0; c < 2 + loop_bias; c++) begin
        pending_valid[c]  = 0;
        pending_flit[c]   = null;
        pending_index[c]  = 0;
        due_min[c]        = 0;
        due_max[c]        = 0;
        granted[c]        = 0;
        started[c]        = 0;
        egress_credit[c]  = 0;
        credit_since[c]   = NEVER;
        last_departure[c] = -NEVER;
        flits_checked[c]  = 0;
      end
      for (int n = 0; n < COUNTERS; n++) begin
        count_min[n] = 0;
        count_max[n] = 0;
      end
      for (int h = 0; h < HISTORY; h++) begin
        for (int n = 0; n < COUNTERS; n++) history_min[h][n] = 0;
      end
      for (int s = 0; s < 4 + loop_bias; s++) begin
        egress_data[s] = '0;
        egress_side[s] = '0;
      end
    endfunction

    //==========================================================
    // Small helpers
    //==========================================================
    function void count(int which, int low, int high);
      count_min[which] += low;
      count_max[which] += high;
    endfunction

    function void flag(expected_flit f, int index);
      f.flags[index / 4][index % 4] = 1'b1;
    endfunction

    function bit [127:0] slot_of(expected_flit f, int index);
      return f.data[index / 4][128 * (index % 4) +: 128];
    endfunction

    function void set_slot(expected_flit f, int index, bit [127:0] value);
      f.data[index / 4][128 * (index % 4) +: 128] = value;
    endfunction

    function int occupancy(bit c);
      int stored;
      stored = flits[c].size();
      if (egress_count > 0 && egress_class == c) stored--;
      return stored;
    endfunction

    function void make_ready(expected_flit f, longint t);
      f.open_join = 0;
      if (f.complete && f.ready_cycle == NEVER) f.ready_cycle = t;
    endfunction

    //==========================================================
    // Table contents seen by a lookup
    //==========================================================
    // A header taken at ingress on or before the edge that takes the AXI write
    // sees the old entry, one taken on or after the edge at which cfg_bvalid
    // rises sees the new one, and between the two either may be seen.
    function table_option_t option_of(bit [63:0] value, int id, bit applied);
      table_option_t option;
      option.value    = value;
      option.write_id = id;
      option.applied  = applied;
      return option;
    endfunction

    function table_list_t table_options(bit remap, int index, longint t, output bit unknown);
      table_list_t options;
      int          ids[$];
      table_write  w;
      bit          known;
      ids     = remap ? remap_writes[index] : route_writes[index];
      known   = 0;
      unknown = 0;
      for (int n = 0; n < ids.size(); n++) begin
        w = writes[ids[n]];
        if (t <= w.start) break;
        if (t >= w.new_edge) begin
          options.delete();
          options.push_back(option_of(w.value, 0, 1'b1));
          known = 1;
        end else begin
          if (!known) unknown = 1;
          for (int m = 0; m < options.size(); m++) begin
            options[m].write_id = w.id;
            options[m].applied  = 1'b0;
          end
          options.push_back(option_of(w.value, w.id, 1'b1));
          known = 1;
        end
      end
      if (!known) unknown = 1;
      return options;
    endfunction

    function bit tie_feasible(int id, bit applied, longint t);
      if (id == 0) return 1;
      return applied ? (t > writes[id].latest_old) : (t < writes[id].earliest_new);
    endfunction

    function void apply_tie(int id, bit applied, longint t);
      if (id == 0) return;
      if (applied) begin
        if (t < writes[id].earliest_new) writes[id].earliest_new = t;
      end else begin
        if (t > writes[id].latest_old) writes[id].latest_old = t;
      end
    endfunction

    function header_list_t lookup(bit [127:0] key, bit [127:0] slot, longint t, bit force_fail, output bit any_fail, output bit all_fail);
      header_list_t   options;
      table_list_t    routes;
      table_list_t    remaps;
      header_option_t option;
      bit             unknown_route;
      bit             unknown_remap;
      bit             pass;
      routes   = table_options(0, int'(key[15:8]), t, unknown_route);
      remaps   = table_options(1, int'(slot[40:32]), t, unknown_remap);
      any_fail = 0;
      all_fail = 1;
      if (unknown_route || unknown_remap) begin
        fail($sformatf("testbench fault: header taken at cycle %0d uses destination %0d or handle %0d before it was written", t, key[15:8], slot[40:32]));
      end
      for (int r = 0; r < routes.size(); r++) begin
        for (int m = 0; m < remaps.size(); m++) begin
          pass                 = check_pass(routes[r].value[31:0], remaps[m].value, slot[31:24], key[1]);
          any_fail             = any_fail | !pass;
          all_fail             = all_fail & !pass;
          pass                 = pass && !force_fail;
          option.data          = pass ? rewrite(slot, routes[r].value[31:0], remaps[m].value) : {slot[127:1], 1'b0};
          option.fail          = !pass;
          option.route_write   = routes[r].write_id;
          option.route_applied = routes[r].applied;
          option.remap_write   = remaps[m].write_id;
          option.remap_applied = remaps[m].applied;
          options.push_back(option);
        end
      end
      if (options.size() == 0) all_fail = 0;
      return options;
    endfunction

    // The rewrite lands in data_flit at data_index. A two-slot header also
    // flags its first half, which may lie in an older flit.
    function void process_header(expected_flit data_flit, int data_index, expected_flit first_flit, int first_index,
                                   bit [127:0] key, longint t, bit force_fail);
      header_list_t options;
      header_result result;
      bit           any_fail;
      bit           all_fail;
      bit           same;
      headers_seen++;
      options = lookup(key, slot_of(data_flit, data_index), t, force_fail, any_fail, all_fail);
      if (force_fail) count(CHECK_FAILS, 0, any_fail ? 1 : 0);
      else count(CHECK_FAILS, all_fail ? 1 : 0, any_fail ? 1 : 0);
      if (options.size() == 0) return;
      same = 1;
      for (int n = 1; n < options.size(); n++) begin
        if (options[n].data != options[0].data || options[n].fail != options[0].fail) same = 0;
      end
      if (same) begin
        set_slot(data_flit, data_index, options[0].data);
        if (options[0].fail) begin
          flag(data_flit, data_index);
          if (first_flit != null) flag(first_flit, first_index);
        end
        return;
      end
      headers_free++;
      result         = new(t);
      result.options = options;
      data_flit.result[data_index]      = result;
      data_flit.result_data[data_index] = 1;
      if (first_flit != null) begin
        first_flit.result[first_index]      = result;
        first_flit.result_data[first_index] = 0;
      end
    endfunction

    //==========================================================
    // Ingress
    //==========================================================
    function void cancel_pending(bit c, longint t);
      if (!pending_valid[c]) return;
      pending_valid[c] = 0;
      flag(pending_flit[c], pending_index[c]);
      make_ready(pending_flit[c], t);
    endfunction

    function void cancel_both(longint t);
      cancel_pending(0, t);
      cancel_pending(1, t);
    endfunction

    function void give_credit(bit c);
      due_min[c]++;
      due_max[c]++;
    endfunction

    // A sector that aborts a flit by a class change cancels nothing of its
    // own class. The run credits once, at its first index 3 sector after
    // the first, when the sector before it carries the same class bit.
    // A class abort at sector 2 counts as a sector of the aborted class.
    function void drop_sector(bit [1:0] index, bit c, bit exempt, bit carried, longint t);
      count(DROP_FRAMING, 1, 1);
      if (!exempt) cancel_pending(c, t);
      if (run_first) begin
        run_first = 0;
      end else if (index == 2'd3 && run_credit) begin
        if (c == run_class) give_credit(c);
        run_credit = 0;
      end
      run_class = carried;
    endfunction

    // The sector after sector 0 resolves a first half that sector 0 left
    // unpaired, except the class abort at sector 1, which puts back what
    // sector 0 found and discards what it opened. After a sector 0 dropped
    // for a full half, that sector cancels the first half instead, so it is
    // flagged without a MALFORMED count.
    function void resolve_zero(bit put_back, longint t);
      bit c;
      c = flit_class;
      if (put_back) begin
        if (zero_joined) begin
          zero_found_flit.flags[zero_found_index / 4][zero_found_index % 4] = zero_saved_flag;
          zero_found_flit.result[zero_found_index]      = zero_saved_result;
          zero_found_flit.result_data[zero_found_index] = zero_saved_result_data;
        end
        pending_valid[c] = zero_found_valid;
        pending_flit[c]  = zero_found_flit;
        pending_index[c] = zero_found_index;
      end else if (zero_deferred) begin
        flag(zero_found_flit, zero_found_index);
        if (!full_drop) count(MALFORMED, 1, 1);
        make_ready(zero_found_flit, t);
      end
      zero_deferred = 0;
      zero_joined   = 0;
    endfunction

    // A flit that holds only its sector 0 and was aborted by a sector 0 of
    // the other class is paid or not by the sector after that one.
    function void settle_credit(bit continues, bit [1:0] index, bit c);
      settle_pending = 0;
      if (continues) begin
        if (!settle_unpaired && !(zero_unpaired && !full_drop)) give_credit(settle_class);
        return;
      end
      if ((index == 2'd0 || c == settle_class) && !settle_unpaired) begin
        give_credit(settle_class);
      end else if (index != 2'd0 && c == flit_class && !full_drop) begin
        settle_run = 1;
      end
    endfunction

    // Credits by the first matching row of the abort table. Returns whether
    // the dropped run that may follow can return a credit.
    function bit abort_flit(bit [1:0] index, bit c, bit put_back, longint t);
      expected_flit f;
      bit           class_abort;
      bit           run_after;
      bit           orphan_second;
      in_flit       = 0;
      class_abort   = c != flit_class;
      run_after     = 0;
      orphan_second = zero_orphan_second && !full_drop;
      if (restarted) begin
        run_after = 0;
      end else if (expected_index == 1 && index == 2'd0 && class_abort) begin
        if (!full_drop) begin
          settle_pending  = 1;
          settle_class    = flit_class;
          settle_unpaired = zero_unpaired;
        end
      end else if (expected_index == 1 && index != 2'd0 && class_abort) begin
        run_after = 1;
      end else if (expected_index == 2 && index == 2'd2 && class_abort) begin
        run_after = !full_drop;
      end else if (expected_index == 1 && zero_unpaired && !full_drop) begin
        run_after = 0;
      end else if (!full_drop) begin
        give_credit(flit_class);
        paid_abort = 1;
      end

      // sectors of a full half drop that never came are not counted
      if (full_drop) begin
        count_max[DROP_FULL] -= 4 - full_sectors;
        full_drop = 0;
        return run_after;
      end

      f = current;
      if (flits[f.class_bit].size() == 0 || flits[f.class_bit][flits[f.class_bit].size() - 1] != f) begin
        fail("model fault: aborted flit is not the newest of its class");
        return 0;
      end
      void'(flits[f.class_bit].pop_back());
      count(DROP_FRAMING, f.sectors, f.sectors);
      if (!put_back) begin
        if (pending_valid[f.class_bit] && pending_flit[f.class_bit] == f) pending_valid[f.class_bit] = 0;
        cancel_pending(f.class_bit, t);

        // The shared header is flagged even when its second half has its
        // valid bit clear (port interface, section 10).
        if (f.shares_header) begin
          flag(f.previous, 15);
          make_ready(f.previous, t);
        end
        if (expected_index == 1 && orphan_second && !restarted) cancel_both(t);
      end
      current = null;
      return run_after;
    endfunction

    function void finish_flit(expected_flit f, longint t);
      bit [31:0] received;
      bit [31:0] computed;
      computed    = ~f.crc_state;
      received    = {f.side[3][31:24], f.side[2][31:24], f.side[1][31:24], f.side[0][31:24]};
      f.crc_error = computed != received;
      if (f.crc_error) count(CRC_ERRORS, 1, 1);
      if (f.shares_header) begin
        if (f.crc_error && f.shared_valid) begin
          flag(f.previous, 15);
          flag(f, 0);
        end
        make_ready(f.previous, t);
      end
      f.complete = 1;
      if (!f.open_join) f.ready_cycle = t;
    endfunction

    function void add_sector(expected_flit f, int s, bit [511:0] data, bit [31:0] side, longint t);
      bit [1:0]   kind[4];
      bit [127:0] slot;
      bit         c;
      int         k;
      c           = f.class_bit;
      f.data[s]   = data;
      f.side[s]   = side;
      f.crc_state = crc_sector(f.crc_state, data);
      for (int n = 0; n < 4 + loop_bias; n++) kind[n] = side[2*n +: 2];
      k = 0;

      // pending first half of the class
      if (pending_valid[c]) begin
        if (kind[0] == SLOT_SECOND) begin
          if (pending_flit[c] != f) begin
            f.previous      = pending_flit[c];
            f.shares_header = 1;
            f.shared_valid  = data[0];
          end
          if (s == 0) begin
            zero_joined            = 1;
            zero_saved_flag        = pending_flit[c].flags[pending_index[c] / 4][pending_index[c] % 4];
            zero_saved_result      = pending_flit[c].result[pending_index[c]];
            zero_saved_result_data = pending_flit[c].result_data[pending_index[c]];
          end
          if (data[0]) begin
            process_header(f, 4*s, pending_flit[c], pending_index[c], slot_of(pending_flit[c], pending_index[c]), t,
                   pending_flit[c] != f && pending_flit[c].crc_error);
          end
          k = 1;
        end else if (s == 0) begin
          zero_deferred = 1;
          zero_unpaired = 1;
        end else begin
          flag(pending_flit[c], pending_index[c]);
          count(MALFORMED, 1, 1);
          if (pending_flit[c] != f) make_ready(pending_flit[c], t);
        end
        pending_valid[c] = 0;
      end else if (s == 0 && kind[0] == SLOT_SECOND) begin
        zero_unpaired      = 1;
        zero_orphan_second = 1;
      end

      // slots
      while (k < 4) begin
        slot = data[128*k +: 128];
        case (kind[k])
          SLOT_PAYLOAD: k++;
          SLOT_SINGLE: begin
            if (slot[0]) process_header(f, 4*s + k, null, 0, slot, t, 0);
            k++;
          end
          SLOT_FIRST: begin
            if (k == 3) begin
              pending_valid[c] = 1;
              pending_flit[c]  = f;
              pending_index[c] = 4*s + 3;
              if (s == 3) f.open_join = 1;
              k++;
            end else if (kind[k+1] == SLOT_SECOND) begin
              if (data[128*(k+1)]) process_header(f, 4*s + k + 1, f, 4*s + k, slot, t, 0);
              k += 2;
            end else begin
              flag(f, 4*s + k);
              count(MALFORMED, 1, 1);
              k++;
            end
          end
          default: begin
            set_slot(f, 4*s + k, {slot[127:1], 1'b0});
            flag(f, 4*s + k);
            count(MALFORMED, 1, 1);
            k++;
          end
        endcase
      end
      f.sectors++;
    endfunction

    // Sector 0 records the first half of its class that it finds, after the
    // cancelling of this sector, so that a class abort at sector 1 can put
    // it back.
    function void begin_flit(bit [511:0] data, bit [31:0] side, bit restart, longint t);
      bit c;
      int stored;
      c      = side[10];
      stored = occupancy(c);
      started[c]++;
      in_flit            = 1;
      flit_class         = c;
      expected_index     = 1;
      restarted          = restart || paid_abort;
      zero_joined        = 0;
      zero_deferred      = 0;
      zero_unpaired      = 0;
      zero_orphan_second = 0;
      if (started[c] > granted[c] && stored >= 7 && t - last_departure[c] < FULL_SLACK) begin
        fail($sformatf("testbench fault: flit of class %0d sent beyond its credits %0d cycles after a departure, so storing or dropping it are both correct", c, t - last_departure[c]));
      end
      // A sector 0 dropped for a full half leaves the first half of its
      // class to the next sector, whatever its slot 0 holds.
      if (stored >= 8) begin
        full_drop        = 1;
        full_sectors     = 1;
        count(DROP_FULL, 1, 4);
        zero_found_valid = pending_valid[c];
        zero_found_flit  = pending_flit[c];
        zero_found_index = pending_index[c];
        zero_deferred    = pending_valid[c];
        pending_valid[c] = 0;
        return;
      end
      full_drop        = 0;
      current          = new(flit_number++, c, t);
      zero_found_valid = pending_valid[c];
      zero_found_flit  = pending_flit[c];
      zero_found_index = pending_index[c];
      flits[c].push_back(current);
      add_sector(current, 0, data, side, t);
    endfunction

    function void ingress_sector(bit [511:0] data, bit [31:0] side, longint t);
      bit [1:0] index;
      bit       c;
      bit       aborted;
      bit       restart;
      bit       run_after;
      bit       exempt;
      bit       put_back;
      bit       after_put_back;
      bit       carried;
      index          = side[9:8];
      c              = side[10];
      aborted        = 0;
      restart        = 0;
      run_after      = 1;
      exempt         = 0;
      carried        = c;
      after_put_back = put_back_next;
      put_back_next  = 0;
      settle_run     = 0;
      sectors_taken++;

      // the sector after a class abort at sector 1 with index 1
      if (after_put_back && index != 2'd2) cancel_both(t);

      // sector of the flit in progress
      if (in_flit) begin
        if (index == 2'(expected_index) && c == flit_class) begin
          if (expected_index == 1) resolve_zero(0, t);
          if (settle_pending) settle_credit(1, index, c);
          if (full_drop) begin
            count(DROP_FULL, 1, 0);
            full_sectors++;
          end else begin
            add_sector(current, int'(index), data, side, t);
          end
          expected_index++;
          if (index == 2'd3) begin
            in_flit    = 0;
            paid_abort = 0;
            if (!full_drop) finish_flit(current, t);
            full_drop = 0;
          end
          return;
        end
        put_back = expected_index == 1 && index == 2'd1 && c != flit_class;
        if (expected_index == 1) resolve_zero(put_back, t);
        if (settle_pending) settle_credit(0, index, c);
        restart   = !restarted;
        exempt    = c != flit_class;
        if (expected_index == 2 && index == 2'd2 && exempt) carried = flit_class;
        run_after = abort_flit(index, c, put_back, t) || settle_run;
        aborted   = 1;
        if (put_back) begin
          put_back_next = 1;
          if (zero_orphan_second && !restarted) cancel_both(t);
        end
      end

      // start of a flit, or a dropped sector
      if (index == 2'd0) begin
        dropping = 0;
        begin_flit(data, side, aborted && restart, t);
      end else begin
        if (!dropping) begin
          dropping   = 1;
          run_credit = run_after;
          run_first  = 1;
        end
        drop_sector(index, c, exempt, carried, t);
      end
    endfunction

    //==========================================================
    // Egress
    //==========================================================
    function bit waiting(bit c, output longint since);
      expected_flit head;
      since = NEVER;
      if (flits[c].size() == 0 || egress_credit[c] == 0) return 0;
      head = flits[c][0];
      if (!head.complete || head.open_join) return 0;
      since = head.ready_cycle > credit_since[c] ? head.ready_cycle : credit_since[c];
      return 1;
    endfunction

    function void depart(bit c, longint t);
      longint since;
      if (egress_credit[c] == 0) begin
        fail($sformatf("flit of class %0d left without an egress credit", c));
      end else begin
        egress_credit[c]--;
        if (egress_credit[c] == 0) credit_since[c] = NEVER;
      end
      due_min[c]++;
      due_max[c]++;
      if (last_class == c && waiting(!c, since) && since + ARBITER_SLACK < t) begin
        fail($sformatf("class %0d left twice in a row while class %0d waited since cycle %0d", c, !c, since));
      end
      last_class        = c;
      last_departure[c] = t;
    endfunction

    function bit match_result(header_result result, bit is_data, bit [127:0] observed, bit [127:0] base,
                                        bit definite, bit observed_flag);
      int             matched[$];
      header_option_t option;
      bit [127:0]     wanted;
      bit             same_ties;
      for (int n = 0; n < result.options.size(); n++) begin
        if (result.chosen >= 0 && n != result.chosen) continue;
        option = result.options[n];
        wanted = is_data ? option.data : base;
        if (observed != wanted || observed_flag != (definite | option.fail)) continue;
        if (!tie_feasible(option.route_write, option.route_applied, result.taken)) continue;
        if (!tie_feasible(option.remap_write, option.remap_applied, result.taken)) continue;
        matched.push_back(n);
      end
      if (matched.size() == 0) return 0;
      same_ties = 1;
      for (int n = 1; n < matched.size(); n++) begin
        option = result.options[matched[n]];
        if (option.route_write != result.options[matched[0]].route_write ||
            option.route_applied != result.options[matched[0]].route_applied ||
            option.remap_write != result.options[matched[0]].remap_write ||
            option.remap_applied != result.options[matched[0]].remap_applied) same_ties = 0;
      end
      if (same_ties) begin
        option = result.options[matched[0]];
        apply_tie(option.route_write, option.route_applied, result.taken);
        apply_tie(option.remap_write, option.remap_applied, result.taken);
      end
      if (matched.size() == 1) result.chosen = matched[0];
      return 1;
    endfunction

    function void compare_flit();
      expected_flit f;
      bit           c;
      bit [2047:0]  whole;
      bit [31:0]    crc;
      bit [31:0]    side;
      bit [127:0]   observed;
      bit [127:0]   wanted;
      int           index;
      string        name;
      c = egress_class;
      if (flits[c].size() == 0) begin
        fail($sformatf("flit of class %0d left egress but none was expected", c));
        return;
      end
      f    = flits[c].pop_front();
      name = $sformatf("flit %0d (class %0d, taken at cycle %0d)", f.number, c, f.start_cycle);
      if (!f.complete || f.open_join || f.ready_cycle >= egress_first) begin
        fail($sformatf("%s left at cycle %0d before it was complete", name, egress_first));
      end
      for (int s = 0; s < 4 + loop_bias; s++) whole[512*s +: 512] = egress_data[s];
      crc = crc_flit(whole) ^ (f.crc_error ? 32'hFFFF_FFFF : 32'h0);
      for (int s = 0; s < 4 + loop_bias; s++) begin
        side = egress_side[s];
        if (side[7:0] != f.side[s][7:0]) fail($sformatf("%s sector %0d: slot types %h, expected %h", name, s, side[7:0], f.side[s][7:0]));
        if (side[10] != f.class_bit) fail($sformatf("%s sector %0d: class bit wrong", name, s));
        if (side[11] != f.crc_error) fail($sformatf("%s sector %0d: CRC error bit %0d, expected %0d", name, s, side[11], f.crc_error));
        if (side[23:16] != 8'h00) fail($sformatf("%s sector %0d: reserved sideband bits %h", name, s, side[23:16]));
        if (side[31:24] != crc[8*s +: 8]) fail($sformatf("%s sector %0d: CRC byte %h, expected %h", name, s, side[31:24], crc[8*s +: 8]));
        for (int k = 0; k < 4 + loop_bias; k++) begin
          index    = 4*s + k;
          observed = egress_data[s][128*k +: 128];
          wanted   = f.data[s][128*k +: 128];
          if (f.result[index] == null) begin
            if (observed != wanted) begin
              fail($sformatf("%s sector %0d slot %0d: data %h, expected %h", name, s, k, observed, wanted));
            end
            if (side[12+k] != f.flags[s][k]) begin
              fail($sformatf("%s sector %0d slot %0d: invalid flag %0d, expected %0d", name, s, k, side[12+k], f.flags[s][k]));
            end
          end else if (!match_result(f.result[index], f.result_data[index], observed, wanted, f.flags[s][k], side[12+k])) begin
            fail($sformatf("%s sector %0d slot %0d: data %h flag %0d match no order of the table write (taken at cycle %0d)",
                           name, s, k, observed, side[12+k], f.result[index].taken));
          end
        end
      end
      flits_checked[c]++;
    endfunction

    //==========================================================
    // Lagged processing of one clk_core cycle
    //==========================================================
    function void core_flush(longint t);
      for (int c = 0; c < 2 + loop_bias; c++) begin
        flits[c].delete();
        pending_valid[c]  = 0;
        due_min[c]        = 0;
        due_max[c]        = 0;
        granted[c]        = 0;
        started[c]        = 0;
        egress_credit[c]  = 0;
        credit_since[c]   = NEVER;
        last_departure[c] = -NEVER;
      end
      in_flit           = 0;
      full_drop         = 0;
      restarted         = 0;
      dropping          = 0;
      run_credit        = 0;
      run_first         = 0;
      paid_abort        = 0;
      put_back_next     = 0;
      settle_pending    = 0;
      zero_joined       = 0;
      zero_deferred     = 0;
      current           = null;
      egress_count      = 0;
      last_class        = 1;
      enable_possible   = 0;
      enable_sure       = 0;
      enable_sure_since = NEVER;
      for (int n = 0; n < COUNTERS; n++) begin
        count_min[n] = 0;
        count_max[n] = 0;
      end
      while (enable_events.size() > 0 && enable_events[0].start <= t) void'(enable_events.pop_front());
      while (read_checks.size() > 0 && read_checks[0].start <= t) void'(read_checks.pop_front());
      core_epoch = t;
    endfunction

    function void apply_enable(longint t);
      while (enable_events.size() > 0 && enable_events[0].start <= t) begin
        if (!enable_possible) begin
          enable_possible = 1;
          due_max[0] += 8;
          due_max[1] += 8;
        end
        if (enable_events[0].sure < 0) begin
          void'(enable_events.pop_front());
          continue;
        end
        if (enable_events[0].sure > t) break;
        if (!enable_sure) begin
          enable_sure       = 1;
          enable_sure_since = enable_events[0].sure;
          due_min[0] += 8;
          due_min[1] += 8;
        end
        void'(enable_events.pop_front());
      end
    endfunction

    function void egress_credit_step(pin_record_t r);
      bit [1:0] back;
      if (r.credit_ready && !enable_possible) fail("crd_ready is high before the enable bit was written");
      if (!r.credit_ready && enable_sure && r.cycle >= enable_sure_since + 2) fail("crd_ready is low while the enable bit is set");
      back = r.give_back;
      for (int c = 0; c < 2 + loop_bias; c++) begin
        if (!r.credit_ready) begin
          egress_credit[c] = 0;
          credit_since[c]  = NEVER;
        end else if (back[c]) begin
          if (egress_credit[c] == 63) begin
            count(CREDIT_OVERFLOW, flits[c].size() == 0 ? 1 : 0, 1);
          end else begin
            if (egress_credit[c] == 0) credit_since[c] = r.cycle;
            egress_credit[c]++;
          end
        end
      end
    endfunction

    function void egress_step(pin_record_t r);
      bit [1:0] index;
      bit       c;
      if (!r.leave) begin
        if (egress_count != 0) fail("out_valid fell inside a flit");
        egress_count = 0;
        return;
      end
      index = r.out_sideband[9:8];
      c     = r.out_sideband[10];
      if (egress_count == 0) begin
        if (index != 2'd0) begin
          fail($sformatf("egress sector with index %0d where a flit must start", index));
          return;
        end
        egress_class = c;
        egress_first = r.cycle;
        depart(c, r.cycle);
      end else if (int'(index) != egress_count || c != egress_class || r.cycle != egress_last + 1) begin
        fail($sformatf("egress sector index %0d class %0d breaks the flit in progress", index, c));
        egress_count = 0;
        return;
      end
      egress_data[index] = r.out;
      egress_side[index] = r.out_sideband;
      egress_last        = r.cycle;
      egress_count++;
      if (egress_count == 4) begin
        compare_flit();
        egress_count = 0;
      end
    endfunction

    function void grant_step(pin_record_t r);
      for (int c = 0; c < 2 + loop_bias; c++) begin
        if (r.grant[c]) begin
          granted[c]++;
          if (granted[c] > due_max[c]) begin
            fail($sformatf("ingress credit of class %0d granted with none due (%0d granted, %0d due)", c, granted[c], due_max[c]));
          end
        end
      end
    endfunction

    function void read_check_step(longint t);
      read_check_t check;
      int          low;
      int          high;
      int          slot;
      int          value;
      while (read_checks.size() > 0 && read_checks[0].finish <= t) begin
        check = read_checks.pop_front();
        if (check.counter) begin
          if (check.start - COUNTER_SLACK <= core_epoch) begin
            low = 0;
          end else begin
            slot = int'((check.start - COUNTER_SLACK) % HISTORY);
            low  = history_min[slot][check.index];
          end
          high = count_max[check.index];
          value = check.value;
          if (value < (low & 16'hFFFF) || value > (high & 16'hFFFF)) begin
            fail($sformatf("counter %0d read %0d, expected %0d to %0d", check.index, value, low, high));
          end
        end else begin
          if (check.value == 1 && !enable_possible) fail("enable bit read as 1 before it was written");
          if (check.value == 0 && enable_sure && enable_sure_since < check.start) fail("enable bit read as 0 after it was set");
        end
      end
    endfunction

    function void process_record(pin_record_t r);
      longint t;
      t = r.cycle;
      if (r.core_reset) begin
        if (!core_held) core_flush(t);
        core_held    = 1;
        core_started = 1;
        return;
      end
      if (!core_started) return;
      core_held = 0;
      apply_enable(t);
      egress_credit_step(r);
      egress_step(r);
      grant_step(r);
      if (r.take) ingress_sector(r.data, r.side, t);
      for (int n = 0; n < COUNTERS; n++) history_min[int'(t % HISTORY)][n] = count_min[n];
      read_check_step(t);
    endfunction

    //==========================================================
    // Configuration slave, judged in pin time
    //==========================================================
    function int new_table_write(bit remap, int index, bit [63:0] value);
      table_write w;
      w = new(writes.size(), remap, index, value, cycle);
      writes.push_back(w);
      if (remap) remap_writes[index].push_back(w.id);
      else route_writes[index].push_back(w.id);
      return w.id;
    endfunction

    function void start_write(bit [15:0] address, bit [31:0] data, bit [3:0] strobe);
      bit [15:0] word;
      int        handle;
      word          = {address[15:2], 2'b00};
      write_open    = 1;
      write_address = word;
      write_cycle   = cycle;
      write_bvalid  = NEVER;
      write_expect  = RESP_SLVERR;
      write_either  = 0;
      write_cut     = 0;
      write_lane    = 0;
      write_enable  = 0;
      write_table   = 0;
      if (strobe != 4'hF) return;
      if (word == ADDR_CONTROL) begin
        write_expect = RESP_OKAY;
        if (data[0]) begin
          enable_events.push_back(enable_event_t'{start: cycle, sure: NEVER});
          write_enable = 1;
        end
      end else if (word >= ADDR_ROUTE && word < ADDR_ROUTE + 16'h0400) begin
        write_expect = RESP_OKAY;
        write_lane   = 1;
        write_table  = new_table_write(0, int'((word - ADDR_ROUTE) >> 2), {32'd0, data});
      end else if (word >= ADDR_REMAP && word < ADDR_REMAP + 16'h1000) begin
        handle = int'((word - ADDR_REMAP) >> 3);
        if (!word[2]) begin
          write_expect  = RESP_OKAY;
          staged_valid  = 1;
          staged_index  = handle;
          staged_low    = data;
          staged_unsure = cycle < core_fall + 12 && core_fall != NEVER;
        end else begin
          write_either = staged_unsure;
          if (staged_valid && staged_index == handle) begin
            write_expect = RESP_OKAY;
            write_lane   = 1;
            write_table  = new_table_write(1, handle, {data, staged_low});
            staged_valid = 0;
          end
        end
      end
      if (write_lane) lane_max++;
    endfunction

    function void finish_write(bit [1:0] response);
      table_write w;
      if (response != write_expect && !(write_cut && response == RESP_SLVERR) && !write_either) begin
        fail($sformatf("write to %h answered %b, expected %b", write_address, response, write_expect));
      end
      if (write_table != 0) begin
        w      = writes[write_table];
        w.open = 0;
        if (response == RESP_OKAY) w.new_edge = write_bvalid - 2;
      end
      if (write_enable && response == RESP_OKAY && enable_events.size() > 0 &&
          enable_events[enable_events.size() - 1].start == write_cycle) begin
        enable_events[enable_events.size() - 1].sure = write_bvalid;
      end
      if (write_lane && response == RESP_OKAY && !write_cut) lane_min++;
      write_open = 0;
    endfunction

    function void start_read(bit [15:0] address);
      bit [15:0] word;
      word         = {address[15:2], 2'b00};
      read_open    = 1;
      read_address = word;
      read_cycle   = cycle;
      read_cut     = 0;
      read_lane    = (word >= ADDR_ROUTE && word < ADDR_ROUTE + 16'h0400) || (word >= ADDR_REMAP && word < ADDR_REMAP + 16'h1000);
      if (read_lane) lane_max++;
    endfunction

    // A read samples lane 0 somewhere between its handshake and its response.
    function void check_table_read(bit remap, int index, bit high, bit [31:0] data);
      int            ids[$];
      table_write    w;
      table_option_t options[$];
      int            matched[$];
      bit [31:0]     wanted;
      longint        early;
      early = read_cycle - READ_SLACK;
      ids   = remap ? remap_writes[index] : route_writes[index];
      for (int n = 0; n < ids.size(); n++) begin
        w = writes[ids[n]];
        if (w.start >= cycle) break;
        if (w.new_edge != NEVER && w.new_edge <= read_cycle) begin
          options.delete();
          options.push_back(option_of(w.value, 0, 1'b1));
        end else begin
          for (int m = 0; m < options.size(); m++) begin
            options[m].write_id = w.id;
            options[m].applied  = 1'b0;
          end
          options.push_back(option_of(w.value, w.id, 1'b1));
        end
      end
      if (options.size() == 0) return;
      for (int m = 0; m < options.size(); m++) begin
        wanted = high ? options[m].value[63:32] : options[m].value[31:0];
        if (wanted != data) continue;
        if (options[m].write_id != 0) begin
          if (options[m].applied && !(cycle > writes[options[m].write_id].latest_old)) continue;
          if (!options[m].applied && !(early < writes[options[m].write_id].earliest_new)) continue;
        end
        matched.push_back(m);
      end
      if (matched.size() == 0) begin
        fail($sformatf("read of %h returned %h, which no write order explains", read_address, data));
        return;
      end
      if (matched.size() == 1 && options[matched[0]].write_id != 0) begin
        apply_tie(options[matched[0]].write_id, options[matched[0]].applied, options[matched[0]].applied ? cycle : early);
      end
    endfunction

    function void finish_read(bit [1:0] response, bit [31:0] data);
      bit [15:0] word;
      bit        mapped;
      word   = read_address;
      mapped = word == ADDR_CONTROL || word == ADDR_STATUS || (word >= ADDR_COUNTERS && word < ADDR_COUNTERS + 16'h18) || read_lane;
      read_open = 0;
      if (read_lane && response == RESP_OKAY && !read_cut) lane_min++;
      if (!mapped) begin
        if (response != RESP_SLVERR || data != 32'd0) fail($sformatf("read of unmapped %h answered %b with %h", word, response, data));
        return;
      end
      if (response != RESP_OKAY) begin
        if (!read_cut) fail($sformatf("read of %h answered %b", word, response));
        return;
      end
      if (read_cut) return;
      if (word == ADDR_CONTROL || word == ADDR_STATUS) begin
        if (data[31:1] != 0) fail($sformatf("read of %h has unused bits set: %h", word, data));
        if (core_fall == NEVER || core_fall + 24 < read_cycle) read_checks.push_back(read_check_t'{counter: 0, index: 0, start: read_cycle, finish: cycle, value: int'(data[0])});
      end else if (word >= ADDR_COUNTERS && word < ADDR_COUNTERS + 16'h18) begin
        if (data[31:16] != 0) fail($sformatf("counter read of %h has upper bits set: %h", word, data));
        if (core_fall == NEVER || core_fall + 24 < read_cycle) read_checks.push_back(read_check_t'{counter: 1, index: int'((word - ADDR_COUNTERS) >> 2), start: read_cycle, finish: cycle, value: int'(data[15:0])});
      end else if (word < ADDR_REMAP) begin
        check_table_read(0, int'((word - ADDR_ROUTE) >> 2), 0, data);
      end else begin
        check_table_read(1, int'((word - ADDR_REMAP) >> 3), word[2], data);
      end
    endfunction

    // With test_mode set the synchronizers are bypassed, so the logic
    // leaves reset on the first edge after the pin rises.
    function int release_margin(pins_t p);
      return p.test_mode ? 1 : 2;
    endfunction

    function void cut_by_cfg_reset();
      if (write_open) begin
        if (write_table != 0) writes[write_table].open = 0;
        if (write_enable && enable_events.size() > 0 && enable_events[enable_events.size() - 1].start == write_cycle) begin
          enable_events[enable_events.size() - 1].sure = -1;
        end
        write_open = 0;
      end
      read_open    = 0;
      staged_valid = 0;
    endfunction

    function void axi_step(pins_t p);
      bit core_strict;
      bit cfg_strict;
      bit busy;

      // reset windows
      cfg_strict  = cfg_fall != NEVER && ((!p.rst_cfg_n && cycle >= cfg_fall + 8) || (p.rst_cfg_n && cfg_rise != NEVER && cycle <= cfg_rise + 2));
      core_strict = core_fall != NEVER && ((!p.rst_core_n && cfg_edges_since_core_fall >= 5) || (p.rst_core_n && core_rise != NEVER && cycle < core_rise + release_margin(p)));
      if (cfg_strict && (p.cfg_awready || p.cfg_wready || p.cfg_arready || p.cfg_bvalid || p.cfg_rvalid)) fail("AXI4-Lite ready or valid high during clk_cfg reset");
      if (core_strict && (p.cfg_awready || p.cfg_wready || p.cfg_arready)) fail("AXI4-Lite ready high during clk_core reset");
      if (!p.rst_cfg_n) begin
        if (cfg_started) cut_by_cfg_reset();
        cfg_started = 1;
        prev_bvalid = 0;
        prev_rvalid = 0;
        prev_bresp  = p.cfg_bresp;
        prev_rresp  = p.cfg_rresp;
        prev_rdata  = p.cfg_rdata;
        return;
      end
      if (!cfg_started) return;

      // protocol
      if (p.cfg_awready != p.cfg_wready) fail("cfg_awready and cfg_wready differ");
      if (p.cfg_awready && !(p.cfg_awvalid && p.cfg_wvalid)) fail("cfg_awready high without both cfg_awvalid and cfg_wvalid");
      if (prev_bvalid && !prev_bready && (!p.cfg_bvalid || p.cfg_bresp != prev_bresp)) fail("write response changed before it was taken");
      if (prev_rvalid && !prev_rready && (!p.cfg_rvalid || p.cfg_rresp != prev_rresp || p.cfg_rdata != prev_rdata)) fail("read response changed before it was taken");
      if (!p.cfg_bvalid && p.cfg_bresp != prev_bresp) fail("cfg_bresp changed while cfg_bvalid is low");
      if (!p.cfg_rvalid && (p.cfg_rresp != prev_rresp || p.cfg_rdata != prev_rdata)) fail("cfg_rdata or cfg_rresp changed while cfg_rvalid is low");

      // handshakes
      busy = write_open || read_open;
      if (p.cfg_awvalid && p.cfg_awready) begin
        if (busy) fail("write taken before the previous response was accepted");
        start_write(p.cfg_awaddr, p.cfg_wdata, p.cfg_wstrb);
      end
      if (p.cfg_arvalid && p.cfg_arready) begin
        if (busy) fail("read taken before the previous response was accepted");
        if (p.cfg_awvalid && p.cfg_wvalid && !p.cfg_awready) fail("read taken ahead of a waiting write");
        if (p.cfg_awvalid && p.cfg_awready) fail("write and read taken on one edge");
        start_read(p.cfg_araddr);
      end
      if (p.cfg_bvalid) begin
        if (!write_open) fail("cfg_bvalid without a write");
        else begin
          if (write_bvalid == NEVER) write_bvalid = cycle;
          if (p.cfg_bready) finish_write(p.cfg_bresp);
        end
      end
      if (p.cfg_rvalid) begin
        if (!read_open) fail("cfg_rvalid without a read");
        else if (p.cfg_rready) finish_read(p.cfg_rresp, p.cfg_rdata);
      end
      prev_bvalid = p.cfg_bvalid;
      prev_bready = p.cfg_bready;
      prev_bresp  = p.cfg_bresp;
      prev_rvalid = p.cfg_rvalid;
      prev_rready = p.cfg_rready;
      prev_rresp  = p.cfg_rresp;
      prev_rdata  = p.cfg_rdata;
    endfunction

    //==========================================================
    // Pin sampling
    //==========================================================
    function int header_ends(bit [31:0] side);
      int count = 0;
      for (int k = 0; k < 4; k++) if (side[2*k]) count++;
      return count;
    endfunction

    // Both domains share one cycle count of clk_core edges.
    function void clock(pins_t p);
      pin_record_t record;
      bit          core_strict;
      bit          cfg_edge;
      cycle    = cycle + 1;
      cfg_edge = p.clk_cfg;

      // reset edges
      if (!p.rst_core_n && !core_low_before) begin
        core_fall = cycle;
        core_rise = NEVER;
        if (first_core_fall == NEVER) first_core_fall = cycle;
        cfg_edges_since_core_fall = 0;
        if (write_open) write_cut = 1;
        if (read_open) read_cut = 1;
        staged_valid = 0;
        ready_low    = 0;
        lane_min     = 0;
        lane_max     = 0;
      end
      if (p.rst_core_n && core_low_before) core_rise = cycle;
      core_low_before = !p.rst_core_n;
      if (cfg_edge) begin
        cfg_edges_since_core_fall++;
        if (!p.rst_cfg_n && !cfg_low_before) begin
          cfg_fall = cycle;
          cfg_rise = NEVER;
        end
        if (p.rst_cfg_n && cfg_low_before) cfg_rise = cycle;
        cfg_low_before = !p.rst_cfg_n;
      end

      // clk_core outputs in reset
      core_strict = core_fall != NEVER && ((!p.rst_core_n && cycle >= core_fall + 4) || (p.rst_core_n && core_rise != NEVER && cycle < core_rise + release_margin(p)));
      if (core_strict && (p.in_ready || p.in_credit_req || p.in_credit_rsp || p.out_valid || p.crd_ready)) begin
        fail("in_ready, in_credit_*, out_valid or crd_ready high during clk_core reset");
      end
      // A sector taken with more header ends (slot types 1 and 3) than the
      // design has lanes takes two lane passes, and in_ready may be low in
      // the next cycle. A table access that finds an idle lane cycle shares
      // that low cycle, so a second pass raises only the upper bound.
      if (core_fall != NEVER && p.rst_core_n && core_rise != NEVER && cycle > core_rise + 4 &&
          p.in_valid && p.in_ready && header_ends(p.in_side) > lanes) begin
        lane_max++;
      end
      if (core_fall != NEVER && p.rst_core_n && core_rise != NEVER && cycle > core_rise + 5) begin
        if (!p.in_ready) ready_low++;
        if (ready_low > lane_max) fail($sformatf("in_ready low for %0d cycles with %0d table accesses and second passes", ready_low, lane_max));
      end

      // egress data holds while out_valid is low
      if (prev_out_known && !p.out_valid && (p.out_data != prev_out_data || p.out_side != prev_out_side)) begin
        fail("out_data or out_side changed while out_valid is low");
      end
      prev_out_known = first_core_fall != NEVER && cycle >= first_core_fall + 4;
      prev_out_data  = p.out_data;
      prev_out_side  = p.out_side;

      // record for the lagged judgement
      record.cycle        = cycle;
      record.core_reset   = !p.rst_core_n;
      record.take         = p.in_valid && p.in_ready;
      record.data         = p.in_data;
      record.side         = p.in_side;
      record.leave        = p.out_valid;
      record.out          = p.out_data;
      record.out_sideband = p.out_side;
      record.grant        = {p.in_credit_rsp, p.in_credit_req};
      record.give_back    = {p.crd_return_rsp, p.crd_return_req};
      record.credit_ready = p.crd_ready;
      records.push_back(record);
      while (records.size() > 0 && records[0].cycle <= cycle - LAG) process_record(records.pop_front());

      if (cfg_edge) axi_step(p);
    endfunction

    //==========================================================
    // Checks called by the testbench
    //==========================================================
    function void check_quiet(string where);
      for (int c = 0; c < 2 + loop_bias; c++) begin
        if (granted[c] < due_min[c]) begin
          fail($sformatf("%s: %0d ingress credits of class %0d granted, at least %0d due", where, granted[c], c, due_min[c]));
        end
        if (flits[c].size() > 0 && flits[c][0].complete && !flits[c][0].open_join && egress_credit[c] > 0) begin
          fail($sformatf("%s: flit %0d of class %0d waits with %0d egress credits", where, flits[c][0].number, c, egress_credit[c]));
        end
      end
      if (core_rise != NEVER && ready_low < lane_min) begin
        fail($sformatf("%s: in_ready low for %0d cycles with %0d table accesses done", where, ready_low, lane_min));
      end
    endfunction

    function int stored(bit c);
      return flits[c].size();
    endfunction

    function int counter_low(int which);
      return count_min[which];
    endfunction

    function void report();
      $display("model: %0d sectors taken, %0d request and %0d response flits checked, %0d headers (%0d with a free write order)",
               sectors_taken, flits_checked[0], flits_checked[1], headers_seen, headers_free);
    endfunction

  endclass

endpackage

module hte_ref_model
  import hte_tb_pkg::*;
  import hte_ref_pkg::*;
(
  input wire         clk_core,
  input wire         clk_cfg,
  input wire         rst_core_n,
  input wire         rst_cfg_n,
  input wire         test_mode,
  input wire [511:0] in_data,
  input wire [31:0]  in_side,
  input wire         in_valid,
  input wire         in_ready,
  input wire         in_credit_req,
  input wire         in_credit_rsp,
  input wire [511:0] out_data,
  input wire [31:0]  out_side,
  input wire         out_valid,
  input wire         crd_return_req,
  input wire         crd_return_rsp,
  input wire         crd_ready,
  input wire         cfg_awvalid,
  input wire         cfg_awready,
  input wire [15:0]  cfg_awaddr,
  input wire         cfg_wvalid,
  input wire         cfg_wready,
  input wire [31:0]  cfg_wdata,
  input wire [3:0]   cfg_wstrb,
  input wire         cfg_bvalid,
  input wire         cfg_bready,
  input wire [1:0]   cfg_bresp,
  input wire         cfg_arvalid,
  input wire         cfg_arready,
  input wire [15:0]  cfg_araddr,
  input wire         cfg_rvalid,
  input wire         cfg_rready,
  input wire [31:0]  cfg_rdata,
  input wire [1:0]   cfg_rresp
);

  reference_model reference = new();
  int             errors    = 0;
  int             egress_credit[2];

  initial begin
    egress_credit[0] = 0;
    egress_credit[1] = 0;
  end

  // The testbench raises clk_cfg before clk_core in the same time step, so
  // clk_cfg reads 1 here exactly at the clk_core edges that are also clk_cfg
  // edges.
  always @(posedge clk_core) begin
    pins_t pins;
    pins.clk_cfg        = clk_cfg;
    pins.test_mode      = test_mode;
    pins.rst_core_n     = rst_core_n;
    pins.rst_cfg_n      = rst_cfg_n;
    pins.in_data        = in_data;
    pins.in_side        = in_side;
    pins.in_valid       = in_valid;
    pins.in_ready       = in_ready;
    pins.in_credit_req  = in_credit_req;
    pins.in_credit_rsp  = in_credit_rsp;
    pins.out_data       = out_data;
    pins.out_side       = out_side;
    pins.out_valid      = out_valid;
    pins.crd_return_req = crd_return_req;
    pins.crd_return_rsp = crd_return_rsp;
    pins.crd_ready      = crd_ready;
    pins.cfg_awvalid    = cfg_awvalid;
    pins.cfg_awready    = cfg_awready;
    pins.cfg_awaddr     = cfg_awaddr;
    pins.cfg_wvalid     = cfg_wvalid;
    pins.cfg_wready     = cfg_wready;
    pins.cfg_wdata      = cfg_wdata;
    pins.cfg_wstrb      = cfg_wstrb;
    pins.cfg_bvalid     = cfg_bvalid;
    pins.cfg_bready     = cfg_bready;
    pins.cfg_bresp      = cfg_bresp;
    pins.cfg_arvalid    = cfg_arvalid;
    pins.cfg_arready    = cfg_arready;
    pins.cfg_araddr     = cfg_araddr;
    pins.cfg_rvalid     = cfg_rvalid;
    pins.cfg_rready     = cfg_rready;
    pins.cfg_rdata      = cfg_rdata;
    pins.cfg_rresp      = cfg_rresp;
    reference.clock(pins);
    errors           = reference.errors;
    egress_credit[0] = reference.egress_credit[0];
    egress_credit[1] = reference.egress_credit[1];
  end

  function automatic int stored(bit c);
    return reference.stored(c);
  endfunction

  function automatic void check_quiet(string where);
    reference.check_quiet(where);
    errors = reference.errors;
  endfunction

  function automatic void report();
    reference.report();
  endfunction

endmodule
