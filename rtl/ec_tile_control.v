module ec_tile_control #(
  parameter TAPS = 20
) (
  input  wire               clk,
  input  wire               scan_en,
  input  wire               rst_n,
  input  wire               ctl_clk_en,
  input  wire               ctl_freeze,
  input  wire               ctl_train,
  input  wire               cfg_valid,
  input  wire               cfg_write,
  input  wire [5:0]         cfg_addr,
  input  wire [17:0]        cfg_wdata,
  output wire               sts_valid,
  output wire [17:0]        sts_data,
  input  wire               pole_load,
  input  wire               pole_section,
  input  wire [17:0]        pole_a,
  input  wire [17:0]        pole_a2,
  input  wire [17:0]        pole_a3,
  input  wire [17:0]        pole_a4,
  input  wire               update,
  input  wire [TAPS*16-1:0] coefficients,
  input  wire [15:0]        numerator0,
  input  wire [15:0]        numerator1,
  output wire               reset_n,
  output wire               clear,
  output wire               clk_en,
  output wire               freeze,
  output wire               train,
  output wire               datapath_enable,
  output wire               bank_enable,
  output wire [TAPS-1:0]    coef_write,
  output wire [1:0]         num_write,
  output wire [15:0]        write_data,
  output wire [15:0]        step,
  output wire [71:0]        powers0,
  output wire [71:0]        powers1
);

  localparam [17:0] TAP_COUNT  = TAPS[17:0];
  localparam [15:0] STEP_RESET = 16'h8463;

  // reset register, the only register without a reset
  reg rst_n_q;

  always @(posedge clk)
    rst_n_q <= rst_n;

  assign reset_n = rst_n_q;

  // mode inputs
  reg clk_en_q;
  reg clk_en_last_q;
  reg freeze_q;
  reg train_q;

  always @(posedge clk) begin
    if (!rst_n_q) begin
      clk_en_q      <= 1'b0;
      clk_en_last_q <= 1'b0;
      freeze_q      <= 1'b0;
      train_q       <= 1'b0;
    end else begin
      clk_en_q      <= ctl_clk_en;
      clk_en_last_q <= clk_en_q;
      freeze_q      <= ctl_freeze;
      train_q       <= ctl_train;
    end
  end

  assign clk_en          = clk_en_q;
  assign freeze          = freeze_q;
  assign train           = train_q;
  assign clear           = ~rst_n_q | (clk_en_q & ~clk_en_last_q);
  assign datapath_enable = clk_en_q | ~rst_n_q;

  // register access inputs
  reg        cfg_valid_q;
  reg        cfg_write_q;
  reg  [5:0] cfg_addr_q;
  reg  [15:0] cfg_wdata_q;
  wire       cfg_clk;

  always @(posedge clk) begin
    if (!rst_n_q)
      cfg_valid_q <= 1'b0;
    else
      cfg_valid_q <= cfg_valid;
  end

  ec_clock_gate cfg_gate (
    .clk       (clk),
    .enable    (cfg_valid | ~rst_n_q),
    .scan_en   (scan_en),
    .gated_clk (cfg_clk)
  );

  always @(posedge cfg_clk) begin
    if (!rst_n_q) begin
      cfg_write_q <= 1'b0;
      cfg_addr_q  <= 6'd0;
      cfg_wdata_q <= 16'd0;
    end else begin
      cfg_write_q <= cfg_write;
      cfg_addr_q  <= cfg_addr;
      cfg_wdata_q <= cfg_wdata[15:0];
    end
  end

  wire write = cfg_valid_q & cfg_write_q;
  wire read  = cfg_valid_q & ~cfg_write_q;

  // write decode
  genvar tap;
  generate
    for (tap = 0; tap < TAPS; tap = tap + 1) begin : decode
      localparam [5:0] ADDRESS = tap;
      assign coef_write[tap] = write & (cfg_addr_q == ADDRESS);
    end
  endgenerate

  assign num_write[0] = write & (cfg_addr_q == 6'h20);
  assign num_write[1] = write & (cfg_addr_q == 6'h21);
  assign write_data   = cfg_wdata_q;

  // coefficient and numerator bank clock
  wire bank_write = write & (~cfg_addr_q[5] | (cfg_addr_q[5:1] == 5'b10000));

  assign bank_enable = update | bank_write | ~rst_n_q;

  // pole inputs
  reg        pole_load_q;
  reg        pole_section_q;
  reg [71:0] pole_q;
  wire       pole_clk;

  always @(posedge clk) begin
    if (!rst_n_q)
      pole_load_q <= 1'b0;
    else
      pole_load_q <= pole_load;
  end

  ec_clock_gate pole_gate (
    .clk       (clk),
    .enable    (pole_load | ~rst_n_q),
    .scan_en   (scan_en),
    .gated_clk (pole_clk)
  );

  always @(posedge pole_clk) begin
    if (!rst_n_q) begin
      pole_section_q <= 1'b0;
      pole_q         <= 72'd0;
    end else begin
      pole_section_q <= pole_section;
      pole_q         <= {pole_a4, pole_a3, pole_a2, pole_a};
    end
  end

  // power registers, one gate per section
  reg  [71:0] powers0_q;
  reg  [71:0] powers1_q;
  wire        powers0_clk;
  wire        powers1_clk;

  ec_clock_gate powers0_gate (
    .clk       (clk),
    .enable    ((pole_load_q & ~pole_section_q) | ~rst_n_q),
    .scan_en   (scan_en),
    .gated_clk (powers0_clk)
  );

  ec_clock_gate powers1_gate (
    .clk       (clk),
    .enable    ((pole_load_q & pole_section_q) | ~rst_n_q),
    .scan_en   (scan_en),
    .gated_clk (powers1_clk)
  );

  always @(posedge powers0_clk) begin
    if (!rst_n_q)
      powers0_q <= 72'd0;
    else
      powers0_q <= pole_q;
  end

  always @(posedge powers1_clk) begin
    if (!rst_n_q)
      powers1_q <= 72'd0;
    else
      powers1_q <= pole_q;
  end

  assign powers0 = powers0_q;
  assign powers1 = powers1_q;

  // read mux
  reg [15:0] step_q;
  reg [17:0] read_value;
  integer    index;

  always @* begin
    read_value = 18'd0;
    for (index = 0; index < TAPS; index = index + 1)
      read_value = read_value
                 | ({18{cfg_addr_q == index[5:0]}} & {{2{coefficients[16*index+15]}}, coefficients[16*index +: 16]});
    case (cfg_addr_q)
      6'h20:   read_value = {{2{numerator0[15]}}, numerator0};
      6'h21:   read_value = {{2{numerator1[15]}}, numerator1};
      6'h22:   read_value = {2'd0, step_q};
      6'h24:   read_value = powers0_q[17:0];
      6'h25:   read_value = powers0_q[35:18];
      6'h26:   read_value = powers0_q[53:36];
      6'h27:   read_value = powers0_q[71:54];
      6'h28:   read_value = powers1_q[17:0];
      6'h29:   read_value = powers1_q[35:18];
      6'h2a:   read_value = powers1_q[53:36];
      6'h2b:   read_value = powers1_q[71:54];
      6'h30:   read_value = TAP_COUNT;
      default: read_value = read_value;
    endcase
  end

  // step register and read-back, behind the control gate
  reg         sts_valid_q;
  reg  [17:0] sts_data_q;
  wire        control_clk;

  ec_clock_gate control_gate (
    .clk       (clk),
    .enable    (cfg_valid_q | sts_valid_q | ~rst_n_q),
    .scan_en   (scan_en),
    .gated_clk (control_clk)
  );

  always @(posedge control_clk) begin
    if (!rst_n_q) begin
      step_q      <= STEP_RESET;
      sts_valid_q <= 1'b0;
      sts_data_q  <= 18'd0;
    end else begin
      sts_valid_q <= read;
      if (write & (cfg_addr_q == 6'h22))
        step_q <= cfg_wdata_q;
      if (read)
        sts_data_q <= read_value;
    end
  end

  assign step      = step_q;
  assign sts_valid = sts_valid_q;
  assign sts_data  = sts_data_q;

endmodule
