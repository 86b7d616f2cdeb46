//==========================================================
// hte_table_ctrl.v : clk_core registers and table access control
//==========================================================
module hte_table_ctrl (
  input  wire        clk,
  input  wire        reset,
  input  wire        cfg_reset,

  // request from the configuration slave
  input  wire        request,
  input  wire        request_write,
  input  wire [1:0]  request_target,
  input  wire [8:0]  request_index,
  input  wire [63:0] request_data,
  output wire        acknowledge,
  output wire [63:0] acknowledge_data,
  output wire        acknowledge_error,

  // table access to the lanes
  output wire        access_pending,
  output wire        access_write,
  output wire        access_table,
  output wire [8:0]  access_index,
  output wire [63:0] access_data,
  input  wire        access_grant,
  input  wire        access_read_valid,
  input  wire [63:0] access_read_data,

  // control and status
  output wire        enable,
  input  wire [2:0]  event_framing_drop,
  input  wire [2:0]  event_full_drop,
  input  wire [2:0]  event_crc_error,
  input  wire [2:0]  event_malformed,
  input  wire [2:0]  event_check_fail,
  input  wire [1:0]  event_credit_overflow
);

  localparam [2:0] IDLE      = 3'd0;
  localparam [2:0] REGISTER  = 3'd1;
  localparam [2:0] PENDING   = 3'd2;
  localparam [2:0] READ_WAIT = 3'd3;
  localparam [2:0] DONE      = 3'd4;

  localparam [8:0] CONTROL         = 9'd0;
  localparam [8:0] STATUS          = 9'd1;
  localparam [8:0] DROP_FRAMING    = 9'd4;
  localparam [8:0] DROP_FULL       = 9'd5;
  localparam [8:0] CRC_ERRORS      = 9'd6;
  localparam [8:0] MALFORMED       = 9'd7;
  localparam [8:0] CHECK_FAILS     = 9'd8;
  localparam [8:0] CREDIT_OVERFLOW = 9'd9;

  //========================================================
  // request capture
  //========================================================

  // The handshake is dropped while the clk_cfg domain is in reset.
  wire handshake_reset = reset | cfg_reset;

  reg        request_seen;
  reg  [2:0] state;

  always @(posedge clk) begin
    if (handshake_reset) begin
      request_seen <= 1'b0;
    end else begin
      request_seen <= request;
    end
  end

  wire start = (state == IDLE) & request_seen;

  // request fields are stable while request is high
  reg        work_write;
  reg        work_table;
  reg  [8:0] work_index;
  reg [63:0] work_data;

  always @(posedge clk) begin
    if (start) begin
      work_write  <= request_write;
      work_table  <= request_target[1];
      work_index  <= request_index;
      work_data   <= request_data;
    end
  end

  //========================================================
  // event counters
  //========================================================

  reg  [2:0] framing_event;
  reg  [2:0] full_event;
  reg  [2:0] crc_event;
  reg  [2:0] malformed_event;
  reg  [2:0] check_event;
  reg  [1:0] overflow_event;

  reg [15:0] framing_count;
  reg [15:0] full_count;
  reg [15:0] crc_count;
  reg [15:0] malformed_count;
  reg [15:0] check_count;
  reg [15:0] overflow_count;

  always @(posedge clk) begin
    if (reset) begin
      framing_event   <= 3'd0;
      full_event      <= 3'd0;
      crc_event       <= 3'd0;
      malformed_event <= 3'd0;
      check_event     <= 3'd0;
      overflow_event  <= 2'd0;
      framing_count   <= 16'd0;
      full_count      <= 16'd0;
      crc_count       <= 16'd0;
      malformed_count <= 16'd0;
      check_count     <= 16'd0;
      overflow_count  <= 16'd0;
    end else begin
      framing_event   <= event_framing_drop;
      full_event      <= event_full_drop;
      crc_event       <= event_crc_error;
      malformed_event <= event_malformed;
      check_event     <= event_check_fail;
      overflow_event  <= event_credit_overflow;
      framing_count   <= framing_count + {13'd0, framing_event};
      full_count      <= full_count + {13'd0, full_event};
      crc_count       <= crc_count + {13'd0, crc_event};
      malformed_count <= malformed_count + {13'd0, malformed_event};
      check_count     <= check_count + {13'd0, check_event};
      overflow_count  <= overflow_count + {15'd0, overflow_event[0]} + {15'd0, overflow_event[1]};
    end
  end

  //========================================================
  // control register
  //========================================================

  reg enabled;

  wire control_write = (state == REGISTER) & work_write & (work_index == CONTROL);

  // cleared only by the clk_core reset
  always @(posedge clk) begin
    if (reset) begin
      enabled <= 1'b0;
    end else if (control_write & work_data[0]) begin
      enabled <= 1'b1;
    end
  end

  assign enable = enabled;

  //========================================================
  // register read
  //========================================================

  reg [31:0] register_data;
  reg        register_known;

  always @(*) begin
    register_known = 1'b1;
    case (work_index)
      CONTROL         : register_data = {31'd0, enabled};
      STATUS          : register_data = {31'd0, enabled};
      DROP_FRAMING    : register_data = {16'd0, framing_count};
      DROP_FULL       : register_data = {16'd0, full_count};
      CRC_ERRORS      : register_data = {16'd0, crc_count};
      MALFORMED       : register_data = {16'd0, malformed_count};
      CHECK_FAILS     : register_data = {16'd0, check_count};
      CREDIT_OVERFLOW : register_data = {16'd0, overflow_count};
      default : begin
        register_data  = 32'd0;
        register_known = 1'b0;
      end
    endcase
  end

  // only CONTROL takes a write
  wire register_error = work_write ? (work_index != CONTROL) : ~register_known;

  //========================================================
  // access sequence
  //========================================================

  reg        pending;
  reg        answered;
  reg [63:0] answer_data;
  reg        answer_error;

  always @(posedge clk) begin
    if (handshake_reset) begin
      state    <= IDLE;
      pending  <= 1'b0;
      answered <= 1'b0;
    end else begin
      case (state)
        IDLE : begin
          if (request_seen) begin
            if (request_target == 2'd0) begin
              state <= REGISTER;
            end else begin
              state   <= PENDING;
              pending <= 1'b1;
            end
          end
        end
        REGISTER : begin
          state    <= DONE;
          answered <= 1'b1;
        end
        PENDING : begin
          if (access_grant) begin
            pending <= 1'b0;
            if (work_write) begin
              state    <= DONE;
              answered <= 1'b1;
            end else begin
              state <= READ_WAIT;
            end
          end
        end
        READ_WAIT : begin
          if (access_read_valid) begin
            state    <= DONE;
            answered <= 1'b1;
          end
        end
        default : begin
          if (~request_seen) begin
            state    <= IDLE;
            answered <= 1'b0;
          end
        end
      endcase
    end
  end

  // answer held until the request drops
  always @(posedge clk) begin
    if (state == REGISTER) begin
      answer_data  <= {32'd0, (work_write | register_error) ? 32'd0 : register_data};
      answer_error <= register_error;
    end else if ((state == PENDING) & access_grant & work_write) begin
      answer_data  <= 64'd0;
      answer_error <= 1'b0;
    end else if ((state == READ_WAIT) & access_read_valid) begin
      answer_data  <= access_read_data;
      answer_error <= 1'b0;
    end
  end

  assign acknowledge       = answered;
  assign acknowledge_data  = answer_data;
  assign acknowledge_error = answer_error;

  assign access_pending = pending;
  assign access_write   = work_write;
  assign access_table   = work_table;
  assign access_index   = work_index;
  assign access_data    = work_data;

endmodule
