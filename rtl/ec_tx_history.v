module ec_tx_history #(
  parameter TAPS = 20
) (
  input  wire                clk,
  input  wire                datapath_clk,
  input  wire                scan_en,
  input  wire                rst_n,
  input  wire                clear,
  input  wire                clk_en,
  input  wire                tx_valid,
  input  wire [3:0]          tx_symbol,
  output wire [(TAPS+1)*5-1:0] levels,
  output wire [TAPS*2-1:0]   signs
);

  reg                 valid_q;
  reg  [3:0]          symbol_q;
  reg  [TAPS*5-1:0]   levels_q;
  reg  [9:0]          signs_q;
  wire                symbol_clk;
  wire [4:0]          level_in;

  // transmit input register
  always @(posedge clk) begin
    if (!rst_n)
      valid_q <= 1'b0;
    else
      valid_q <= tx_valid;
  end

  ec_clock_gate symbol_gate (
    .clk       (clk),
    .enable    (tx_valid | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (symbol_clk)
  );

  always @(posedge symbol_clk) begin
    if (!rst_n)
      symbol_q <= 4'd0;
    else
      symbol_q <= tx_symbol;
  end

  // entry 0 feeds tap 0 directly, so it is forced to zero while the
  // datapath clock is stopped. the level 2s - 15 is the code with its
  // top bit inverted and a one appended.
  assign level_in = (valid_q & clk_en) ? {~symbol_q[3], symbol_q[2:0], 1'b1} : 5'd0;

  assign levels = {levels_q, level_in};

  // sign of each entry from 6 on, as {negative, positive}. a valid level is
  // odd and an invalid one is zero, so bit 0 tells the two apart.
  genvar entry;
  generate
    for (entry = 6; entry <= TAPS; entry = entry + 1) begin : level_signs
      assign signs[2*(entry-6) +: 2] = {levels[5*entry+4], levels[5*entry] & ~levels[5*entry+4]};
    end
  endgenerate

  assign signs[2*TAPS-1:2*(TAPS-5)] = signs_q;

  // entries 1 to TAPS hold levels, and the last five only their signs
  always @(posedge datapath_clk) begin
    if (clear) begin
      levels_q <= {TAPS*5{1'b0}};
      signs_q  <= 10'd0;
    end else begin
      levels_q <= {levels_q[(TAPS-1)*5-1:0], level_in};
      signs_q  <= {signs_q[7:0], signs[2*(TAPS-6) +: 2]};
    end
  end

endmodule
