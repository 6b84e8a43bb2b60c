`timescale 1ns / 1ps

module ec_tile_reset_x_tb;

  localparam real PERIOD_NS    = 1.25;
  localparam int  RESET_CYCLES = 3;
  localparam int  CHECK_CYCLES = 16;

  reg clk = 1'b0;

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // idle inputs, with the reset held from time 0
  reg         rst_n        = 1'b0;
  reg         adc_valid    = 1'b0;
  reg  [9:0]  adc_data     = 10'd0;
  reg         tx_valid     = 1'b0;
  reg  [3:0]  tx_symbol    = 4'd0;
  reg         ctl_clk_en   = 1'b0;
  reg         ctl_freeze   = 1'b1;
  reg         ctl_train    = 1'b0;
  reg         cfg_valid    = 1'b0;
  reg         cfg_write    = 1'b0;
  reg  [5:0]  cfg_addr     = 6'd0;
  reg  [17:0] cfg_wdata    = 18'd0;
  reg         pole_load    = 1'b0;
  reg         pole_section = 1'b0;
  reg  [17:0] pole_a       = 18'd0;
  reg  [17:0] pole_a2      = 18'd0;
  reg  [17:0] pole_a3      = 18'd0;
  reg  [17:0] pole_a4      = 18'd0;
  reg         scan_en      = 1'b0;
  reg  [3:0]  scan_in      = 4'd0;
  wire        res_valid;
  wire [11:0] res_data;
  wire        sts_valid;
  wire [17:0] sts_data;
  wire [3:0]  scan_out;

  ec_tile dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .adc_valid    (adc_valid),
    .adc_data     (adc_data),
    .tx_valid     (tx_valid),
    .tx_symbol    (tx_symbol),
    .res_valid    (res_valid),
    .res_data     (res_data),
    .ctl_clk_en   (ctl_clk_en),
    .ctl_freeze   (ctl_freeze),
    .ctl_train    (ctl_train),
    .cfg_valid    (cfg_valid),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .sts_valid    (sts_valid),
    .sts_data     (sts_data),
    .pole_load    (pole_load),
    .pole_section (pole_section),
    .pole_a       (pole_a),
    .pole_a2      (pole_a2),
    .pole_a3      (pole_a3),
    .pole_a4      (pole_a4),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  `include "ec_tile_registers.svh"

  int    unknowns = 0;
  int    checked  = 0;
  int    closed   = 0;
  int    gates    = 0;
  string name     = "ec_tile";

  task automatic check(input string what, input logic [1023:0] value);
    checked++;
    if ($isunknown(value)) begin
      unknowns++;
      $display("  unknown: %s", what);
    end
  endtask

  // an unknown enable still gives the kit's gate an edge from 0 to x, which
  // resets the registers behind it, so a gate that only an unknown enable
  // opens is caught here and not by the register check
  task automatic gate_open(input string what, input logic enable);
    gates++;
    if (enable !== 1'b1) begin
      closed++;
      $display("  not open: %s (enable %b)", what, enable);
    end
  endtask

  initial begin
    #(200 * PERIOD_NS);
    $fatal(1, "RESET-X FAIL watchdog at %0t", $realtime);
  end

  initial begin
    int cycle;
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    `CHECK_TILE_GATES(dut)
    rst_n = 1'b1;
    $display("rst_n low for %0d clk cycles from time 0, released at %0t", RESET_CYCLES, $realtime);

    // every cycle after the release, stopping at the first with an unknown bit
    for (cycle = 1; cycle <= CHECK_CYCLES && unknowns == 0; cycle++) begin
      @(negedge clk);
      checked = 0;
      `CHECK_TILE(dut)
    end
    if (unknowns > 0)
      $fatal(1, "RESET-X FAIL ec_tile: %0d of %0d signals unknown in cycle %0d after reset, %0d of %0d clock gates not open in the last reset cycle",
             unknowns, checked, cycle - 1, closed, gates);
    if (closed > 0)
      $fatal(1, "RESET-X FAIL ec_tile: %0d of %0d clock gates not open in the last reset cycle, every signal known for %0d cycles after reset",
             closed, gates, CHECK_CYCLES);
    $display("RESET-X PASS ec_tile: %0d clock gates open in the last reset cycle, %0d signals known in each of %0d cycles after reset",
             gates, checked, CHECK_CYCLES);
    $finish;
  end

endmodule
