`timescale 1ns / 1ps

module attic_ec_reset_x_tb;

  localparam real CLK_NS            = 1.25;
  localparam real RING_NS           = 10.0;
  localparam real RING_PHASE_NS     = 3.3;
  localparam int  RESET_CYCLES      = 64;
  localparam int  RING_RESET_CYCLES = 4;
  localparam int  CHECK_CYCLES      = 48;

  reg clk      = 1'b0;
  reg ring_clk = 1'b0;

  always #(CLK_NS / 2.0) clk = ~clk;

  initial begin
    #(RING_PHASE_NS);
    forever #(RING_NS / 2.0) ring_clk = ~ring_clk;
  end

  // idle inputs
  reg          rst_n         = 1'b1;
  reg          ring_rst_n    = 1'b1;
  reg  [15:0]  adc_valid     = 16'd0;
  reg  [159:0] adc_data      = 160'd0;
  reg  [15:0]  tx_valid      = 16'd0;
  reg  [63:0]  tx_symbol     = 64'd0;
  reg          ring_in_valid = 1'b0;
  reg  [31:0]  ring_in_data  = 32'd0;
  reg          scan_en       = 1'b0;
  reg  [9:0]   scan_in       = 10'd0;
  wire [15:0]  res_valid;
  wire [191:0] res_data;
  wire         ring_out_valid;
  wire [31:0]  ring_out_data;
  wire [9:0]   scan_out;

  attic_ec dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .adc_valid      (adc_valid),
    .adc_data       (adc_data),
    .tx_valid       (tx_valid),
    .tx_symbol      (tx_symbol),
    .res_valid      (res_valid),
    .res_data       (res_data),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  `include "ec_tile_registers.svh"

  `define TOP_REGISTER(PATH) check($sformatf("%s.%s", name, `"PATH`"), PATH);
  `define TOP_GATE(PATH) gate_open($sformatf("%s.%s", name, `"PATH`"), PATH.enable);

  int    unknowns = 0;
  int    checked  = 0;
  int    closed   = 0;
  int    gates    = 0;
  event  sample;
  event  core_gates;
  event  ring_gates;
  string name     = "attic_ec";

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

  // ports and the top's own registers
  always @(sample) begin
    `TOP_REGISTER(res_valid)
    `TOP_REGISTER(res_data)
    `TOP_REGISTER(ring_out_valid)
    `TOP_REGISTER(ring_out_data)
    `TOP_REGISTER(scan_out)
    `TOP_REGISTER(dut.reset_q)
    `TOP_REGISTER(dut.ring_in_valid_q)
    `TOP_REGISTER(dut.ring_in_data_q)
    `TOP_REGISTER(dut.u_bridge.request_q)
    `TOP_REGISTER(dut.u_bridge.owner_q)
    `TOP_REGISTER(dut.u_bridge.held_write_q)
    `TOP_REGISTER(dut.u_bridge.held_addr_q)
    `TOP_REGISTER(dut.u_bridge.held_wdata_q)
    `TOP_REGISTER(dut.u_bridge.clk_ready_sync.stage1_q)
    `TOP_REGISTER(dut.u_bridge.clk_ready_sync.stage2_q)
    `TOP_REGISTER(dut.u_bridge.ack_sync.stage1_q)
    `TOP_REGISTER(dut.u_bridge.ack_sync.stage2_q)
    `TOP_REGISTER(dut.u_bridge.request_sync.stage1_q)
    `TOP_REGISTER(dut.u_bridge.request_sync.stage2_q)
    `TOP_REGISTER(dut.u_bridge.busy_q)
    `TOP_REGISTER(dut.u_bridge.ack_q)
    `TOP_REGISTER(dut.u_bridge.command_valid)
    `TOP_REGISTER(dut.u_bridge.command_node)
    `TOP_REGISTER(dut.u_bridge.command_addr)
    `TOP_REGISTER(dut.u_bridge.command_write)
    `TOP_REGISTER(dut.u_bridge.command_wdata)
    `TOP_REGISTER(dut.u_hub.changed_q)
    `TOP_REGISTER(dut.u_hub.pole_read_data)
    `TOP_REGISTER(dut.u_hub.pole_pending_q)
    `TOP_REGISTER(dut.u_hub.mode_request_q)
    `TOP_REGISTER(dut.u_hub.cfg_valid)
    `TOP_REGISTER(dut.u_hub.pending_q)
    `TOP_REGISTER(dut.u_hub.pending_row_q)
    `TOP_REGISTER(dut.u_pole_engine.index_q)
    `TOP_REGISTER(dut.u_pole_engine.step_q)
    `TOP_REGISTER(dut.u_pole_engine.entry_q)
    `TOP_REGISTER(dut.u_pole_engine.a_q)
    `TOP_REGISTER(dut.u_pole_engine.operand_x_q)
    `TOP_REGISTER(dut.u_pole_engine.operand_y_q)
    `TOP_REGISTER(dut.u_pole_engine.partial_q)
    `TOP_REGISTER(dut.u_pole_engine.product_q)
    `TOP_REGISTER(dut.u_pole_engine.a2_q)
    `TOP_REGISTER(dut.u_pole_engine.a3_q)
    `TOP_REGISTER(dut.u_pole_engine.pole_load)
  end

  // the bridge's reply data and its gate are left out: the data has no reset
  // by design and is read only under the acknowledge

  always @(core_gates) begin
    `TOP_GATE(dut.u_bridge.command_gate)
    `TOP_GATE(dut.u_hub.changed_gate)
    `TOP_GATE(dut.u_hub.table_read_gate)
    `TOP_GATE(dut.u_hub.mode_gate)
    `TOP_GATE(dut.u_hub.valid_gate)
    `TOP_GATE(dut.u_hub.pending_gate)
    `TOP_GATE(dut.u_pole_engine.control_gate)
    `TOP_GATE(dut.u_pole_engine.entry_gate)
    `TOP_GATE(dut.u_pole_engine.project_gate)
    `TOP_GATE(dut.u_pole_engine.operand_gate)
    `TOP_GATE(dut.u_pole_engine.partial_gate)
    `TOP_GATE(dut.u_pole_engine.product_gate)
    `TOP_GATE(dut.u_pole_engine.square_gate)
    `TOP_GATE(dut.u_pole_engine.cube_gate)
    `TOP_GATE(dut.u_pole_engine.load_gate)
  end

  always @(ring_gates) begin
    `TOP_GATE(dut.ring_in_gate)
    `TOP_GATE(dut.u_bridge.held_gate)
  end

  genvar index;
  generate
    for (index = 0; index < 5; index = index + 1) begin : ring_check
      always @(sample) begin
        `TOP_REGISTER(dut.ring[index].u_node.frame_out_valid)
        `TOP_REGISTER(dut.ring[index].u_node.frame_out_data)
        `TOP_REGISTER(dut.ring[index].u_node.outstanding_q)
        `TOP_REGISTER(dut.ring[index].u_node.ready_q)
        `TOP_REGISTER(dut.ring[index].u_node.reply_q)
      end

      always @(ring_gates) begin
        `TOP_GATE(dut.ring[index].u_node.frame_gate)
        `TOP_GATE(dut.ring[index].u_node.reply_gate)
      end
    end

    for (index = 0; index < 4; index = index + 1) begin : row_check
      always @(sample) begin
        `TOP_REGISTER(dut.sequencer[index].u_sequencer.state)
        `TOP_REGISTER(dut.sequencer[index].u_sequencer.count_q)
        `TOP_REGISTER(dut.sequencer[index].u_sequencer.ctl_clk_en)
        `TOP_REGISTER(dut.sequencer[index].u_sequencer.ctl_freeze)
        `TOP_REGISTER(dut.sequencer[index].u_sequencer.ctl_train)
        `TOP_REGISTER(dut.sequencer[index].u_sequencer.ctl_update)
        `TOP_REGISTER(dut.sequencer[index].u_sequencer.input_enable)
        `TOP_REGISTER(dut.sequencer[index].u_sequencer.output_enable)
        `TOP_REGISTER(dut.u_hub.cfg_row[index].write_q)
        `TOP_REGISTER(dut.u_hub.cfg_row[index].addr_q)
        `TOP_REGISTER(dut.u_hub.cfg_row[index].wdata_q)
        `TOP_REGISTER(dut.u_hub.capture[index].valid_q)
        `TOP_REGISTER(dut.u_hub.capture[index].data_q)
        `TOP_REGISTER(dut.u_pole_engine.load_row[index].section_q)
        `TOP_REGISTER(dut.u_pole_engine.load_row[index].row_a_q)
        `TOP_REGISTER(dut.u_pole_engine.load_row[index].row_a2_q)
        `TOP_REGISTER(dut.u_pole_engine.load_row[index].row_a3_q)
        `TOP_REGISTER(dut.u_pole_engine.load_row[index].row_a4_q)
      end

      always @(core_gates) begin
        `TOP_GATE(dut.sequencer[index].u_sequencer.count_gate)
        `TOP_GATE(dut.u_hub.cfg_row[index].row_gate)
        `TOP_GATE(dut.u_hub.capture[index].capture_gate)
        `TOP_GATE(dut.u_pole_engine.load_row[index].row_gate)
      end
    end

    for (index = 0; index < 32; index = index + 1) begin : pole_check
      always @(sample)
        `TOP_REGISTER(dut.u_hub.table_entry[index].value_q)

      always @(core_gates)
        `TOP_GATE(dut.u_hub.table_entry[index].entry_gate)
    end

    for (index = 0; index < 16; index = index + 1) begin : tile_check
      always @(sample) begin
        string name;
        name = $sformatf("attic_ec.pair_tile[%0d]", index);
        `TOP_REGISTER(dut.pair_tile[index].tile_reset_q)
        `TOP_REGISTER(dut.pair_tile[index].ctl_clk_en_q)
        `TOP_REGISTER(dut.pair_tile[index].ctl_freeze_q)
        `TOP_REGISTER(dut.pair_tile[index].ctl_train_q)
        `TOP_REGISTER(dut.pair_tile[index].u_port_registers.tile_adc_valid)
        `TOP_REGISTER(dut.pair_tile[index].u_port_registers.tile_adc_data)
        `TOP_REGISTER(dut.pair_tile[index].u_port_registers.tile_tx_valid)
        `TOP_REGISTER(dut.pair_tile[index].u_port_registers.tile_tx_symbol)
        `TOP_REGISTER(dut.pair_tile[index].u_port_registers.res_valid)
        `TOP_REGISTER(dut.pair_tile[index].u_port_registers.res_data)
        name = $sformatf("attic_ec.pair_tile[%0d].u_tile", index);
        `CHECK_TILE(dut.pair_tile[index].u_tile)
      end

      always @(core_gates) begin
        string name;
        name = $sformatf("attic_ec.pair_tile[%0d]", index);
        `TOP_GATE(dut.pair_tile[index].ctl_gate)
        `TOP_GATE(dut.pair_tile[index].u_port_registers.adc_gate)
        `TOP_GATE(dut.pair_tile[index].u_port_registers.res_gate)
        name = $sformatf("attic_ec.pair_tile[%0d].u_tile", index);
        `CHECK_TILE_GATES(dut.pair_tile[index].u_tile)
      end
    end
  endgenerate

  initial begin
    #(2000 * CLK_NS);
    $fatal(1, "RESET-X FAIL watchdog at %0t", $realtime);
  end

  // each reset for exactly its minimum length, released after a clock edge,
  // with its gates checked in its last cycle
  task automatic core_reset();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    -> core_gates;
    #(CLK_NS / 10.0);
    rst_n = 1'b1;
    $display("rst_n low for %0d clk cycles, released at %0t", RESET_CYCLES, $realtime);
  endtask

  task automatic ring_reset();
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (RING_RESET_CYCLES) @(posedge ring_clk);
    @(negedge ring_clk);
    -> ring_gates;
    #(CLK_NS / 10.0);
    ring_rst_n = 1'b1;
    $display("ring_rst_n low for %0d ring_clk cycles, released at %0t", RING_RESET_CYCLES, $realtime);
  endtask

  initial begin
    string order;
    int    cycle;
    if (!$value$plusargs("order=%s", order))
      order = "together";
    if (order == "together") begin
      fork
        core_reset();
        ring_reset();
      join
    end else if (order == "ring_first") begin
      ring_reset();
      core_reset();
    end else if (order == "clk_first") begin
      core_reset();
      ring_reset();
    end else
      $fatal(1, "RESET-X FAIL unknown order %s", order);

    // every clk cycle after both releases, stopping at the first with an unknown bit
    for (cycle = 1; cycle <= CHECK_CYCLES && unknowns == 0; cycle++) begin
      @(negedge clk);
      checked = 0;
      -> sample;
      #(CLK_NS / 10.0);
    end
    if (unknowns > 0)
      $fatal(1, "RESET-X FAIL attic_ec (%s): %0d of %0d signals unknown in clk cycle %0d after reset, %0d of %0d clock gates not open in the last reset cycles",
             order, unknowns, checked, cycle - 1, closed, gates);
    if (closed > 0)
      $fatal(1, "RESET-X FAIL attic_ec (%s): %0d of %0d clock gates not open in the last reset cycles, every signal known for %0d clk cycles after reset",
             order, closed, gates, CHECK_CYCLES);
    $display("RESET-X PASS attic_ec (%s): %0d clock gates open in the last reset cycles, %0d signals known in each of %0d clk cycles after reset",
             order, gates, checked, CHECK_CYCLES);
    $finish;
  end

endmodule
