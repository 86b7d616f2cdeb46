//==========================================================
// hte_crc32.v : 512-bit parallel CRC-32 update
//==========================================================
module hte_crc32 (
  input  wire         restart,
  input  wire [31:0]  state,
  input  wire [511:0] data,
  output wire [31:0]  next_state
);

  localparam [31:0] POLYNOMIAL = 32'hEDB88320;

  //========================================================
  // XOR taps
  //========================================================

  // The reflected update takes data bit 0 first. Data bit i alone leaves
  // the polynomial in the register, which then shifts 511 - i times with
  // no input, so its taps are found by walking back from bit 511. State
  // bit j meets data bit j at the same step, so it shares that column.
  // A restart applies the all-ones initial state.
  function [511:0] taps;
    input [31:0] polynomial;
    input integer row;
    integer       position;
    reg   [31:0]  column;
    begin
      column = polynomial;
      for (position = 511; position >= 0; position = position - 1) begin
        taps[position] = column[row];
        column         = (column >> 1) ^ (column[0] ? polynomial : 32'h0);
      end
    end
  endfunction

  genvar j;
  generate
    for (j = 0; j < 32; j = j + 1) begin : g_bit
      localparam [511:0] TAPS    = taps(POLYNOMIAL, j);
      localparam         INITIAL = ^TAPS[31:0];

      // The restart choice is made after the state taps, so the select
      // meets only the last gate of the data tree.
      wire data_part  = ^(data & TAPS);
      wire state_part = restart ? INITIAL : (^(state & TAPS[31:0]));

      assign next_state[j] = data_part ^ state_part;
    end
  endgenerate

endmodule
