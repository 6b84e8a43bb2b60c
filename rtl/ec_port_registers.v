module ec_port_registers (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        input_enable,
  input  wire        output_enable,

  // pins
  input  wire        adc_valid,
  input  wire [9:0]  adc_data,
  input  wire        tx_valid,
  input  wire [3:0]  tx_symbol,
  output reg         res_valid,
  output reg  [11:0] res_data,

  // tile
  output reg         tile_adc_valid,
  output reg  [9:0]  tile_adc_data,
  output reg         tile_tx_valid,
  output reg  [3:0]  tile_tx_symbol,
  input  wire        tile_res_valid,
  input  wire [11:0] tile_res_data
);

  wire adc_load;
  wire tx_load;
  wire res_load;
  wire adc_clk;
  wire res_clk;

  assign adc_load = adc_valid & input_enable;
  assign tx_load  = tx_valid & input_enable;
  assign res_load = tile_res_valid & output_enable;

  // valids
  always @(posedge clk) begin
    if (!rst_n) begin
      tile_adc_valid <= 1'b0;
      tile_tx_valid  <= 1'b0;
      res_valid      <= 1'b0;
    end else begin
      tile_adc_valid <= adc_load;
      tile_tx_valid  <= tx_load;
      res_valid      <= res_load;
    end
  end

  // data, loaded only with a valid
  ec_clock_gate adc_gate (
    .clk       (clk),
    .enable    (adc_load | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (adc_clk)
  );

  always @(posedge adc_clk) begin
    if (!rst_n)
      tile_adc_data <= 10'd0;
    else
      tile_adc_data <= adc_data;
  end

  // The symbol register holds through a load enable, not a clock gate. Its
  // valid arrives with the latest budget of any pin, which leaves too little
  // for a clock gate's setup after the tree.
  always @(posedge clk) begin
    if (!rst_n)
      tile_tx_symbol <= 4'd0;
    else if (tx_load)
      tile_tx_symbol <= tx_symbol;
  end

  ec_clock_gate res_gate (
    .clk       (clk),
    .enable    (res_load | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (res_clk)
  );

  always @(posedge res_clk) begin
    if (!rst_n)
      res_data <= 12'd0;
    else
      res_data <= tile_res_data;
  end

endmodule
