module ec_iir_section (
  input  wire        datapath_clk,
  input  wire        bank_clk,
  input  wire        rst_n,
  input  wire        clear,
  input  wire [17:0] pole_a,
  input  wire [17:0] pole_a2,
  input  wire [17:0] pole_a3,
  input  wire [17:0] pole_a4,
  input  wire [19:0] tail_levels,
  input  wire        num_write,
  input  wire [15:0] write_data,
  input  wire [12:0] step_up,
  input  wire [12:0] step_down,
  output wire [32:0] tail_term,
  output wire [15:0] numerator
);

  function [41:0] carry_of;
    input [40:0] x;
    input [40:0] y;
    input [40:0] z;
    begin
      carry_of = {(x & y) | (x & z) | (y & z), 1'b0};
    end
  endfunction

  reg  [23:0] state_q;

  // stage 1: a4 * w by 6-bit slices of a4, and the feed-forward products
  wire signed [23:0] state        = state_q;
  wire signed [6:0]  slice_low    = {1'b0, pole_a4[5:0]};
  wire signed [6:0]  slice_middle = {1'b0, pole_a4[11:6]};
  wire signed [5:0]  slice_high   = pole_a4[17:12];
  wire signed [17:0] power1       = pole_a;
  wire signed [17:0] power2       = pole_a2;
  wire signed [17:0] power3       = pole_a3;
  wire signed [4:0]  input1       = tail_levels[9:5];
  wire signed [4:0]  input2       = tail_levels[14:10];
  wire signed [4:0]  input3       = tail_levels[19:15];

  wire signed [29:0] part_low     = slice_low * state;
  wire signed [29:0] part_middle  = slice_middle * state;
  wire signed [29:0] part_high    = slice_high * state;
  wire signed [22:0] feed1        = power1 * input1;
  wire signed [22:0] feed2        = power2 * input2;
  wire signed [22:0] feed3        = power3 * input3;

  reg  [29:0] part_low_q;
  reg  [29:0] part_middle_q;
  reg  [29:0] part_high_q;
  reg  [22:0] feed1_q;
  reg  [22:0] feed2_q;
  reg  [22:0] feed3_q;
  reg  [4:0]  input0_q;

  always @(posedge datapath_clk) begin
    if (clear) begin
      part_low_q    <= 30'd0;
      part_middle_q <= 30'd0;
      part_high_q   <= 30'd0;
      feed1_q       <= 23'd0;
      feed2_q       <= 23'd0;
      feed3_q       <= 23'd0;
      input0_q      <= 5'd0;
    end else begin
      part_low_q    <= part_low;
      part_middle_q <= part_middle;
      part_high_q   <= part_high;
      feed1_q       <= feed1;
      feed2_q       <= feed2;
      feed3_q       <= feed3;
      input0_q      <= tail_levels[4:0];
    end
  end

  // stage 2: carry-save sum of the slices, v[n] and the rounding constant
  wire [41:0] row0 = {{12{part_low_q[29]}}, part_low_q};
  wire [41:0] row1 = {{6{part_middle_q[29]}}, part_middle_q, 6'd0};
  wire [41:0] row2 = {part_high_q, 12'd0};
  wire [41:0] row3 = {{8{feed1_q[22]}}, feed1_q, 11'd0};
  wire [41:0] row4 = {{8{feed2_q[22]}}, feed2_q, 11'd0};
  wire [41:0] row5 = {{8{feed3_q[22]}}, feed3_q, 11'd0};
  wire [41:0] row6 = {{9{input0_q[4]}}, input0_q, 11'd0, 1'b1, 16'd0};

  wire [41:0] sum1   = row0 ^ row1 ^ row2;
  wire [41:0] carry1 = carry_of(row0[40:0], row1[40:0], row2[40:0]);
  wire [41:0] sum2   = row3 ^ row4 ^ row5;
  wire [41:0] carry2 = carry_of(row3[40:0], row4[40:0], row5[40:0]);
  wire [41:0] sum3   = sum1 ^ carry1 ^ sum2;
  wire [41:0] carry3 = carry_of(sum1[40:0], carry1[40:0], sum2[40:0]);
  wire [41:0] sum4   = sum3 ^ carry3 ^ carry2;
  wire [41:0] carry4 = carry_of(sum3[40:0], carry3[40:0], carry2[40:0]);
  wire [41:0] sum5   = sum4 ^ carry4 ^ row6;
  wire [41:0] carry5 = carry_of(sum4[40:0], carry4[40:0], row6[40:0]);

  // the 17 fraction bits dropped by the shift only pass on their carry,
  // which is set exactly when sum > ~carry over those bits
  wire        fraction_carry = sum5[16:0] > ~carry5[16:0];

  reg  [24:0] sum_q;
  reg  [24:0] carry_q;
  reg         fraction_carry_q;

  always @(posedge datapath_clk) begin
    if (clear) begin
      sum_q            <= 25'd0;
      carry_q          <= 25'd0;
      fraction_carry_q <= 1'b0;
    end else begin
      sum_q            <= sum5[41:17];
      carry_q          <= carry5[41:17];
      fraction_carry_q <= fraction_carry;
    end
  end

  // stage 3: carry-propagate add
  reg  [24:0] total_q;

  always @(posedge datapath_clk) begin
    if (clear)
      total_q <= 25'd0;
    else
      total_q <= sum_q + carry_q + {24'd0, fraction_carry_q};
  end

  // stage 4: saturate into the state register
  wire        total_fits = total_q[24] == total_q[23];
  wire [23:0] total_limit = {total_q[24], {23{~total_q[24]}}};

  always @(posedge datapath_clk) begin
    if (clear)
      state_q <= 24'd0;
    else if (total_fits)
      state_q <= total_q[23:0];
    else
      state_q <= total_limit;
  end

  // b * w in two halves of b
  reg  [15:0] numerator_q;

  wire signed [7:0]  numerator_high = numerator_q[15:8];
  wire signed [8:0]  numerator_low  = {1'b0, numerator_q[7:0]};
  wire signed [31:0] product_high   = numerator_high * state;
  wire signed [31:0] product_low    = numerator_low * state;
  wire [6:0]         unused_product_bits = product_low[6:0];

  reg  [31:0] product_high_q;
  reg  [24:0] product_low_q;
  reg  [32:0] tail_q;

  always @(posedge datapath_clk) begin
    if (clear) begin
      product_high_q <= 32'd0;
      product_low_q  <= 25'd0;
      tail_q         <= 33'd0;
    end else begin
      product_high_q <= product_high;
      product_low_q  <= product_low[31:7];
      tail_q         <= {product_high_q, 1'b0} + {{8{product_low_q[24]}}, product_low_q};
    end
  end

  assign tail_term = tail_q;

  // sign of w, carried to the cycle of its update
  reg  [9:0] sign_q;

  always @(posedge datapath_clk) begin
    if (clear)
      sign_q <= 10'd0;
    else
      sign_q <= {sign_q[7:0], state_q[23], |state_q};
  end

  // numerator update and write
  wire        sign_negative = sign_q[9];
  wire        sign_positive = sign_q[8] & ~sign_q[9];
  wire [12:0] increment     = ({13{sign_positive}} & step_up) | ({13{sign_negative}} & step_down);
  wire [16:0] updated       = {numerator_q[15], numerator_q} + {{4{increment[12]}}, increment};
  wire        updated_fits  = updated[16] == updated[15];
  wire [15:0] updated_limit = {updated[16], {15{~updated[16]}}};

  always @(posedge bank_clk) begin
    if (!rst_n)
      numerator_q <= 16'd0;
    else if (num_write)
      numerator_q <= write_data;
    else if (updated_fits)
      numerator_q <= updated[15:0];
    else
      numerator_q <= updated_limit;
  end

  assign numerator = numerator_q;

endmodule
