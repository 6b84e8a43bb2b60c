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

  // a product fits 20 bits and up to 32 of them fit 25
  localparam SUM_BITS = 25;

  // rows left after a number of 3:2 levels, and where each level starts
  function integer rows_after;
    input integer depth;
    integer level;
    begin
      rows_after = TAPS;
      for (level = 0; level < depth; level = level + 1)
        if (rows_after > 2)
          rows_after = rows_after - rows_after / 3;
    end
  endfunction

  function integer rows_before;
    input integer depth;
    integer level;
    begin
      rows_before = 0;
      for (level = 0; level < depth; level = level + 1)
        rows_before = rows_before + rows_after(level);
    end
  endfunction

  function integer tree_depth;
    input integer taps;
    integer level;
    begin
      tree_depth = 0;
      for (level = 0; level < taps; level = level + 1)
        if (rows_after(level) > 2)
          tree_depth = level + 1;
    end
  endfunction

  localparam DEPTH = tree_depth(TAPS);
  localparam ROWS  = rows_before(DEPTH + 1);

  wire [ROWS*SUM_BITS-1:0] tree;

  // taps: coefficient, product and sign-data update
  genvar tap;
  generate
    for (tap = 0; tap < TAPS; tap = tap + 1) begin : taps
      reg  [15:0] coef_q;
      reg  [19:0] product_q;

      wire signed [15:0] coef    = coef_q;
      wire signed [4:0]  level   = levels[5*tap +: 5];
      wire signed [19:0] product = coef * level;

      always @(posedge datapath_clk) begin
        if (clear)
          product_q <= 20'd0;
        else
          product_q <= product;
      end

      assign tree[SUM_BITS*tap +: SUM_BITS] = {{(SUM_BITS-20){product_q[19]}}, product_q};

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

  // carry-save tree
  genvar level;
  genvar group;
  genvar row;
  generate
    for (level = 0; level < DEPTH; level = level + 1) begin : compress
      localparam IN_ROWS  = rows_after(level);
      localparam GROUPS   = IN_ROWS / 3;
      localparam IN_BASE  = rows_before(level);
      localparam OUT_BASE = rows_before(level + 1);

      for (group = 0; group < GROUPS; group = group + 1) begin : adders
        wire [SUM_BITS-1:0] x = tree[SUM_BITS*(IN_BASE+3*group) +: SUM_BITS];
        wire [SUM_BITS-1:0] y = tree[SUM_BITS*(IN_BASE+3*group+1) +: SUM_BITS];
        wire [SUM_BITS-1:0] z = tree[SUM_BITS*(IN_BASE+3*group+2) +: SUM_BITS];

        assign tree[SUM_BITS*(OUT_BASE+2*group) +: SUM_BITS] = x ^ y ^ z;
        assign tree[SUM_BITS*(OUT_BASE+2*group+1) +: SUM_BITS] =
          {(x[SUM_BITS-2:0] & y[SUM_BITS-2:0]) | (x[SUM_BITS-2:0] & z[SUM_BITS-2:0]) | (y[SUM_BITS-2:0] & z[SUM_BITS-2:0]), 1'b0};
      end

      for (row = 3 * GROUPS; row < IN_ROWS; row = row + 1) begin : passes
        assign tree[SUM_BITS*(OUT_BASE+row-GROUPS) +: SUM_BITS] = tree[SUM_BITS*(IN_BASE+row) +: SUM_BITS];
      end
    end
  endgenerate

  reg [SUM_BITS-1:0] sum_q;
  reg [SUM_BITS-1:0] carry_q;
  reg [SUM_BITS-1:0] fir_sum_q;

  always @(posedge datapath_clk) begin
    if (clear) begin
      sum_q   <= {SUM_BITS{1'b0}};
      carry_q <= {SUM_BITS{1'b0}};
    end else begin
      sum_q   <= tree[SUM_BITS*(ROWS-2) +: SUM_BITS];
      carry_q <= tree[SUM_BITS*(ROWS-1) +: SUM_BITS];
    end
  end

  // carry-propagate add
  always @(posedge datapath_clk) begin
    if (clear)
      fir_sum_q <= {SUM_BITS{1'b0}};
    else
      fir_sum_q <= sum_q + carry_q;
  end

  assign fir_sum = fir_sum_q;

endmodule
