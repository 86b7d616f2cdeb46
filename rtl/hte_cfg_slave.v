//==========================================================
// hte_cfg_slave.v : AXI4-Lite slave and remap write staging
//==========================================================
module hte_cfg_slave (
  input  wire        clk,
  input  wire        reset,
  input  wire        core_reset,

  // AXI4-Lite (protection type unused)
  input  wire        cfg_awvalid,
  output wire        cfg_awready,
  input  wire [15:0] cfg_awaddr,
  input  wire [2:0]  cfg_awprot,
  input  wire        cfg_wvalid,
  output wire        cfg_wready,
  input  wire [31:0] cfg_wdata,
  input  wire [3:0]  cfg_wstrb,
  output wire        cfg_bvalid,
  input  wire        cfg_bready,
  output wire [1:0]  cfg_bresp,
  input  wire        cfg_arvalid,
  output wire        cfg_arready,
  input  wire [15:0] cfg_araddr,
  input  wire [2:0]  cfg_arprot,
  output wire        cfg_rvalid,
  input  wire        cfg_rready,
  output wire [31:0] cfg_rdata,
  output wire [1:0]  cfg_rresp,

  // request to clk_core
  output wire        request,
  output wire        request_write,
  output wire [1:0]  request_target,
  output wire [8:0]  request_index,
  output wire [63:0] request_data,
  input  wire        acknowledge,
  input  wire [63:0] acknowledge_data,
  input  wire        acknowledge_error
);

  localparam [3:0] IDLE          = 4'd0;
  localparam [3:0] ACCEPT_WRITE  = 4'd1;
  localparam [3:0] ACCEPT_READ   = 4'd2;
  localparam [3:0] DECODE_WRITE  = 4'd3;
  localparam [3:0] DECODE_READ   = 4'd4;
  localparam [3:0] ISSUE         = 4'd5;
  localparam [3:0] WAIT_ACK      = 4'd6;
  localparam [3:0] RESPOND_WRITE = 4'd7;
  localparam [3:0] RESPOND_READ  = 4'd8;

  localparam [1:0] OKAY   = 2'b00;
  localparam [1:0] SLVERR = 2'b10;

  localparam [1:0] TARGET_REGISTER = 2'd0;
  localparam [1:0] TARGET_ROUTING  = 2'd1;
  localparam [1:0] TARGET_REMAP    = 2'd2;

  //========================================================
  // input capture
  //========================================================

  reg        aw_valid;
  reg        w_valid;
  reg        ar_valid;
  reg [15:2] aw_address;
  reg [31:0] w_data;
  reg [3:0]  w_strobe;
  reg [15:2] ar_address;
  reg        acknowledge_seen;

  always @(posedge clk) begin
    if (reset) begin
      aw_valid         <= 1'b0;
      w_valid          <= 1'b0;
      ar_valid         <= 1'b0;
      acknowledge_seen <= 1'b0;
    end else begin
      aw_valid         <= cfg_awvalid;
      w_valid          <= cfg_wvalid;
      ar_valid         <= cfg_arvalid;
      acknowledge_seen <= acknowledge;
    end
  end

  always @(posedge clk) begin
    if (cfg_awvalid) begin
      aw_address <= cfg_awaddr[15:2];
    end
    if (cfg_wvalid) begin
      w_data   <= cfg_wdata;
      w_strobe <= cfg_wstrb;
    end
    if (cfg_arvalid) begin
      ar_address <= cfg_araddr[15:2];
    end
  end

  //========================================================
  // address decode
  //========================================================

  reg  [3:0]  state;

  wire        decode_write    = (state == DECODE_WRITE);
  wire [15:2] address         = decode_write ? aw_address : ar_address;
  wire        region_register = (address[15:11] == 5'b00000);
  wire        region_routing  = (address[15:10] == 6'b000100);
  wire        region_remap    = (address[15:12] == 4'b0010);
  wire        region_mapped   = region_register | region_routing | region_remap;
  wire        word_high       = address[2];
  wire        strobe_full     = (w_strobe == 4'hF);

  reg  [1:0]  target;
  reg  [8:0]  index;

  always @(*) begin
    if (region_remap) begin
      target = TARGET_REMAP;
      index  = address[11:3];
    end else if (region_routing) begin
      target = TARGET_ROUTING;
      index  = {1'b0, address[9:2]};
    end else begin
      target = TARGET_REGISTER;
      index  = address[10:2];
    end
  end

  //========================================================
  // remap staging
  //========================================================

  reg        stage_valid;
  reg [8:0]  stage_index;
  reg [31:0] stage_low;

  wire       write_accepted = decode_write & ~core_reset & region_mapped & strobe_full;
  wire       stage_load     = write_accepted & region_remap & ~word_high;
  wire       stage_match    = stage_valid & (stage_index == index);
  wire       stage_commit   = write_accepted & region_remap & word_high & stage_match;

  // A reset of either domain clears the staged word, so a high word can
  // never commit a low word written before the reset.
  always @(posedge clk) begin
    if (reset | core_reset) begin
      stage_valid <= 1'b0;
    end else if (stage_load) begin
      stage_valid <= 1'b1;
    end else if (stage_commit) begin
      stage_valid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (stage_load) begin
      stage_index <= index;
      stage_low   <= w_data;
    end
  end

  //========================================================
  // transaction sequence
  //========================================================

  reg        aw_ready;
  reg        w_ready;
  reg        ar_ready;
  reg        b_valid;
  reg [1:0]  b_response;
  reg        r_valid;
  reg [1:0]  r_response;
  reg [31:0] r_data;
  reg        held_request;
  reg        held_write;
  reg [1:0]  held_target;
  reg [8:0]  held_index;
  reg [63:0] held_data;
  reg        held_high;

  wire       forward_write = (write_accepted & ~region_remap) | stage_commit;
  wire       forward_read  = (state == DECODE_READ) & ~core_reset & region_mapped;
  wire [31:0] answer_word  = held_high ? acknowledge_data[63:32] : acknowledge_data[31:0];

  always @(posedge clk) begin
    if (reset) begin
      state        <= IDLE;
      aw_ready     <= 1'b0;
      w_ready      <= 1'b0;
      ar_ready     <= 1'b0;
      b_valid      <= 1'b0;
      b_response   <= OKAY;
      r_valid      <= 1'b0;
      r_response   <= OKAY;
      held_request <= 1'b0;
    end else begin
      case (state)

        // write first when both arrive together
        IDLE : begin
          if (~core_reset & aw_valid & w_valid) begin
            state    <= ACCEPT_WRITE;
            aw_ready <= 1'b1;
            w_ready  <= 1'b1;
          end else if (~core_reset & ar_valid) begin
            state    <= ACCEPT_READ;
            ar_ready <= 1'b1;
          end
        end

        // handshake completes at the end of this cycle
        ACCEPT_WRITE : begin
          state    <= DECODE_WRITE;
          aw_ready <= 1'b0;
          w_ready  <= 1'b0;
        end
        ACCEPT_READ : begin
          state    <= DECODE_READ;
          ar_ready <= 1'b0;
        end

        DECODE_WRITE : begin
          if (forward_write) begin
            state <= ISSUE;
          end else begin
            state      <= RESPOND_WRITE;
            b_valid    <= 1'b1;
            b_response <= stage_load ? OKAY : SLVERR;
          end
        end
        DECODE_READ : begin
          if (forward_read) begin
            state <= ISSUE;
          end else begin
            state      <= RESPOND_READ;
            r_valid    <= 1'b1;
            r_response <= SLVERR;
            r_data     <= 32'd0;
          end
        end

        // next request only after the previous acknowledge has dropped
        ISSUE, WAIT_ACK : begin
          if (core_reset | ((state == WAIT_ACK) & acknowledge_seen)) begin
            held_request <= 1'b0;
            if (held_write) begin
              state      <= RESPOND_WRITE;
              b_valid    <= 1'b1;
              b_response <= (core_reset | acknowledge_error) ? SLVERR : OKAY;
            end else begin
              state      <= RESPOND_READ;
              r_valid    <= 1'b1;
              r_response <= (core_reset | acknowledge_error) ? SLVERR : OKAY;
              r_data     <= (core_reset | acknowledge_error) ? 32'd0 : answer_word;
            end
          end else if ((state == ISSUE) & ~acknowledge_seen) begin
            state        <= WAIT_ACK;
            held_request <= 1'b1;
          end
        end

        RESPOND_WRITE : begin
          if (cfg_bready) begin
            state   <= IDLE;
            b_valid <= 1'b0;
          end
        end
        RESPOND_READ : begin
          if (cfg_rready) begin
            state   <= IDLE;
            r_valid <= 1'b0;
          end
        end

        default : begin
          state <= IDLE;
        end

      endcase
    end
  end

  // request fields, stable from the decode to the acknowledge
  always @(posedge clk) begin
    if (forward_write | forward_read) begin
      held_write  <= decode_write;
      held_target <= target;
      held_index  <= index;
      held_data   <= region_remap ? {w_data, stage_low} : {32'd0, w_data};
      held_high   <= region_remap & word_high;
    end
  end

  assign cfg_awready = aw_ready;
  assign cfg_wready  = w_ready;
  assign cfg_arready = ar_ready;
  assign cfg_bvalid  = b_valid;
  assign cfg_bresp   = b_response;
  assign cfg_rvalid  = r_valid;
  assign cfg_rresp   = r_response;
  assign cfg_rdata   = r_data;

  assign request        = held_request;
  assign request_write  = held_write;
  assign request_target = held_target;
  assign request_index  = held_index;
  assign request_data   = held_data;

endmodule
