//==========================================================
// hte_slot_xbar.v : header write-back and buffer write register
//==========================================================
module hte_slot_xbar #(
  parameter LANES = 4
) (
  input  wire                clk,
  input  wire                reset,
  input  wire                scan_en,

  // extract register
  input  wire                extract_write,
  input  wire                extract_class,
  input  wire [1:0]          extract_index,
  input  wire [7:0]          extract_types,
  input  wire [511:0]        extract_data,
  input  wire [3:0]          extract_lookup,
  input  wire [3:1]          extract_join_within,
  input  wire                extract_join_pending,
  input  wire                extract_join_cross,
  input  wire                extract_force_first,
  input  wire [3:0]          extract_malformed_clear,
  input  wire [2:0]          extract_malformed_flag,
  input  wire                extract_prev_orphan,
  input  wire                extract_open_join,
  input  wire                extract_resolve_join,
  input  wire [1:0]          extract_resolve_force,
  input  wire                extract_reserve,
  input  wire                extract_abort,
  input  wire                extract_abort_class,
  input  wire                extract_drop_credit,
  input  wire                extract_crc_bad,
  input  wire                extract_early_pass,
  input  wire [7:0]          extract_slot_lane,
  input  wire [3:0]          extract_slot_early,

  // lane check registers
  input  wire [LANES-1:0]    lane_result_valid,
  input  wire [LANES-1:0]    lane_result_pass,
  input  wire [8*LANES-1:0]  lane_result_destination,
  input  wire [6*LANES-1:0]  lane_result_port,
  input  wire [52*LANES-1:0] lane_result_page_base,

  // CRC regeneration
  output wire                regen_restart,
  output wire [31:0]         regen_state,
  output wire [511:0]        regen_data,
  input  wire [31:0]         regen_next_state,

  // class buffer write
  output wire                write_valid,
  output wire                write_class,
  output wire [1:0]          write_sector,
  output wire [511:0]        write_data,
  output wire [7:0]          write_slot_types,
  output wire [3:0]          write_invalid,
  output wire                write_prev_invalid,
  output wire                write_first_invalid,
  output wire [31:0]         write_crc,
  output wire                write_crc_error,
  output wire                write_join_open,

  // flit events
  output wire                reserve_valid,
  output wire                reserve_class,
  output wire                abort_valid,
  output wire                abort_class,
  output wire                resolve_valid,
  output wire                resolve_class,
  output wire                resolve_invalid,
  output wire                drop_credit_valid,
  output wire                drop_credit_class,

  // count
  output wire [2:0]          event_check_fail
);

  genvar k;

  localparam META = 52;

  //========================================================
  // table read and check stages
  //========================================================

  wire [META-1:0] meta_extract = {
    extract_write, extract_class, extract_index, extract_types,
    extract_lookup, extract_join_within, extract_join_pending, extract_join_cross,
    extract_force_first, extract_malformed_clear, extract_malformed_flag, extract_prev_orphan,
    extract_open_join, extract_resolve_join, extract_resolve_force, extract_reserve,
    extract_abort, extract_abort_class, extract_drop_credit, extract_crc_bad,
    extract_early_pass, extract_slot_lane, extract_slot_early
  };

  reg [META-1:0] meta_read;
  reg [META-1:0] meta_check;
  reg [511:0]    data_read;
  reg [511:0]    data_check;

  always @(posedge clk) begin
    if (reset) begin
      meta_read  <= {META{1'b0}};
      meta_check <= {META{1'b0}};
    end else begin
      meta_read  <= meta_extract;
      meta_check <= meta_read;
    end
  end

  wire read_clk;
  wire check_clk;

  hte_clock_gate u_gate_read (
    .clk       (clk),
    .enable    (extract_write),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  hte_clock_gate u_gate_check (
    .clk       (clk),
    .enable    (meta_read[META-1]),
    .scan_en   (scan_en),
    .gated_clk (check_clk)
  );

  always @(posedge read_clk) begin
    data_read <= extract_data;
  end

  always @(posedge check_clk) begin
    data_check <= data_read;
  end

  wire       check_write;
  wire       check_class;
  wire [1:0] check_index;
  wire [7:0] check_types;
  wire [3:0] check_lookup;
  wire [3:1] check_join_within;
  wire       check_join_pending;
  wire       check_join_cross;
  wire       check_force_first;
  wire [3:0] check_malformed_clear;
  wire [2:0] check_malformed_flag;
  wire       check_prev_orphan;
  wire       check_open_join;
  wire       check_resolve_join;
  wire [1:0] check_resolve_force;
  wire       check_reserve;
  wire       check_abort;
  wire       check_abort_class;
  wire       check_drop_credit;
  wire       check_crc_bad;
  wire       check_early_pass;
  wire [7:0] check_slot_lane;
  wire [3:0] check_slot_early;

  assign {
    check_write, check_class, check_index, check_types,
    check_lookup, check_join_within, check_join_pending, check_join_cross,
    check_force_first, check_malformed_clear, check_malformed_flag, check_prev_orphan,
    check_open_join, check_resolve_join, check_resolve_force, check_reserve,
    check_abort, check_abort_class, check_drop_credit, check_crc_bad,
    check_early_pass, check_slot_lane, check_slot_early
  } = meta_check;

  //========================================================
  // lane result per slot
  //========================================================

  wire [3:0]   slot_valid;
  wire [3:0]   slot_pass;
  wire [31:0]  slot_destination;
  wire [23:0]  slot_port;
  wire [207:0] slot_page_base;

  generate
    if (LANES >= 4) begin : g_direct
      assign slot_valid       = check_lookup & lane_result_valid[3:0];
      assign slot_pass        = lane_result_pass[3:0];
      assign slot_destination = lane_result_destination[31:0];
      assign slot_port        = lane_result_port[23:0];
      assign slot_page_base   = lane_result_page_base[207:0];
    end else begin : g_shared
      // lanes padded to four so every slot select is in range
      wire [3:0]   lane_valid       = {{(4-LANES){1'b0}}, lane_result_valid};
      wire [3:0]   lane_pass        = {{(4-LANES){1'b0}}, lane_result_pass};
      wire [31:0]  lane_destination = {{(8*(4-LANES)){1'b0}}, lane_result_destination};
      wire [23:0]  lane_port        = {{(6*(4-LANES)){1'b0}}, lane_result_port};
      wire [207:0] lane_page_base   = {{(52*(4-LANES)){1'b0}}, lane_result_page_base};

      // Results of the first pass wait here for the pass that carries the
      // sector.
      reg  [3:0]   held_valid;
      reg  [3:0]   held_pass;
      reg  [31:0]  held_destination;
      reg  [23:0]  held_port;
      reg  [207:0] held_page_base;

      for (k = 0; k < 4; k = k + 1) begin : g_slot
        wire [1:0] lane = check_slot_lane[2*k +: 2];

        always @(posedge clk) begin
          if (check_early_pass) begin
            held_valid[k]               <= lane_valid[lane];
            held_pass[k]                <= lane_pass[lane];
            held_destination[8*k +: 8]  <= lane_destination[8*lane +: 8];
            held_port[6*k +: 6]         <= lane_port[6*lane +: 6];
            held_page_base[52*k +: 52]  <= lane_page_base[52*lane +: 52];
          end
        end

        assign slot_valid[k]              = check_lookup[k] & (check_slot_early[k] ? held_valid[k] : lane_valid[lane]);
        assign slot_pass[k]               = check_slot_early[k] ? held_pass[k] : lane_pass[lane];
        assign slot_destination[8*k +: 8] = check_slot_early[k] ? held_destination[8*k +: 8] : lane_destination[8*lane +: 8];
        assign slot_port[6*k +: 6]        = check_slot_early[k] ? held_port[6*k +: 6] : lane_port[6*lane +: 6];
        assign slot_page_base[52*k +: 52] = check_slot_early[k] ? held_page_base[52*k +: 52] : lane_page_base[52*lane +: 52];
      end
    end
  endgenerate

  //========================================================
  // slot crossbar
  //========================================================

  wire [3:0]   header_bad;
  wire [3:0]   header_good;
  wire [3:0]   valid_clear;
  wire [3:0]   slot_flag;
  wire [511:0] rewritten;

  generate
    for (k = 0; k < 4; k = k + 1) begin : g_rewrite
      wire [127:0] slot  = data_check[128*k +: 128];
      wire         force_invalid;

      if (k == 0) begin : g_forced
        assign force_invalid = check_force_first;
      end else begin : g_plain
        assign force_invalid = 1'b0;
      end

      assign header_bad[k]  = slot_valid[k] & (~slot_pass[k] | force_invalid);
      assign header_good[k] = slot_valid[k] & slot_pass[k] & ~force_invalid;
      assign valid_clear[k] = header_bad[k] | check_malformed_clear[k];

      // A passing header gets the new destination, port and page base. A
      // failing one keeps every field except its valid bit.
      assign rewritten[128*k +: 128] = {
        header_good[k] ? slot_page_base[52*k +: 52] : slot[127:76],
        slot[75:22],
        header_good[k] ? slot_port[6*k +: 6] : slot[21:16],
        header_good[k] ? slot_destination[8*k +: 8] : slot[15:8],
        slot[7:1],
        slot[0] & ~valid_clear[k]
      };

      // the first half in slot k - 1 shares the verdict of its second half
      if (k == 3) begin : g_last
        assign slot_flag[k] = valid_clear[k];
      end else begin : g_inner
        assign slot_flag[k] = valid_clear[k] | check_malformed_flag[k] | (check_join_within[k+1] & header_bad[k+1]);
      end
    end
  endgenerate

  // first half in slot 3 of the previous sector of this flit
  wire prev_invalid = (check_join_pending & ~check_join_cross & header_bad[0]) | check_prev_orphan;

  //========================================================
  // joins across flits
  //========================================================

  // The verdict of a header joined from the previous flit is kept per class
  // until sector 3 of its own flit brings that flit's CRC verdict.
  reg [1:0] record_valid;
  reg [1:0] record_bad;

  always @(posedge clk) begin
    if (reset) begin
      record_valid <= 2'b00;
      record_bad   <= 2'b00;
    end else if (check_write & check_join_cross) begin
      record_valid[check_class] <= slot_valid[0];
      record_bad[check_class]   <= header_bad[0];
    end
  end

  wire joined_valid   = record_valid[check_class];
  wire join_invalid   = joined_valid & (record_bad[check_class] | check_crc_bad);
  wire first_invalid  = check_resolve_join & joined_valid & check_crc_bad;

  wire [1:0] resolve_request = check_resolve_force | ({2{check_resolve_join}} & {check_class, ~check_class});
  wire [1:0] resolve_bad     = check_resolve_force | {2{join_invalid}};

  //========================================================
  // crossbar register
  //========================================================

  reg         cross_write;
  reg         cross_class;
  reg  [1:0]  cross_index;
  reg  [7:0]  cross_types;
  reg  [3:0]  cross_invalid;
  reg         cross_prev_invalid;
  reg         cross_first_invalid;
  reg         cross_crc_bad;
  reg         cross_first;
  reg         cross_seal;
  reg         cross_open_join;
  reg         cross_reserve;
  reg         cross_abort;
  reg         cross_abort_class;
  reg         cross_drop_credit;
  reg  [1:0]  cross_resolve;
  reg  [1:0]  cross_resolve_bad;
  reg [511:0] cross_data;

  always @(posedge clk) begin
    if (reset) begin
      cross_write         <= 1'b0;
      cross_prev_invalid  <= 1'b0;
      cross_first_invalid <= 1'b0;
      cross_crc_bad       <= 1'b0;
      cross_open_join     <= 1'b0;
      cross_reserve       <= 1'b0;
      cross_abort         <= 1'b0;
      cross_drop_credit   <= 1'b0;
      cross_resolve       <= 2'b00;
    end else begin
      cross_write         <= check_write;
      cross_prev_invalid  <= check_write & prev_invalid;
      cross_first_invalid <= check_write & first_invalid;
      cross_crc_bad       <= check_crc_bad;
      cross_open_join     <= check_open_join;
      cross_reserve       <= check_reserve;
      cross_abort         <= check_abort;
      cross_drop_credit   <= check_drop_credit;
      cross_resolve       <= resolve_request;
    end
  end

  always @(posedge clk) begin
    cross_class       <= check_class;
    cross_index       <= check_index;
    cross_first       <= (check_index == 2'd0);
    cross_seal        <= (check_index == 2'd3) & ~check_crc_bad;
    cross_types       <= check_types;
    cross_invalid     <= slot_flag;
    cross_abort_class <= check_abort_class;
    cross_resolve_bad <= resolve_bad;
  end

  wire cross_clk;

  hte_clock_gate u_gate_cross (
    .clk       (clk),
    .enable    (check_write),
    .scan_en   (scan_en),
    .gated_clk (cross_clk)
  );

  always @(posedge cross_clk) begin
    cross_data <= rewritten;
  end

  //========================================================
  // CRC regeneration and buffer write register
  //========================================================

  reg [31:0] crc;

  assign regen_restart = cross_first;
  assign regen_state   = crc;
  assign regen_data    = cross_data;

  // Sector 3 leaves the final value. A flit that failed its ingress check
  // skips the final inversion, which inverts its CRC.
  always @(posedge clk) begin
    if (cross_write) begin
      crc <= regen_next_state ^ {32{cross_seal}};
    end
  end

  // Two classes can resolve in one cycle, so a second resolve waits a cycle.
  reg  [1:0] owed;
  reg  [1:0] owed_bad;

  wire [1:0] resolve_want  = cross_resolve | owed;
  wire [1:0] resolve_worst = (cross_resolve & cross_resolve_bad) | (owed & owed_bad);
  wire [1:0] resolve_grant = {resolve_want[1] & ~resolve_want[0], resolve_want[0]};

  reg         buffer_write;
  reg         buffer_class;
  reg  [1:0]  buffer_index;
  reg  [7:0]  buffer_types;
  reg  [3:0]  buffer_invalid;
  reg         buffer_prev_invalid;
  reg         buffer_first_invalid;
  reg         buffer_crc_bad;
  reg         buffer_open_join;
  reg         buffer_reserve;
  reg         buffer_abort;
  reg         buffer_abort_class;
  reg         buffer_drop_credit;
  reg         buffer_resolve;
  reg         buffer_resolve_class;
  reg         buffer_resolve_bad;
  reg [511:0] buffer_data;

  always @(posedge clk) begin
    if (reset) begin
      owed                 <= 2'b00;
      buffer_write         <= 1'b0;
      buffer_prev_invalid  <= 1'b0;
      buffer_first_invalid <= 1'b0;
      buffer_crc_bad       <= 1'b0;
      buffer_open_join     <= 1'b0;
      buffer_reserve       <= 1'b0;
      buffer_abort         <= 1'b0;
      buffer_drop_credit   <= 1'b0;
      buffer_resolve       <= 1'b0;
    end else begin
      owed                 <= resolve_want & ~resolve_grant;
      buffer_write         <= cross_write;
      buffer_prev_invalid  <= cross_prev_invalid;
      buffer_first_invalid <= cross_first_invalid;
      buffer_crc_bad       <= cross_crc_bad;
      buffer_open_join     <= cross_open_join;
      buffer_reserve       <= cross_reserve;
      buffer_abort         <= cross_abort;
      buffer_drop_credit   <= cross_drop_credit;
      buffer_resolve       <= |resolve_want;
    end
  end

  always @(posedge clk) begin
    owed_bad             <= resolve_worst;
    buffer_class         <= cross_class;
    buffer_index         <= cross_index;
    buffer_types         <= cross_types;
    buffer_invalid       <= cross_invalid;
    buffer_abort_class   <= cross_abort_class;
    buffer_resolve_class <= resolve_grant[1];
    buffer_resolve_bad   <= resolve_grant[1] ? resolve_worst[1] : resolve_worst[0];
  end

  wire buffer_clk;

  hte_clock_gate u_gate_buffer (
    .clk       (clk),
    .enable    (cross_write),
    .scan_en   (scan_en),
    .gated_clk (buffer_clk)
  );

  always @(posedge buffer_clk) begin
    buffer_data <= cross_data;
  end

  assign write_valid         = buffer_write;
  assign write_class         = buffer_class;
  assign write_sector        = buffer_index;
  assign write_data          = buffer_data;
  assign write_slot_types    = buffer_types;
  assign write_invalid       = buffer_invalid;
  assign write_prev_invalid  = buffer_prev_invalid;
  assign write_first_invalid = buffer_first_invalid;
  assign write_crc           = crc;
  assign write_crc_error     = buffer_crc_bad;
  assign write_join_open     = buffer_open_join;

  assign reserve_valid     = buffer_reserve;
  assign reserve_class     = buffer_class;
  assign abort_valid       = buffer_abort;
  assign abort_class       = buffer_abort_class;
  assign resolve_valid     = buffer_resolve;
  assign resolve_class     = buffer_resolve_class;
  assign resolve_invalid   = buffer_resolve_bad;
  assign drop_credit_valid = buffer_drop_credit;
  assign drop_credit_class = buffer_class;

  //========================================================
  // check fails
  //========================================================

  wire [3:0] lane_fail;

  generate
    for (k = 0; k < 4; k = k + 1) begin : g_fail
      if (k < LANES) begin : g_lane
        assign lane_fail[k] = lane_result_valid[k] & ~lane_result_pass[k];
      end else begin : g_none
        assign lane_fail[k] = 1'b0;
      end
    end
  endgenerate

  assign event_check_fail = {2'd0, lane_fail[0]} + {2'd0, lane_fail[1]} + {2'd0, lane_fail[2]} + {2'd0, lane_fail[3]};

endmodule
