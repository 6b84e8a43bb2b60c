module ec_fir_head #(
  parameter TAPS = 20
) (
  input  wire                  datapath_clk,
  input  wire                  bank_clk,
  input  wire                  rst_n,
  input  wire                  clear,
  input  wire [TAPS*5-1:0]     levels,
  input  wire [TAPS*2-1:0]     signs,
  input  wire [TAPS-1:0]       coef_write,
  input  wire [15:0]           write_data,
  input  wire [12:0]           step_up,
  input  wire [12:0]           step_down,
  output wire [24:0]           fir_sum,
  output wire [TAPS*16-1:0]    coefficients
);

  // the products of all taps are summed as one carry-save tree of partial
  // products, five rows a tap, 25 bits wide (32 products of 20 bits fit).
  // each row has its sign bit inverted instead of sign-extended, and the
  // constant row of the tree restores the value.
  localparam WIDTH        = 25;
  localparam ROWS         = 5 * TAPS + 1;
  localparam FIRST_LEVELS = 6;

  localparam [24:0] TAP_CONSTANT  = (25'd1 << 4) - (25'h1f << 15);
  localparam [24:0] TAP_COUNT     = TAPS[24:0];
  localparam [24:0] SIGN_CONSTANT = TAP_COUNT * TAP_CONSTANT;

  function integer rows_after;
    input integer start;
    input integer depth;
    integer level;
    begin
      rows_after = start;
      for (level = 0; level < depth; level = level + 1)
        if (rows_after > 2)
          rows_after = rows_after - rows_after / 3;
    end
  endfunction

  function integer tree_depth;
    input integer start;
    integer level;
    begin
      tree_depth = 0;
      for (level = 0; level < start; level = level + 1)
        if (rows_after(start, level) > 2)
          tree_depth = level + 1;
    end
  endfunction

  localparam MIDDLE_ROWS   = rows_after(ROWS, FIRST_LEVELS);
  localparam SECOND_LEVELS = tree_depth(MIDDLE_ROWS);

  wire [WIDTH*ROWS-1:0] rows;

  // taps: coefficient, partial products and sign-data update
  genvar tap;
  genvar bit_index;
  generate
    for (tap = 0; tap < TAPS; tap = tap + 1) begin : taps
      reg  [15:0] coef_q;
      wire [4:0]  level = levels[5*tap +: 5];

      for (bit_index = 0; bit_index < 5; bit_index = bit_index + 1) begin : partial_rows
        wire [15:0] gated = {16{level[bit_index]}} & coef_q;
        if (bit_index < 4) begin : positive
          assign rows[WIDTH*(5*tap+bit_index) +: WIDTH] = {9'd0, ~gated[15], gated[14:0]} << bit_index;
        end else begin : negative
          assign rows[WIDTH*(5*tap+bit_index) +: WIDTH] = {9'd0, gated[15], ~gated[14:0]} << bit_index;
        end
      end

      // the symbol that met this coefficient in the estimate now sits in entry tap + 6
      wire        sign_negative = signs[2*tap+1];
      wire        sign_positive = signs[2*tap];
      wire [12:0] increment     = ({13{sign_positive}} & step_up) | ({13{sign_negative}} & step_down);
      wire [16:0] updated       = {coef_q[15], coef_q} + {{4{increment[12]}}, increment};
      wire        updated_fits  = updated[16] == updated[15];
      wire [15:0] updated_limit = {updated[16], {15{~updated[16]}}};

      always @(posedge bank_clk) begin
        if (!rst_n)
          coef_q <= 16'd0;
        else if (coef_write[tap])
          coef_q <= write_data;
        else if (updated_fits)
          coef_q <= updated[15:0];
        else
          coef_q <= updated_limit;
      end

      assign coefficients[16*tap +: 16] = coef_q;
    end
  endgenerate

  assign rows[WIDTH*(ROWS-1) +: WIDTH] = SIGN_CONSTANT;

  // first levels of the tree, in the cycle of the products
  genvar level;
  genvar group;
  genvar row;
  generate
    for (level = 0; level < FIRST_LEVELS; level = level + 1) begin : first
      localparam IN_ROWS  = rows_after(ROWS, level);
      localparam OUT_ROWS = rows_after(ROWS, level + 1);
      localparam GROUPS   = IN_ROWS / 3;

      wire [WIDTH*IN_ROWS-1:0]  rows_in;
      wire [WIDTH*OUT_ROWS-1:0] rows_out;

      if (level == 0) begin : source
        assign rows_in = rows;
      end else begin : chain
        assign rows_in = first[level-1].rows_out;
      end

      for (group = 0; group < GROUPS; group = group + 1) begin : adders
        wire [WIDTH-1:0] x = rows_in[WIDTH*(3*group) +: WIDTH];
        wire [WIDTH-1:0] y = rows_in[WIDTH*(3*group+1) +: WIDTH];
        wire [WIDTH-1:0] z = rows_in[WIDTH*(3*group+2) +: WIDTH];

        assign rows_out[WIDTH*(2*group) +: WIDTH] = x ^ y ^ z;
        assign rows_out[WIDTH*(2*group+1) +: WIDTH] =
          {(x[WIDTH-2:0] & y[WIDTH-2:0]) | (x[WIDTH-2:0] & z[WIDTH-2:0]) | (y[WIDTH-2:0] & z[WIDTH-2:0]), 1'b0};
      end

      for (row = 3 * GROUPS; row < IN_ROWS; row = row + 1) begin : passes
        assign rows_out[WIDTH*(row-GROUPS) +: WIDTH] = rows_in[WIDTH*row +: WIDTH];
      end
    end
  endgenerate

  reg [WIDTH*MIDDLE_ROWS-1:0] middle_q;

  always @(posedge datapath_clk) begin
    if (clear)
      middle_q <= {WIDTH*MIDDLE_ROWS{1'b0}};
    else
      middle_q <= first[FIRST_LEVELS-1].rows_out;
  end

  // remaining levels, one cycle later
  generate
    for (level = 0; level < SECOND_LEVELS; level = level + 1) begin : second
      localparam IN_ROWS  = rows_after(MIDDLE_ROWS, level);
      localparam OUT_ROWS = rows_after(MIDDLE_ROWS, level + 1);
      localparam GROUPS   = IN_ROWS / 3;

      wire [WIDTH*IN_ROWS-1:0]  rows_in;
      wire [WIDTH*OUT_ROWS-1:0] rows_out;

      if (level == 0) begin : source
        assign rows_in = middle_q;
      end else begin : chain
        assign rows_in = second[level-1].rows_out;
      end

      for (group = 0; group < GROUPS; group = group + 1) begin : adders
        wire [WIDTH-1:0] x = rows_in[WIDTH*(3*group) +: WIDTH];
        wire [WIDTH-1:0] y = rows_in[WIDTH*(3*group+1) +: WIDTH];
        wire [WIDTH-1:0] z = rows_in[WIDTH*(3*group+2) +: WIDTH];

        assign rows_out[WIDTH*(2*group) +: WIDTH] = x ^ y ^ z;
        assign rows_out[WIDTH*(2*group+1) +: WIDTH] =
          {(x[WIDTH-2:0] & y[WIDTH-2:0]) | (x[WIDTH-2:0] & z[WIDTH-2:0]) | (y[WIDTH-2:0] & z[WIDTH-2:0]), 1'b0};
      end

      for (row = 3 * GROUPS; row < IN_ROWS; row = row + 1) begin : passes
        assign rows_out[WIDTH*(row-GROUPS) +: WIDTH] = rows_in[WIDTH*row +: WIDTH];
      end
    end
  endgenerate

  reg [WIDTH-1:0] sum_q;
  reg [WIDTH-1:0] carry_q;
  reg [WIDTH-1:0] fir_sum_q;

  always @(posedge datapath_clk) begin
    if (clear) begin
      sum_q   <= {WIDTH{1'b0}};
      carry_q <= {WIDTH{1'b0}};
    end else begin
      sum_q   <= second[SECOND_LEVELS-1].rows_out[WIDTH-1:0];
      carry_q <= second[SECOND_LEVELS-1].rows_out[2*WIDTH-1:WIDTH];
    end
  end

  // carry-propagate add
  always @(posedge datapath_clk) begin
    if (clear)
      fir_sum_q <= {WIDTH{1'b0}};
    else
      fir_sum_q <= sum_q + carry_q;
  end

  assign fir_sum = fir_sum_q;

endmodule
