//==========================================================
// hte_rf_64x64.v : class buffer two-port macro wrapper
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

  // both ports are held off in scan shift so the buffer keeps its contents
  wire write_port_enable = write_enable & ~scan_en;
  wire read_port_enable  = read_enable & ~scan_en;

  fakeregfile_64x64 u_macro (
    .wclk      (clk),
    .wen_in    (write_port_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}}),
    .rclk      (clk),
    .ren_in    (read_port_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data)
  );

endmodule
