//==========================================================
// lumajang_hte.v : header translation engine top level
//==========================================================
module lumajang_hte #(
  parameter LANES = 4
) (
  // clocks and resets
  input  wire         clk_core,
  input  wire         clk_cfg,
  input  wire         rst_core_n,
  input  wire         rst_cfg_n,

  // sector ingress
  input  wire [511:0] in_data,
  input  wire [31:0]  in_side,
  input  wire         in_valid,
  output wire         in_ready,
  output wire         in_credit_req,
  output wire         in_credit_rsp,

  // sector egress
  output wire [511:0] out_data,
  output wire [31:0]  out_side,
  output wire         out_valid,
  input  wire         crd_return_req,
  input  wire         crd_return_rsp,
  output wire         crd_ready,

  // AXI4-Lite configuration slave
  input  wire         cfg_awvalid,
  output wire         cfg_awready,
  input  wire [15:0]  cfg_awaddr,
  input  wire [2:0]   cfg_awprot,
  input  wire         cfg_wvalid,
  output wire         cfg_wready,
  input  wire [31:0]  cfg_wdata,
  input  wire [3:0]   cfg_wstrb,
  output wire         cfg_bvalid,
  input  wire         cfg_bready,
  output wire [1:0]   cfg_bresp,
  input  wire         cfg_arvalid,
  output wire         cfg_arready,
  input  wire [15:0]  cfg_araddr,
  input  wire [2:0]   cfg_arprot,
  output wire         cfg_rvalid,
  input  wire         cfg_rready,
  output wire [31:0]  cfg_rdata,
  output wire [1:0]   cfg_rresp,

  // scan
  input  wire         scan_en,
  input  wire         test_mode,
  input  wire [15:0]  scan_in,
  output wire [15:0]  scan_out
);

  genvar i;

  //========================================================
  // resets
  //========================================================

  wire reset_core;
  wire reset_cfg;

  hte_reset_sync u_reset_core (
    .clk        (clk_core),
    .reset_in_n (rst_core_n),
    .test_mode  (test_mode),
    .reset      (reset_core)
  );

  hte_reset_sync u_reset_cfg (
    .clk        (clk_cfg),
    .reset_in_n (rst_cfg_n),
    .test_mode  (test_mode),
    .reset      (reset_cfg)
  );

  //========================================================
  // ingress register
  //========================================================

  wire         access_pending;
  wire         access_write;
  wire         access_table;
  wire [8:0]   access_index;
  wire [63:0]  access_data;
  wire         access_grant;

  wire         sector_valid;
  wire [511:0] sector_data;
  wire [31:0]  sector_side;
  wire         sector_two_pass;

  hte_ingress #(
    .LANES (LANES)
  ) u_ingress (
    .clk             (clk_core),
    .reset           (reset_core),
    .scan_en         (scan_en),
    .in_data         (in_data),
    .in_side         (in_side),
    .in_valid        (in_valid),
    .in_ready        (in_ready),
    .access_pending  (access_pending),
    .sector_valid    (sector_valid),
    .sector_data     (sector_data),
    .sector_side     (sector_side),
    .sector_two_pass (sector_two_pass)
  );

  //========================================================
  // parse and extract
  //========================================================

  wire               check_restart;
  wire [31:0]        check_state;
  wire [31:0]        check_next_state;

  wire               read_valid;
  wire               read_class;
  wire [1:0]         read_sector;

  wire [LANES-1:0]   lane_lookup;
  wire [LANES-1:0]   lane_header_valid;
  wire [LANES-1:0]   lane_write_bit;
  wire [8*LANES-1:0] lane_route_index;
  wire [9*LANES-1:0] lane_handle;
  wire [8*LANES-1:0] lane_generation;

  wire               extract_write;
  wire               extract_class;
  wire [1:0]         extract_index;
  wire [7:0]         extract_types;
  wire [511:0]       extract_data;
  wire [3:0]         extract_lookup;
  wire [3:1]         extract_join_within;
  wire               extract_join_pending;
  wire               extract_join_cross;
  wire               extract_force_first;
  wire [3:0]         extract_malformed_clear;
  wire [2:0]         extract_malformed_flag;
  wire               extract_prev_orphan;
  wire               extract_open_join;
  wire               extract_resolve_join;
  wire [1:0]         extract_resolve_force;
  wire               extract_reserve;
  wire               extract_abort;
  wire               extract_abort_class;
  wire               extract_drop_credit;
  wire               extract_crc_bad;
  wire               extract_early_pass;
  wire [7:0]         extract_slot_lane;
  wire [3:0]         extract_slot_early;

  wire [2:0]         event_framing_drop;
  wire [2:0]         event_full_drop;
  wire [2:0]         event_crc_error;
  wire [2:0]         event_malformed;
  wire [2:0]         event_check_fail;
  wire [1:0]         event_credit_overflow;

  hte_crc32 u_crc_check (
    .restart    (check_restart),
    .state      (check_state),
    .data       (sector_data),
    .next_state (check_next_state)
  );

  // a flit leaves its half when egress reads its sector 3
  wire pop_valid = read_valid & (read_sector == 2'd3);

  hte_parser #(
    .LANES (LANES)
  ) u_parser (
    .clk                     (clk_core),
    .reset                   (reset_core),
    .scan_en                 (scan_en),
    .sector_valid            (sector_valid),
    .sector_data             (sector_data),
    .sector_side             (sector_side),
    .sector_two_pass         (sector_two_pass),
    .check_restart           (check_restart),
    .check_state             (check_state),
    .check_next_state        (check_next_state),
    .pop_valid               (pop_valid),
    .pop_class               (read_class),
    .access_pending          (access_pending),
    .access_grant            (access_grant),
    .lane_lookup             (lane_lookup),
    .lane_header_valid       (lane_header_valid),
    .lane_write_bit          (lane_write_bit),
    .lane_route_index        (lane_route_index),
    .lane_handle             (lane_handle),
    .lane_generation         (lane_generation),
    .extract_write           (extract_write),
    .extract_class           (extract_class),
    .extract_index           (extract_index),
    .extract_types           (extract_types),
    .extract_data            (extract_data),
    .extract_lookup          (extract_lookup),
    .extract_join_within     (extract_join_within),
    .extract_join_pending    (extract_join_pending),
    .extract_join_cross      (extract_join_cross),
    .extract_force_first     (extract_force_first),
    .extract_malformed_clear (extract_malformed_clear),
    .extract_malformed_flag  (extract_malformed_flag),
    .extract_prev_orphan     (extract_prev_orphan),
    .extract_open_join       (extract_open_join),
    .extract_resolve_join    (extract_resolve_join),
    .extract_resolve_force   (extract_resolve_force),
    .extract_reserve         (extract_reserve),
    .extract_abort           (extract_abort),
    .extract_abort_class     (extract_abort_class),
    .extract_drop_credit     (extract_drop_credit),
    .extract_crc_bad         (extract_crc_bad),
    .extract_early_pass      (extract_early_pass),
    .extract_slot_lane       (extract_slot_lane),
    .extract_slot_early      (extract_slot_early),
    .event_framing_drop      (event_framing_drop),
    .event_full_drop         (event_full_drop),
    .event_crc_error         (event_crc_error),
    .event_malformed         (event_malformed)
  );

  //========================================================
  // lookup lanes
  //========================================================

  wire [LANES-1:0]    lane_result_valid;
  wire [LANES-1:0]    lane_result_pass;
  wire [8*LANES-1:0]  lane_result_destination;
  wire [6*LANES-1:0]  lane_result_port;
  wire [52*LANES-1:0] lane_result_page_base;
  wire [LANES-1:0]    lane_read_valid;
  wire [64*LANES-1:0] lane_read_data;

  generate
    for (i = 0; i < LANES; i = i + 1) begin : g_lane
      hte_lane u_lane (
        .clk                (clk_core),
        .reset              (reset_core),
        .scan_en            (scan_en),
        .lookup             (lane_lookup[i]),
        .header_valid       (lane_header_valid[i]),
        .write_bit          (lane_write_bit[i]),
        .route_index        (lane_route_index[8*i +: 8]),
        .handle             (lane_handle[9*i +: 9]),
        .generation         (lane_generation[8*i +: 8]),
        .access_grant       (access_grant),
        .access_write       (access_write),
        .access_table       (access_table),
        .access_index       (access_index),
        .access_data        (access_data),
        .access_read_valid  (lane_read_valid[i]),
        .access_read_data   (lane_read_data[64*i +: 64]),
        .result_valid       (lane_result_valid[i]),
        .result_pass        (lane_result_pass[i]),
        .result_destination (lane_result_destination[8*i +: 8]),
        .result_port        (lane_result_port[6*i +: 6]),
        .result_page_base   (lane_result_page_base[52*i +: 52])
      );
    end
  endgenerate

  //========================================================
  // slot crossbar and buffer write register
  //========================================================

  wire         regen_restart;
  wire [31:0]  regen_state;
  wire [511:0] regen_data;
  wire [31:0]  regen_next_state;

  wire         write_valid;
  wire         write_class;
  wire [1:0]   write_sector;
  wire [511:0] write_data;
  wire [7:0]   write_slot_types;
  wire [3:0]   write_invalid;
  wire         write_prev_invalid;
  wire         write_first_invalid;
  wire [31:0]  write_crc;
  wire         write_crc_error;
  wire         write_join_open;
  wire         reserve_valid;
  wire         reserve_class;
  wire         abort_valid;
  wire         abort_class;
  wire         resolve_valid;
  wire         resolve_class;
  wire         resolve_invalid;
  wire         drop_credit_valid;
  wire         drop_credit_class;

  hte_slot_xbar #(
    .LANES (LANES)
  ) u_slot_xbar (
    .clk                     (clk_core),
    .reset                   (reset_core),
    .scan_en                 (scan_en),
    .extract_write           (extract_write),
    .extract_class           (extract_class),
    .extract_index           (extract_index),
    .extract_types           (extract_types),
    .extract_data            (extract_data),
    .extract_lookup          (extract_lookup),
    .extract_join_within     (extract_join_within),
    .extract_join_pending    (extract_join_pending),
    .extract_join_cross      (extract_join_cross),
    .extract_force_first     (extract_force_first),
    .extract_malformed_clear (extract_malformed_clear),
    .extract_malformed_flag  (extract_malformed_flag),
    .extract_prev_orphan     (extract_prev_orphan),
    .extract_open_join       (extract_open_join),
    .extract_resolve_join    (extract_resolve_join),
    .extract_resolve_force   (extract_resolve_force),
    .extract_reserve         (extract_reserve),
    .extract_abort           (extract_abort),
    .extract_abort_class     (extract_abort_class),
    .extract_drop_credit     (extract_drop_credit),
    .extract_crc_bad         (extract_crc_bad),
    .extract_early_pass      (extract_early_pass),
    .extract_slot_lane       (extract_slot_lane),
    .extract_slot_early      (extract_slot_early),
    .lane_result_valid       (lane_result_valid),
    .lane_result_pass        (lane_result_pass),
    .lane_result_destination (lane_result_destination),
    .lane_result_port        (lane_result_port),
    .lane_result_page_base   (lane_result_page_base),
    .regen_restart           (regen_restart),
    .regen_state             (regen_state),
    .regen_data              (regen_data),
    .regen_next_state        (regen_next_state),
    .write_valid             (write_valid),
    .write_class             (write_class),
    .write_sector            (write_sector),
    .write_data              (write_data),
    .write_slot_types        (write_slot_types),
    .write_invalid           (write_invalid),
    .write_prev_invalid      (write_prev_invalid),
    .write_first_invalid     (write_first_invalid),
    .write_crc               (write_crc),
    .write_crc_error         (write_crc_error),
    .write_join_open         (write_join_open),
    .reserve_valid           (reserve_valid),
    .reserve_class           (reserve_class),
    .abort_valid             (abort_valid),
    .abort_class             (abort_class),
    .resolve_valid           (resolve_valid),
    .resolve_class           (resolve_class),
    .resolve_invalid         (resolve_invalid),
    .drop_credit_valid       (drop_credit_valid),
    .drop_credit_class       (drop_credit_class),
    .event_check_fail        (event_check_fail)
  );

  hte_crc32 u_crc_regen (
    .restart    (regen_restart),
    .state      (regen_state),
    .data       (regen_data),
    .next_state (regen_next_state)
  );

  //========================================================
  // class buffer and egress
  //========================================================

  wire         enable;
  wire [1:0]   head_ready;
  wire [511:0] read_data;
  wire [31:0]  read_side;

  // The front keeps its own count of stored and reserved flits, so the
  // class buffer's space flags are not needed.
  wire [1:0]   space;

  hte_class_buffer u_class_buffer (
    .clk                 (clk_core),
    .reset               (reset_core),
    .scan_en             (scan_en),
    .enable              (enable),
    .write_valid         (write_valid),
    .write_class         (write_class),
    .write_sector        (write_sector),
    .write_data          (write_data),
    .write_slot_types    (write_slot_types),
    .write_invalid       (write_invalid),
    .write_prev_invalid  (write_prev_invalid),
    .write_first_invalid (write_first_invalid),
    .write_crc           (write_crc),
    .write_crc_error     (write_crc_error),
    .write_join_open     (write_join_open),
    .reserve_valid       (reserve_valid),
    .reserve_class       (reserve_class),
    .abort_valid         (abort_valid),
    .abort_class         (abort_class),
    .resolve_valid       (resolve_valid),
    .resolve_class       (resolve_class),
    .resolve_invalid     (resolve_invalid),
    .drop_credit_valid   (drop_credit_valid),
    .drop_credit_class   (drop_credit_class),
    .space               (space),
    .head_ready          (head_ready),
    .read_valid          (read_valid),
    .read_class          (read_class),
    .read_sector         (read_sector),
    .read_data           (read_data),
    .read_side           (read_side),
    .in_credit_req       (in_credit_req),
    .in_credit_rsp       (in_credit_rsp)
  );

  hte_egress u_egress (
    .clk                   (clk_core),
    .reset                 (reset_core),
    .enable                (enable),
    .head_ready            (head_ready),
    .read_valid            (read_valid),
    .read_class            (read_class),
    .read_sector           (read_sector),
    .read_data             (read_data),
    .read_side             (read_side),
    .out_data              (out_data),
    .out_side              (out_side),
    .out_valid             (out_valid),
    .crd_return_req        (crd_return_req),
    .crd_return_rsp        (crd_return_rsp),
    .crd_ready             (crd_ready),
    .event_credit_overflow (event_credit_overflow)
  );

  //========================================================
  // configuration path
  //========================================================

  wire        request;
  wire        request_write;
  wire [1:0]  request_target;
  wire [8:0]  request_index;
  wire [63:0] request_data;
  wire        acknowledge;
  wire [63:0] acknowledge_data;
  wire        acknowledge_error;

  hte_cfg_slave u_cfg_slave (
    .clk               (clk_cfg),
    .reset             (reset_cfg),
    .core_reset        (reset_core),
    .cfg_awvalid       (cfg_awvalid),
    .cfg_awready       (cfg_awready),
    .cfg_awaddr        (cfg_awaddr),
    .cfg_awprot        (cfg_awprot),
    .cfg_wvalid        (cfg_wvalid),
    .cfg_wready        (cfg_wready),
    .cfg_wdata         (cfg_wdata),
    .cfg_wstrb         (cfg_wstrb),
    .cfg_bvalid        (cfg_bvalid),
    .cfg_bready        (cfg_bready),
    .cfg_bresp         (cfg_bresp),
    .cfg_arvalid       (cfg_arvalid),
    .cfg_arready       (cfg_arready),
    .cfg_araddr        (cfg_araddr),
    .cfg_arprot        (cfg_arprot),
    .cfg_rvalid        (cfg_rvalid),
    .cfg_rready        (cfg_rready),
    .cfg_rdata         (cfg_rdata),
    .cfg_rresp         (cfg_rresp),
    .request           (request),
    .request_write     (request_write),
    .request_target    (request_target),
    .request_index     (request_index),
    .request_data      (request_data),
    .acknowledge       (acknowledge),
    .acknowledge_data  (acknowledge_data),
    .acknowledge_error (acknowledge_error)
  );

  hte_table_ctrl u_table_ctrl (
    .clk                   (clk_core),
    .reset                 (reset_core),
    .cfg_reset             (reset_cfg),
    .request               (request),
    .request_write         (request_write),
    .request_target        (request_target),
    .request_index         (request_index),
    .request_data          (request_data),
    .acknowledge           (acknowledge),
    .acknowledge_data      (acknowledge_data),
    .acknowledge_error     (acknowledge_error),
    .access_pending        (access_pending),
    .access_write          (access_write),
    .access_table          (access_table),
    .access_index          (access_index),
    .access_data           (access_data),
    .access_grant          (access_grant),
    .access_read_valid     (lane_read_valid[0]),
    .access_read_data      (lane_read_data[63:0]),
    .enable                (enable),
    .event_framing_drop    (event_framing_drop),
    .event_full_drop       (event_full_drop),
    .event_crc_error       (event_crc_error),
    .event_malformed       (event_malformed),
    .event_check_fail      (event_check_fail),
    .event_credit_overflow (event_credit_overflow)
  );

  // scan chains are stitched in the layout
  assign scan_out = 16'd0;

endmodule
