//==========================================================
// latency_late_write.v : buffer wrapper writing two edges late
//==========================================================
module hte_rf_64x64 (
  input  wire        clk,
  input  wire        scan_en,
  input  wire        write_enable,
  input  wire [5:0]  write_address,
  input  wire [63:0] write_data,
  input  wire        read_enable,
  input  wire [5:0]  read_address,
  output wire [63:0] read_data
);

  reg [1:0]  enable_delay;
  reg [5:0]  address_delay [0:1];
  reg [63:0] data_delay [0:1];

  // two extra stages in front of the write port
  always @(posedge clk) begin
    enable_delay     <= {enable_delay[0], write_enable & ~scan_en};
    address_delay[0] <= write_address;
    address_delay[1] <= address_delay[0];
    data_delay[0]    <= write_data;
    data_delay[1]    <= data_delay[0];
  end

  fakeregfile_64x64 u_macro (
    .wclk      (clk),
    .wen_in    (enable_delay[1]),
    .waddr_in  (address_delay[1]),
    .wdata_in  (data_delay[1]),
    .wmask_in  ({64{1'b1}}),
    .rclk      (clk),
    .ren_in    (read_enable & ~scan_en),
    .raddr_in  (read_address),
    .rdata_out (read_data)
  );

endmodule
