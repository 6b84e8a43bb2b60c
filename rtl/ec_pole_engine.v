module ec_pole_engine (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,

  // pole table, read data registered in the table
  input  wire [31:0] pole_changed,
  output wire        pole_read,
  output wire [4:0]  pole_read_index,
  input  wire        pole_read_grant,
  input  wire [17:0] pole_read_data,

  // tiles, data registered per row
  output reg  [15:0] pole_load,
  output wire [3:0]  pole_section,
  output wire [71:0] pole_a,
  output wire [71:0] pole_a2,
  output wire [71:0] pole_a3,
  output wire [71:0] pole_a4
);

  // steps of one entry: table read in step 0, projection in 1, a*a in 2
  // and 3, a2*a in 5 and 6, a2*a2 in 6 and 7, load in 8
  localparam [3:0] STEP_PROJECT = 4'd1;
  localparam [3:0] STEP_SQUARE  = 4'd4;
  localparam [3:0] STEP_FOURTH  = 4'd5;
  localparam [3:0] STEP_CUBE    = 4'd7;
  localparam [3:0] STEP_LOAD    = 4'd8;

  localparam signed [17:0] POLE_LIMIT = 18'sd130560;
  localparam [35:0]        ROUND_HALF = 36'd65536;

  wire                any_changed;
  wire                start;
  wire                control_clk;
  wire                entry_clk;
  wire                project_clk;
  wire                operand_clk;
  wire                partial_clk;
  wire                product_clk;
  wire                square_clk;
  wire                cube_clk;
  wire                load_clk;
  wire                operand_load;
  wire                partial_load;
  wire                product_load;
  wire signed [17:0]  pole_in;
  wire signed [17:0]  pole_clamped;
  wire        [125:0] partial;
  /* verilator lint_off UNUSEDSIGNAL */
  wire        [35:0]  product_sum;
  /* verilator lint_on UNUSEDSIGNAL */
  reg         [4:0]   index_q;
  reg         [3:0]   step_q;
  reg         [4:0]   entry_q;
  reg         [17:0]  a_q;
  reg         [17:0]  operand_x_q;
  reg         [17:0]  operand_y_q;
  reg         [125:0] partial_q;
  reg         [17:0]  product_q;
  reg         [17:0]  a2_q;
  reg         [17:0]  a3_q;

  // visit the entries in turn while any is marked. a marked entry whose
  // read is not granted, because the ring reads the table, is tried again.
  assign any_changed     = |pole_changed;
  assign pole_read       = (step_q == 4'd0) & pole_changed[index_q];
  assign pole_read_index = index_q;
  assign start           = pole_read & pole_read_grant;

  ec_clock_gate control_gate (
    .clk       (clk),
    .enable    ((step_q != 4'd0) | any_changed | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (control_clk)
  );

  always @(posedge control_clk) begin
    if (!rst_n) begin
      index_q <= 5'd0;
      step_q  <= 4'd0;
    end else begin
      if ((step_q == 4'd0) & (start | ~pole_read))
        index_q <= index_q + 5'd1;

      if (start)
        step_q <= 4'd1;
      else if (step_q == STEP_LOAD)
        step_q <= 4'd0;
      else if (step_q != 4'd0)
        step_q <= step_q + 4'd1;
    end
  end

  ec_clock_gate entry_gate (
    .clk       (clk),
    .enable    (start | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (entry_clk)
  );

  always @(posedge entry_clk) begin
    if (!rst_n)
      entry_q <= 5'd0;
    else
      entry_q <= index_q;
  end

  // projection to |a| <= 1 - 2^-8
  assign pole_in      = pole_read_data;
  assign pole_clamped = (pole_in > POLE_LIMIT)  ? POLE_LIMIT :
                        (pole_in < -POLE_LIMIT) ? -POLE_LIMIT :
                        pole_in;

  ec_clock_gate project_gate (
    .clk       (clk),
    .enable    ((step_q == STEP_PROJECT) | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (project_clk)
  );

  always @(posedge project_clk) begin
    if (!rst_n)
      a_q <= 18'd0;
    else
      a_q <= pole_clamped;
  end

  // multiplier operands
  assign operand_load = (step_q == STEP_PROJECT) | (step_q == STEP_SQUARE) | (step_q == STEP_FOURTH);

  ec_clock_gate operand_gate (
    .clk       (clk),
    .enable    (operand_load | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (operand_clk)
  );

  always @(posedge operand_clk) begin
    if (!rst_n) begin
      operand_x_q <= 18'd0;
      operand_y_q <= 18'd0;
    end else if (step_q == STEP_SQUARE) begin
      operand_x_q <= product_q;
      operand_y_q <= a_q;
    end else if (step_q == STEP_FOURTH) begin
      operand_x_q <= a2_q;
      operand_y_q <= a2_q;
    end else begin
      operand_x_q <= pole_clamped;
      operand_y_q <= pole_clamped;
    end
  end

  // first multiplier stage, six 18 x 3 partial products as shifted adds
  genvar slice;
  generate
    for (slice = 0; slice < 6; slice = slice + 1) begin : multiply
      wire [20:0] once;
      wire [20:0] twice;
      wire [20:0] four_times;

      assign once       = operand_y_q[slice*3]     ? {{3{operand_x_q[17]}}, operand_x_q}       : 21'd0;
      assign twice      = operand_y_q[slice*3 + 1] ? {{2{operand_x_q[17]}}, operand_x_q, 1'b0} : 21'd0;
      assign four_times = operand_y_q[slice*3 + 2] ? {operand_x_q[17], operand_x_q, 2'b00}    : 21'd0;

      // the top bit of the operand has negative weight
      if (slice == 5) begin : top
        assign partial[slice*21 +: 21] = once + twice - four_times;
      end else begin : lower
        assign partial[slice*21 +: 21] = once + twice + four_times;
      end
    end
  endgenerate

  assign partial_load = (step_q == 4'd2) | (step_q == 4'd5) | (step_q == 4'd6);

  ec_clock_gate partial_gate (
    .clk       (clk),
    .enable    (partial_load | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (partial_clk)
  );

  always @(posedge partial_clk) begin
    if (!rst_n)
      partial_q <= 126'd0;
    else
      partial_q <= partial;
  end

  // second stage, sum the slices and round half up to Q1.17
  assign product_sum = {partial_q[125:105], 15'd0} +
                       {{3{partial_q[104]}}, partial_q[104:84], 12'd0} +
                       {{6{partial_q[83]}}, partial_q[83:63], 9'd0} +
                       {{9{partial_q[62]}}, partial_q[62:42], 6'd0} +
                       {{12{partial_q[41]}}, partial_q[41:21], 3'd0} +
                       {{15{partial_q[20]}}, partial_q[20:0]} +
                       ROUND_HALF;

  assign product_load = (step_q == 4'd3) | (step_q == 4'd6) | (step_q == 4'd7);

  ec_clock_gate product_gate (
    .clk       (clk),
    .enable    (product_load | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (product_clk)
  );

  always @(posedge product_clk) begin
    if (!rst_n)
      product_q <= 18'd0;
    else
      product_q <= product_sum[34:17];
  end

  ec_clock_gate square_gate (
    .clk       (clk),
    .enable    ((step_q == STEP_SQUARE) | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (square_clk)
  );

  always @(posedge square_clk) begin
    if (!rst_n)
      a2_q <= 18'd0;
    else
      a2_q <= product_q;
  end

  ec_clock_gate cube_gate (
    .clk       (clk),
    .enable    ((step_q == STEP_CUBE) | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (cube_clk)
  );

  always @(posedge cube_clk) begin
    if (!rst_n)
      a3_q <= 18'd0;
    else
      a3_q <= product_q;
  end

  // all four powers of one section
  genvar row;
  generate
    for (row = 0; row < 4; row = row + 1) begin : load_row
      wire        row_clk;
      reg         section_q;
      reg  [17:0] row_a_q;
      reg  [17:0] row_a2_q;
      reg  [17:0] row_a3_q;
      reg  [17:0] row_a4_q;

      ec_clock_gate row_gate (
        .clk       (clk),
        .enable    (((step_q == STEP_LOAD) & (entry_q[4:3] == row)) | ~rst_n),
        .scan_en   (scan_en),
        .gated_clk (row_clk)
      );

      always @(posedge row_clk) begin
        if (!rst_n) begin
          section_q <= 1'b0;
          row_a_q   <= 18'd0;
          row_a2_q  <= 18'd0;
          row_a3_q  <= 18'd0;
          row_a4_q  <= 18'd0;
        end else begin
          section_q <= entry_q[0];
          row_a_q   <= a_q;
          row_a2_q  <= a2_q;
          row_a3_q  <= a3_q;
          row_a4_q  <= product_q;
        end
      end

      assign pole_section[row]     = section_q;
      assign pole_a[row*18 +: 18]  = row_a_q;
      assign pole_a2[row*18 +: 18] = row_a2_q;
      assign pole_a3[row*18 +: 18] = row_a3_q;
      assign pole_a4[row*18 +: 18] = row_a4_q;
    end
  endgenerate

  ec_clock_gate load_gate (
    .clk       (clk),
    .enable    ((step_q == STEP_LOAD) | (|pole_load) | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (load_clk)
  );

  always @(posedge load_clk) begin
    if (!rst_n)
      pole_load <= 16'd0;
    else if (step_q == STEP_LOAD)
      pole_load <= 16'd1 << entry_q[4:1];
    else
      pole_load <= 16'd0;
  end

endmodule
