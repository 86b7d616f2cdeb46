//==========================================================
// hte_egress.v : class arbiter, egress credits, output registers
//==========================================================
module hte_egress (
  input  wire         clk,
  input  wire         reset,
  input  wire         enable,

  // class buffer read port
  input  wire [1:0]   head_ready,
  output wire         read_valid,
  output wire         read_class,
  output wire [1:0]   read_sector,
  input  wire [511:0] read_data,
  input  wire [31:0]  read_side,

  // sector egress
  output wire [511:0] out_data,
  output wire [31:0]  out_side,
  output wire         out_valid,

  // egress credit returns
  input  wire         crd_return_req,
  input  wire         crd_return_rsp,
  output wire         crd_ready,
  output wire [1:0]   event_credit_overflow
);

  genvar c;

  //========================================================
  // credit return capture
  //========================================================

  reg       ready;
  reg [1:0] returned;

  // A return is counted only if crd_ready was high in the cycle it arrived.
  always @(posedge clk) begin
    if (reset) begin
      ready    <= 1'b0;
      returned <= 2'b00;
    end else begin
      ready    <= enable;
      returned <= {crd_return_rsp, crd_return_req} & {2{ready}};
    end
  end

  assign crd_ready = ready;

  //========================================================
  // class arbiter
  //========================================================

  reg        fetch_valid;
  reg        fetch_class;
  reg  [1:0] fetch_sector;
  reg        last_class;

  wire [1:0] credit_available;
  wire [1:0] eligible      = head_ready & credit_available;
  wire       flit_done     = ~fetch_valid | (fetch_sector == 2'd3);
  wire       start         = flit_done & (|eligible);
  wire       start_class   = eligible[~last_class] ? ~last_class : last_class;

  always @(posedge clk) begin
    if (reset) begin
      fetch_valid  <= 1'b0;
      fetch_class  <= 1'b0;
      fetch_sector <= 2'd0;
      last_class   <= 1'b1;
    end else if (start) begin
      fetch_valid  <= 1'b1;
      fetch_class  <= start_class;
      fetch_sector <= 2'd0;
      last_class   <= start_class;
    end else if (flit_done) begin
      fetch_valid  <= 1'b0;
    end else begin
      fetch_sector <= fetch_sector + 2'd1;
    end
  end

  assign read_valid  = fetch_valid;
  assign read_class  = fetch_class;
  assign read_sector = fetch_sector;

  //========================================================
  // egress credit counters
  //========================================================

  generate
    for (c = 0; c < 2; c = c + 1) begin : g_credit
      reg  [5:0] count;

      wire       take     = start & (start_class == c);
      wire       saturate = returned[c] & ~take & (count == 6'd63);
      wire       add      = returned[c] & ~saturate;

      always @(posedge clk) begin
        if (reset | ~ready) begin
          count <= 6'd0;
        end else begin
          count <= count + {5'd0, add} - {5'd0, take};
        end
      end

      assign credit_available[c]      = (count != 6'd0);
      assign event_credit_overflow[c] = saturate;
    end
  endgenerate

  //========================================================
  // output registers
  //========================================================

  reg         returning;
  reg         sector_valid;
  reg [511:0] sector_data;
  reg [31:0]  sector_side;

  always @(posedge clk) begin
    if (reset) begin
      returning    <= 1'b0;
      sector_valid <= 1'b0;
    end else begin
      returning    <= fetch_valid;
      sector_valid <= returning;
    end
  end

  // loaded only in the cycle after a buffer read, and never in reset,
  // because out_data and out_side must hold while out_valid is low
  always @(posedge clk) begin
    if (returning & ~reset) begin
      sector_data <= read_data;
      sector_side <= read_side;
    end
  end

  assign out_data  = sector_data;
  assign out_side  = sector_side;
  assign out_valid = sector_valid;

endmodule
