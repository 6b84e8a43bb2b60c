module ec_tile #(
  parameter TAPS = 16
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        adc_valid,
  input  wire [9:0]  adc_data,
  input  wire        tx_valid,
  input  wire [3:0]  tx_symbol,
  output wire        res_valid,
  output wire [11:0] res_data,
  input  wire        ctl_clk_en,
  input  wire        ctl_freeze,
  input  wire        ctl_train,
  input  wire        cfg_valid,
  input  wire        cfg_write,
  input  wire [5:0]  cfg_addr,
  input  wire [17:0] cfg_wdata,
  output wire        sts_valid,
  output wire [17:0] sts_data,
  input  wire        pole_load,
  input  wire        pole_section,
  input  wire [17:0] pole_a,
  input  wire [17:0] pole_a2,
  input  wire [17:0] pole_a3,
  input  wire [17:0] pole_a4,
  input  wire        scan_en,
  input  wire [3:0]  scan_in,
  output wire [3:0]  scan_out
);

  wire                  reset_n;
  wire                  clear;
  wire                  clk_en;
  wire                  freeze;
  wire                  train;
  wire                  datapath_enable;
  wire                  bank_enable;
  wire                  datapath_clk;
  wire                  bank_clk;
  wire [TAPS-1:0]       coef_write;
  wire [1:0]            num_write;
  wire [15:0]           write_data;
  wire [15:0]           step;
  wire [71:0]           powers0;
  wire [71:0]           powers1;
  wire [(TAPS+1)*5-1:0] levels;
  wire [TAPS*2-1:0]     signs;
  wire [TAPS*16-1:0]    coefficients;
  wire [24:0]           fir_sum;
  wire [34:0]           tail_sum0;
  wire [34:0]           tail_carry0;
  wire                  tail_round0;
  wire [34:0]           tail_sum1;
  wire [34:0]           tail_carry1;
  wire                  tail_round1;
  wire [15:0]           numerator0;
  wire [15:0]           numerator1;
  wire                  update;
  wire [12:0]           fir_step_up;
  wire [12:0]           fir_step_down;
  wire [12:0]           tail_step_up;
  wire [12:0]           tail_step_down;

  ec_tile_control #(
    .TAPS (TAPS)
  ) control (
    .clk             (clk),
    .scan_en         (scan_en),
    .rst_n           (rst_n),
    .ctl_clk_en      (ctl_clk_en),
    .ctl_freeze      (ctl_freeze),
    .ctl_train       (ctl_train),
    .cfg_valid       (cfg_valid),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .sts_valid       (sts_valid),
    .sts_data        (sts_data),
    .pole_load       (pole_load),
    .pole_section    (pole_section),
    .pole_a          (pole_a),
    .pole_a2         (pole_a2),
    .pole_a3         (pole_a3),
    .pole_a4         (pole_a4),
    .update          (update),
    .coefficients    (coefficients),
    .numerator0      (numerator0),
    .numerator1      (numerator1),
    .reset_n         (reset_n),
    .clear           (clear),
    .clk_en          (clk_en),
    .freeze          (freeze),
    .train           (train),
    .datapath_enable (datapath_enable),
    .bank_enable     (bank_enable),
    .coef_write      (coef_write),
    .num_write       (num_write),
    .write_data      (write_data),
    .step            (step),
    .powers0         (powers0),
    .powers1         (powers1)
  );

  // datapath and coefficient bank clocks
  ec_clock_gate datapath_gate (
    .clk       (clk),
    .enable    (datapath_enable),
    .scan_en   (scan_en),
    .gated_clk (datapath_clk)
  );

  ec_clock_gate bank_gate (
    .clk       (clk),
    .enable    (bank_enable),
    .scan_en   (scan_en),
    .gated_clk (bank_clk)
  );

  ec_tx_history #(
    .TAPS (TAPS)
  ) history (
    .clk          (clk),
    .datapath_clk (datapath_clk),
    .scan_en      (scan_en),
    .rst_n        (reset_n),
    .clear        (clear),
    .clk_en       (clk_en),
    .tx_valid     (tx_valid),
    .tx_symbol    (tx_symbol),
    .levels       (levels),
    .signs        (signs)
  );

  ec_fir_head #(
    .TAPS (TAPS)
  ) fir (
    .datapath_clk (datapath_clk),
    .bank_clk     (bank_clk),
    .rst_n        (reset_n),
    .clear        (clear),
    .levels       (levels[TAPS*5-1:0]),
    .signs        (signs),
    .coef_write   (coef_write),
    .write_data   (write_data),
    .step_up      (fir_step_up),
    .step_down    (fir_step_down),
    .fir_sum      (fir_sum),
    .coefficients (coefficients)
  );

  // both sections take entries TAPS-3 to TAPS, u[n] to u[n-3] of their first stage
  ec_iir_section tail0 (
    .datapath_clk (datapath_clk),
    .bank_clk     (bank_clk),
    .rst_n        (reset_n),
    .clear        (clear),
    .pole_a       (powers0[17:0]),
    .pole_a2      (powers0[35:18]),
    .pole_a3      (powers0[53:36]),
    .pole_a4      (powers0[71:54]),
    .tail_levels  (levels[5*(TAPS-3) +: 20]),
    .num_write    (num_write[0]),
    .write_data   (write_data),
    .step_up      (tail_step_up),
    .step_down    (tail_step_down),
    .tail_sum     (tail_sum0),
    .tail_carry   (tail_carry0),
    .tail_round   (tail_round0),
    .numerator    (numerator0)
  );

  ec_iir_section tail1 (
    .datapath_clk (datapath_clk),
    .bank_clk     (bank_clk),
    .rst_n        (reset_n),
    .clear        (clear),
    .pole_a       (powers1[17:0]),
    .pole_a2      (powers1[35:18]),
    .pole_a3      (powers1[53:36]),
    .pole_a4      (powers1[71:54]),
    .tail_levels  (levels[5*(TAPS-3) +: 20]),
    .num_write    (num_write[1]),
    .write_data   (write_data),
    .step_up      (tail_step_up),
    .step_down    (tail_step_down),
    .tail_sum     (tail_sum1),
    .tail_carry   (tail_carry1),
    .tail_round   (tail_round1),
    .numerator    (numerator1)
  );

  ec_output_stage output_stage (
    .clk            (clk),
    .datapath_clk   (datapath_clk),
    .scan_en        (scan_en),
    .rst_n          (reset_n),
    .clear          (clear),
    .clk_en         (clk_en),
    .freeze         (freeze),
    .train          (train),
    .step           (step),
    .adc_valid      (adc_valid),
    .adc_data       (adc_data),
    .fir_sum        (fir_sum),
    .tail_sum0      (tail_sum0),
    .tail_carry0    (tail_carry0),
    .tail_round0    (tail_round0),
    .tail_sum1      (tail_sum1),
    .tail_carry1    (tail_carry1),
    .tail_round1    (tail_round1),
    .res_valid      (res_valid),
    .res_data       (res_data),
    .update         (update),
    .fir_step_up    (fir_step_up),
    .fir_step_down  (fir_step_down),
    .tail_step_up   (tail_step_up),
    .tail_step_down (tail_step_down)
  );

  // scan chains are stitched by the flow
  assign scan_out = 4'd0;

endmodule
