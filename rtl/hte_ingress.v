//==========================================================
// hte_ingress.v : ingress register and ready control
//==========================================================
module hte_ingress #(
  parameter LANES = 4
) (
  input  wire         clk,
  input  wire         reset,
  input  wire         scan_en,

  // sector ingress pins
  input  wire [511:0] in_data,
  input  wire [31:0]  in_side,
  input  wire         in_valid,
  output wire         in_ready,

  // table access waiting for a lane cycle
  input  wire         access_pending,

  // ingress register
  output wire         sector_valid,
  output wire [511:0] sector_data,
  output wire [31:0]  sector_side,
  output wire         sector_two_pass
);

  reg         ready;
  reg         valid;
  reg         two_pass;
  reg         bubble_given;
  reg [511:0] data;
  reg [31:0]  side;

  wire capture = in_valid & ready;

  //========================================================
  // header count
  //========================================================

  // Slot types 1 and 3 end a header. Orphan second halves are counted too,
  // so the count needs nothing but the slot types at the pins.
  wire [3:0] header_end;

  genvar k;
  generate
    for (k = 0; k < 4; k = k + 1) begin : g_slot
      assign header_end[k] = in_side[2*k];
    end
  endgenerate

  wire [2:0] header_count = {2'b00, header_end[0]} + {2'b00, header_end[1]} + {2'b00, header_end[2]} + {2'b00, header_end[3]};
  wire       needs_two    = ({29'd0, header_count} > LANES);

  //========================================================
  // ready
  //========================================================

  // A sector that needs two lane passes is followed by one idle cycle on
  // the link. The parse stage holds the sector while that idle cycle sits
  // in the ingress register, so the register itself never has to wait.
  wire pass_pause   = capture & needs_two;
  wire access_pause = access_pending & ~bubble_given & ~pass_pause;

  always @(posedge clk) begin
    if (reset) begin
      ready        <= 1'b0;
      bubble_given <= 1'b0;
    end else begin
      ready        <= ~pass_pause & ~(access_pending & ~bubble_given);
      bubble_given <= access_pending & (bubble_given | access_pause);
    end
  end

  assign in_ready = ready;

  //========================================================
  // ingress register
  //========================================================

  always @(posedge clk) begin
    if (reset) begin
      valid    <= 1'b0;
      two_pass <= 1'b0;
    end else begin
      valid    <= capture;
      two_pass <= pass_pause;
    end
  end

  wire sector_clk;

  hte_clock_gate u_gate_sector (
    .clk       (clk),
    .enable    (capture),
    .scan_en   (scan_en),
    .gated_clk (sector_clk)
  );

  always @(posedge sector_clk) begin
    data <= in_data;
    side <= in_side;
  end

  assign sector_valid    = valid;
  assign sector_data     = data;
  assign sector_side     = side;
  assign sector_two_pass = two_pass;

endmodule
