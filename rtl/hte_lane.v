//==========================================================
// hte_lane.v : table lookup, check and rewrite fields
//==========================================================
module hte_lane (
  input  wire        clk,
  input  wire        reset,
  input  wire        scan_en,

  // header key from the parse stage
  input  wire        lookup,
  input  wire        header_valid,
  input  wire        write_bit,
  input  wire [7:0]  route_index,
  input  wire [8:0]  handle,
  input  wire [7:0]  generation,

  // table access
  input  wire        access_grant,
  input  wire        access_write,
  input  wire        access_table,
  input  wire [8:0]  access_index,
  input  wire [63:0] access_data,
  output wire        access_read_valid,
  output wire [63:0] access_read_data,

  // check register
  output wire        result_valid,
  output wire        result_pass,
  output wire [7:0]  result_destination,
  output wire [5:0]  result_port,
  output wire [51:0] result_page_base
);

  //========================================================
  // extract register
  //========================================================

  reg        route_enable;
  reg        even_enable;
  reg        odd_enable;
  reg        table_write;
  reg  [7:0] route_address;
  reg  [7:0] remap_address;
  reg [63:0] table_data;

  reg        lookup_extract;
  reg        header_valid_extract;
  reg        write_bit_extract;
  reg        bank_extract;
  reg  [7:0] generation_extract;
  reg        read_extract;
  reg        read_table_extract;

  wire remap_access = access_grant & access_table;
  wire route_access = access_grant & ~access_table;

  always @(posedge clk) begin
    if (reset) begin
      route_enable   <= 1'b0;
      even_enable    <= 1'b0;
      odd_enable     <= 1'b0;
      table_write    <= 1'b0;
      lookup_extract <= 1'b0;
      read_extract   <= 1'b0;
    end else begin
      route_enable   <= lookup | route_access;
      even_enable    <= (lookup & ~handle[0]) | (remap_access & ~access_index[0]);
      odd_enable     <= (lookup & handle[0]) | (remap_access & access_index[0]);
      table_write    <= access_grant & access_write;
      lookup_extract <= lookup;
      read_extract   <= access_grant & ~access_write;
    end
  end

  always @(posedge clk) begin
    route_address        <= lookup ? route_index : access_index[7:0];
    remap_address        <= lookup ? handle[8:1] : access_index[8:1];
    header_valid_extract <= header_valid;
    write_bit_extract    <= write_bit;
    bank_extract         <= lookup ? handle[0] : access_index[0];
    generation_extract   <= generation;
    read_table_extract   <= access_table;
  end

  wire data_clk;

  hte_clock_gate u_gate_data (
    .clk       (clk),
    .enable    (access_grant & access_write),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always @(posedge data_clk) begin
    table_data <= access_data;
  end

  //========================================================
  // tables
  //========================================================

  wire [31:0] route_entry;
  wire [63:0] even_entry;
  wire [63:0] odd_entry;

  hte_sram_256x32 u_route (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (route_enable),
    .write      (table_write),
    .address    (route_address),
    .write_data (table_data[31:0]),
    .read_data  (route_entry)
  );

  hte_sram_256x64 u_remap_even (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (even_enable),
    .write      (table_write),
    .address    (remap_address),
    .write_data (table_data),
    .read_data  (even_entry)
  );

  hte_sram_256x64 u_remap_odd (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (odd_enable),
    .write      (table_write),
    .address    (remap_address),
    .write_data (table_data),
    .read_data  (odd_entry)
  );

  //========================================================
  // table read stage
  //========================================================

  reg        lookup_read;
  reg        header_valid_read;
  reg        write_bit_read;
  reg        bank_read;
  reg  [7:0] generation_read;
  reg        read_read;
  reg        read_table_read;

  always @(posedge clk) begin
    if (reset) begin
      lookup_read <= 1'b0;
      read_read   <= 1'b0;
    end else begin
      lookup_read <= lookup_extract;
      read_read   <= read_extract;
    end
  end

  always @(posedge clk) begin
    header_valid_read <= header_valid_extract;
    write_bit_read    <= write_bit_extract;
    bank_read         <= bank_extract;
    generation_read   <= generation_extract;
    read_table_read   <= read_table_extract;
  end

  wire [63:0] remap_entry = bank_read ? odd_entry : even_entry;

  assign access_read_valid = read_read;
  assign access_read_data  = read_table_read ? remap_entry : {32'd0, route_entry};

  //========================================================
  // check
  //========================================================

  wire route_valid      = route_entry[31];
  wire remap_valid      = remap_entry[63];
  wire generation_match = (remap_entry[59:52] == generation_read);
  wire permitted        = write_bit_read ? remap_entry[61] : remap_entry[60];
  wire pass             = route_valid & remap_valid & generation_match & permitted;

  reg        check_valid;
  reg        check_pass;
  reg  [7:0] check_destination;
  reg  [5:0] check_port;
  reg [51:0] check_page_base;

  always @(posedge clk) begin
    if (reset) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= lookup_read & header_valid_read;
    end
  end

  wire check_clk;

  hte_clock_gate u_gate_check (
    .clk       (clk),
    .enable    (lookup_read),
    .scan_en   (scan_en),
    .gated_clk (check_clk)
  );

  always @(posedge check_clk) begin
    check_pass        <= pass;
    check_destination <= route_entry[7:0];
    check_port        <= route_entry[13:8];
    check_page_base   <= remap_entry[51:0];
  end

  assign result_valid       = check_valid;
  assign result_pass        = check_pass;
  assign result_destination = check_destination;
  assign result_port        = check_port;
  assign result_page_base   = check_page_base;

endmodule
