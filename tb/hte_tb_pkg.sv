//==========================================================
// hte_tb_pkg.sv : testbench types, CRC and header rules
//==========================================================
package hte_tb_pkg;

  // Loop bounds add this variable so that Verilator does not unroll the
  // stimulus and model loops; unrolled, they take it over half an hour.
  int loop_bias = 0;

  //==========================================================
  // Slot types and register map
  //==========================================================
  localparam bit [1:0]  SLOT_PAYLOAD   = 2'd0;
  localparam bit [1:0]  SLOT_SINGLE    = 2'd1;
  localparam bit [1:0]  SLOT_FIRST     = 2'd2;
  localparam bit [1:0]  SLOT_SECOND    = 2'd3;

  localparam bit [15:0] ADDR_CONTROL   = 16'h0000;
  localparam bit [15:0] ADDR_STATUS    = 16'h0004;
  localparam bit [15:0] ADDR_COUNTERS  = 16'h0010;
  localparam bit [15:0] ADDR_ROUTE     = 16'h1000;
  localparam bit [15:0] ADDR_REMAP     = 16'h2000;

  localparam int        DROP_FRAMING    = 0;
  localparam int        DROP_FULL       = 1;
  localparam int        CRC_ERRORS      = 2;
  localparam int        MALFORMED       = 3;
  localparam int        CHECK_FAILS     = 4;
  localparam int        CREDIT_OVERFLOW = 5;
  localparam int        COUNTERS        = 6;

  localparam bit [1:0]  RESP_OKAY      = 2'b00;
  localparam bit [1:0]  RESP_SLVERR    = 2'b10;

  localparam longint    NEVER          = 64'h3fff_ffff_ffff_ffff;

  //==========================================================
  // CRC-32
  //==========================================================
  function automatic bit [31:0] crc_step(bit [31:0] state, bit [7:0] data);
    bit [31:0] value;
    value = state ^ {24'd0, data};
    for (int i = 0; i < 8 + loop_bias; i++) begin
      value = value[0] ? ((value >> 1) ^ 32'hEDB88320) : (value >> 1);
    end
    return value;
  endfunction

  function automatic bit [31:0] crc_sector(bit [31:0] state, bit [511:0] data);
    for (int j = 0; j < 64 + loop_bias; j++) begin
      state = crc_step(state, data[8*j +: 8]);
    end
    return state;
  endfunction

  // The running state starts at all ones and the value is the state inverted.
  function automatic bit [31:0] crc_flit(bit [2047:0] flit);
    bit [31:0] state;
    state = 32'hFFFF_FFFF;
    for (int s = 0; s < 4 + loop_bias; s++) begin
      state = crc_sector(state, flit[512*s +: 512]);
    end
    return ~state;
  endfunction

  //==========================================================
  // Header check and rewrite
  //==========================================================
  function automatic bit check_pass(bit [31:0] route, bit [63:0] remap, bit [7:0] generation, bit write);
    return route[31] && remap[63] && (remap[59:52] == generation) && (write ? remap[61] : remap[60]);
  endfunction

  function automatic bit [127:0] rewrite(bit [127:0] slot, bit [31:0] route, bit [63:0] remap);
    slot[15:8]   = route[7:0];
    slot[21:16]  = route[13:8];
    slot[127:76] = remap[51:0];
    return slot;
  endfunction

  function automatic bit [15:0] route_address(int index);
    return ADDR_ROUTE + 16'(4 * index);
  endfunction

  function automatic bit [15:0] remap_address(int handle, bit high);
    return ADDR_REMAP + 16'(8 * handle) + (high ? 16'd4 : 16'd0);
  endfunction

  //==========================================================
  // Model records
  //==========================================================
  // One possible content of a table entry. A content that depends on a write
  // whose cycle is not known carries that write and whether it had applied.
  typedef struct {
    bit [63:0] value;
    int        write_id;
    bit        applied;
  } table_option_t;

  typedef struct {
    bit [127:0] data;
    bit         fail;
    int         route_write;
    bit         route_applied;
    int         remap_write;
    bit         remap_applied;
  } header_option_t;

  class table_write;
    int        id;
    bit        remap;
    int        index;
    bit [63:0] value;
    longint    start;
    longint    new_edge;
    longint    latest_old;
    longint    earliest_new;
    bit        open;
    function new(int write_id, bit is_remap, int entry, bit [63:0] entry_value, longint cycle);
      id           = write_id;
      remap        = is_remap;
      index        = entry;
      value        = entry_value;
      start        = cycle;
      new_edge     = NEVER;
      latest_old   = -NEVER;
      earliest_new = NEVER;
      open         = 1;
    endfunction
  endclass

  class header_result;
    header_option_t options[$];
    longint         taken;
    int             chosen;
    function new(longint taken_cycle);
      taken  = taken_cycle;
      chosen = -1;
    endfunction
  endclass

  class expected_flit;
    int           number;
    bit           class_bit;
    bit [511:0]   data[4];
    bit [31:0]    side[4];
    bit [3:0]     flags[4];
    header_result result[16];
    bit           result_data[16];
    bit           crc_error;
    bit [31:0]    crc_state;
    int           sectors;
    bit           complete;
    bit           open_join;
    longint       ready_cycle;
    longint       start_cycle;
    expected_flit previous;
    bit           shares_header;
    bit           shared_valid;
    function new(int flit_number, bit flit_class, longint cycle);
      number        = flit_number;
      class_bit     = flit_class;
      crc_state     = 32'hFFFF_FFFF;
      sectors       = 0;
      complete      = 0;
      open_join     = 0;
      crc_error     = 0;
      ready_cycle   = NEVER;
      start_cycle   = cycle;
      previous      = null;
      shares_header = 0;
      shared_valid  = 0;
      for (int s = 0; s < 4 + loop_bias; s++) begin
        data[s]  = '0;
        side[s]  = '0;
        flags[s] = '0;
      end
      for (int k = 0; k < 16 + loop_bias; k++) begin
        result[k]      = null;
        result_data[k] = 0;
      end
    endfunction
  endclass

endpackage
