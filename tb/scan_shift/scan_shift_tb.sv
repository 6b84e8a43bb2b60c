`timescale 1ns / 1ps

module scan_shift_tb;
`ifdef TOP
  localparam int CHAINS = 10;
  localparam string LEVEL = "attic_ec";
`else
  localparam int CHAINS = 4;
  localparam string LEVEL = "ec_tile";
`endif
  localparam int MARGIN = 256;

  // shift mode runs both clocks at 5 ns, here in phase
  logic clk = 0;
  logic ring_clk = 0;
  always #2.5 clk = ~clk;
  always #2.5 ring_clk = ~ring_clk;

  logic scan_en = 1;
  logic [CHAINS-1:0] scan_in = 'x;
  wire [CHAINS-1:0] scan_out;

  // functional inputs at rest
`ifdef TOP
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
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  function automatic string clock_of(int chain);
    return chain == 9 ? "ring_clk" : "clk";
  endfunction
`else
  wire res_valid;
  wire [11:0] res_data;
  wire sts_valid;
  wire [17:0] sts_data;

  ec_tile dut (
    .clk          (clk),
    .rst_n        (1'b1),
    .adc_valid    (1'b0),
    .adc_data     (10'd0),
    .tx_valid     (1'b0),
    .tx_symbol    (4'd0),
    .res_valid    (res_valid),
    .res_data     (res_data),
    .ctl_clk_en   (1'b1),
    .ctl_freeze   (1'b0),
    .ctl_train    (1'b0),
    .cfg_valid    (1'b0),
    .cfg_write    (1'b0),
    .cfg_addr     (6'd0),
    .cfg_wdata    (18'd0),
    .sts_valid    (sts_valid),
    .sts_data     (sts_data),
    .pole_load    (1'b0),
    .pole_section (1'b0),
    .pole_a       (18'd0),
    .pole_a2      (18'd0),
    .pole_a3      (18'd0),
    .pole_a4      (18'd0),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  function automatic string clock_of(int chain);
    return "clk";
  endfunction
`endif

  // record of every clock edge, from edge 1
  localparam int RECORD = 1 << 17;
  logic [CHAINS-1:0] pattern [0:RECORD-1];
  logic [CHAINS-1:0] sampled [0:RECORD-1];
  logic [CHAINS-1:0] held [0:RECORD-1];
  int edges = 0;
  int seed = 1;

  // Each call presents one bit a chain and scan_en half a cycle before the
  // edge and samples scan_out half a cycle after it. scan_out is sampled
  // again just before the edge, which catches a path from scan_in with no
  // flop on it.
  task step(input logic enable, input logic [CHAINS-1:0] bits);
    scan_en = enable;
    scan_in = bits;
    #2;
    held[edges + 1] = scan_out;
    @(posedge clk);
    @(negedge clk);
    edges = edges + 1;
    pattern[edges] = bits;
    sampled[edges] = scan_out;
    if (edges % 1000 == 0) begin
      $display("edge %0d", edges);
      $fflush();
    end
  endtask

  // scan_in toggles on about one edge in eight, which roughly halves the
  // logic activity of a random pattern and still leaves some 30 transitions
  // in every MARGIN samples to tell lengths apart
  logic [CHAINS-1:0] level = 0;

  task next_level;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (($random(seed) & 7) == 0) begin
        level[chain] = ~level[chain];
      end
    end
  endtask

  int flops;
  int limit;
  int known_run [CHAINS];
  int chain_length [CHAINS];
  int capture_edge;
  int longest;
  int total;
  int passed;
  int failed;
  bit settled;
  int at;
  int candidate;
  bit matching;
  logic expected;
  int unknown;
  int moved;
  int captured;
  int mismatches;
  int first_mismatch;
  bit chain_failed;

  initial begin
    if (!$value$plusargs("flops=%d", flops) || flops <= 0) begin
      $fatal(1, "FAIL: no flop count (+flops=N)");
    end
    void'($value$plusargs("seed=%d", seed));
    limit = flops + 2 * MARGIN;
    if (2 * limit + 2 > RECORD) begin
      $fatal(1, "FAIL: %0d flops need a longer record than %0d edges", flops, RECORD);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      known_run[chain] = 0;
    end

    // two edges with scan_in unknown let any register on the scan_en path
    // settle while every flop stays unknown
    scan_en = 1'b1;
    scan_in = 'x;
    repeat (2) @(posedge clk);
    @(negedge clk);

    // fill every chain
    // Flops start unknown, so a chain of length L shows its first known bit
    // at edge L. Shifting stops once every chain has shown MARGIN known bits.
    settled = 0;
    while (!settled && edges < limit) begin
      next_level();
      step(1'b1, level);
      settled = 1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (sampled[edges][chain] === 1'b0 || sampled[edges][chain] === 1'b1) begin
          known_run[chain] = known_run[chain] + 1;
        end else begin
          known_run[chain] = 0;
        end
        if (known_run[chain] < MARGIN) begin
          settled = 0;
        end
      end
    end

    // chain lengths
    // The length L is the shortest delay that explains every sample from
    // edge L to the end of the fill, with the inversion of each stage, over
    // at least MARGIN samples.
    longest = 0;
    total = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      chain_length[chain] = 0;
      for (candidate = 1; candidate <= edges - MARGIN + 1 && chain_length[chain] == 0; candidate++) begin
        matching = 1;
        at = candidate;
        while (matching && at <= edges) begin
          expected = pattern[at - candidate + 1][chain] ^ candidate[0];
          if (sampled[at][chain] !== expected) begin
            matching = 0;
          end
          at++;
        end
        if (matching) begin
          chain_length[chain] = candidate;
        end
      end
      total += chain_length[chain];
      if (chain_length[chain] > longest) begin
        longest = chain_length[chain];
      end
    end

    // one capture edge, then shift again
    // scan_en falls and rises half a cycle before an edge. scan_in is unknown
    // at the first shift edge, so a correct scan_en path takes the unknown
    // bit in there and it leaves the chain one chain length later. A register
    // on the path would capture known data at that edge instead.
    next_level();
    step(1'b0, level);
    capture_edge = edges;
    step(1'b1, 'x);
    for (int cycle = 1; cycle < longest + MARGIN; cycle++) begin
      next_level();
      step(1'b1, level);
    end

    passed = 0;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      chain_failed = 0;
      if (chain_length[chain] == 0) begin
        $display("FAIL: chain %0d (%s): no length from 1 to %0d gives scan_out as scan_in delayed, %0d known bits at the end of the fill",
                 chain, clock_of(chain), capture_edge - MARGIN, known_run[chain]);
        chain_failed = 1;
      end else begin
        unknown = 0;
        moved = 0;
        captured = 0;
        mismatches = 0;
        first_mismatch = 0;
        for (at = chain_length[chain]; at <= edges; at++) begin
          expected = pattern[at - chain_length[chain] + 1][chain] ^ chain_length[chain][0];
          if (at != capture_edge + chain_length[chain] && sampled[at][chain] !== 1'b0 && sampled[at][chain] !== 1'b1) begin
            unknown++;
          end
          if (at < edges && held[at + 1][chain] !== sampled[at][chain]) begin
            moved++;
          end
          if (at >= capture_edge && at < capture_edge + chain_length[chain]) begin
            if (sampled[at][chain] !== expected) begin
              captured++;
            end
          end else if (at >= capture_edge + chain_length[chain]) begin
            if (sampled[at][chain] !== expected) begin
              if (mismatches == 0) begin
                first_mismatch = at - capture_edge - chain_length[chain] + 1;
              end
              mismatches++;
            end
          end
        end

        $display("chain %0d (%s): length %0d, %0d bits compared after the capture edge, %0d captured bits differ from a plain shift",
                 chain, clock_of(chain), chain_length[chain], edges - capture_edge - chain_length[chain] + 1, captured);
        if (unknown > 0) begin
          $display("FAIL: chain %0d: %0d unknown bits on scan_out after the chain filled", chain, unknown);
          chain_failed = 1;
        end
        if (moved > 0) begin
          $display("FAIL: chain %0d: scan_out changed %0d times between clock edges", chain, moved);
          chain_failed = 1;
        end
        if (mismatches > 0) begin
          $display("FAIL: chain %0d: %0d mismatches after the capture edge, the first from the bit shifted in at edge %0d after scan_en rose",
                   chain, mismatches, first_mismatch);
          chain_failed = 1;
        end
        if (captured == 0) begin
          $display("FAIL: chain %0d: the edge with scan_en low shifted like the others", chain);
          chain_failed = 1;
        end
      end
      if (chain_failed) begin
        failed++;
      end else begin
        passed++;
      end
    end

    // every flop sits on a chain
    if (total == flops) begin
      $display("chains hold %0d flops, every flop of the netlist", total);
      passed++;
    end else begin
      $display("FAIL: chains hold %0d flops, the netlist has %0d", total, flops);
      failed++;
    end

    $display("scan shift %s: %0d passed, %0d failed", LEVEL, passed, failed);
    if (failed > 0) begin
      $fatal(1, "scan shift %s failed", LEVEL);
    end
    $finish;
  end

endmodule
