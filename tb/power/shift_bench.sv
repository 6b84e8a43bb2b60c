`timescale 1ns / 1ps

module shift_bench;
  localparam int CHAINS = 10;
  localparam int MARGIN = 256;

  // shift mode runs both clocks at 5 ns, here in phase
  bit clk = 0;
  bit ring_clk = 0;
  always #2.5 clk = ~clk;
  always #2.5 ring_clk = ~ring_clk;

  logic [CHAINS-1:0] scan_in = 0;
  wire [CHAINS-1:0] scan_out;

  // functional inputs at rest
  wire [15:0] res_valid;
  wire [191:0] res_data;
  wire ring_out_valid;
  wire [31:0] ring_out_data;

  attic_ec dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .adc_valid      (16'd0),
    .adc_data       (160'd0),
    .tx_valid       (16'd0),
    .tx_symbol      (64'd0),
    .res_valid      (res_valid),
    .res_data       (res_data),
    .ring_clk       (ring_clk),
    .ring_rst_n     (1'b1),
    .ring_in_valid  (1'b0),
    .ring_in_data   (32'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // chain data as the scan shift simulation makes it: each chain's scan_in
  // toggles on about one edge in eight
  int seed = 1;
  logic [CHAINS-1:0] level = 0;

  task automatic next_level;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (($random(seed) & 7) == 0) begin
        level[chain] = ~level[chain];
      end
    end
  endtask

  // record of every edge, from edge 1
  logic [CHAINS-1:0] pattern [$];
  logic [CHAINS-1:0] sampled [$];

  initial begin
    pattern.push_back('0);
    sampled.push_back('0);
    forever begin
      next_level();
      scan_in = level;
      @(posedge clk);
      @(negedge clk);
      pattern.push_back(level);
      sampled.push_back(scan_out);
    end
  end

  // chain lengths at the end of the run
  // The length L is the shortest delay that explains every sample from edge
  // L to the last, with the inversion of each stage. Every chain must be
  // full before the power window opens, and the chains must hold every flop
  // of the netlists.
  int flops;
  real from_ns;
  int window_edge;
  int edges;
  int length;
  int total;
  int failed;
  bit matching;

  final begin
    edges = sampled.size() - 1;
    total = 0;
    failed = 0;
    if (!$value$plusargs("flops=%d", flops) || !$value$plusargs("power_from_ns=%f", from_ns)) begin
      $display("POWER FAIL shift: no flop count (+flops) or window (+power_from_ns)");
      failed++;
    end
    window_edge = int'(from_ns / 5.0);
    for (int chain = 0; chain < CHAINS; chain++) begin
      length = 0;
      for (int candidate = 1; candidate <= edges - MARGIN + 1 && length == 0; candidate++) begin
        matching = 1;
        for (int at = candidate; matching && at <= edges; at++) begin
          if (sampled[at][chain] !== (pattern[at - candidate + 1][chain] ^ candidate[0])) begin
            matching = 0;
          end
        end
        if (matching) begin
          length = candidate;
        end
      end
      total += length;
      if (length == 0) begin
        $display("POWER FAIL shift: chain %0d: scan_out is not scan_in delayed by any length up to %0d", chain, edges - MARGIN + 1);
        failed++;
      end else if (length > window_edge) begin
        $display("POWER FAIL shift: chain %0d of %0d flops is not full when the window opens at edge %0d", chain, length, window_edge);
        failed++;
      end else begin
        $display("POWER SHIFT chain %0d: %0d flops", chain, length);
      end
    end
    if (total != flops) begin
      $display("POWER FAIL shift: the chains hold %0d flops, the netlists %0d", total, flops);
      failed++;
    end
    if (failed == 0) begin
      $display("POWER SHIFT PASS %0d flops in %0d chains, full from edge %0d of %0d", total, CHAINS, window_edge, edges);
    end
  end

endmodule
