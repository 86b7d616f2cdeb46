//==========================================================
// fakeregfile_64x64.v : class buffer macro simulation model
//==========================================================
module fakeregfile_64x64 (
  input  wire        wclk,
  input  wire        wen_in,
  input  wire [5:0]  waddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in,
  input  wire        rclk,
  input  wire        ren_in,
  input  wire [5:0]  raddr_in,
  output reg  [63:0] rdata_out
);

  reg [63:0] memory [0:63];

  // write port, masked per bit
  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // read port, old data on a write to the same entry
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end
  end

  // idle read check
  // Egress walks the four entries of a flit in order and never reads one
  // entry in two cycles running, so a repeat means the port was left on
  // while idle.
  reg       previous_read    = 1'b0;
  reg [5:0] previous_address = 6'd0;

  always @(posedge rclk) begin
    if (ren_in && previous_read && raddr_in == previous_address) begin
      $error("read port enabled at entry %0d in two cycles running", raddr_in);
    end
    previous_read    <= ren_in;
    previous_address <= raddr_in;
  end

endmodule
