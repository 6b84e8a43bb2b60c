// the including module declares check(what, value) and a string name, the
// prefix of every report

`define TILE_REGISTER(TILE, PATH) check($sformatf("%s.%s", name, `"PATH`"), TILE.PATH);

`define CHECK_TILE(TILE) \
  `TILE_REGISTER(TILE, res_valid) \
  `TILE_REGISTER(TILE, res_data) \
  `TILE_REGISTER(TILE, sts_valid) \
  `TILE_REGISTER(TILE, sts_data) \
  `TILE_REGISTER(TILE, scan_out) \
  `TILE_REGISTER(TILE, control.rst_n_q) \
  `TILE_REGISTER(TILE, control.clk_en_q) \
  `TILE_REGISTER(TILE, control.clk_en_last_q) \
  `TILE_REGISTER(TILE, control.freeze_q) \
  `TILE_REGISTER(TILE, control.train_q) \
  `TILE_REGISTER(TILE, control.cfg_valid_q) \
  `TILE_REGISTER(TILE, control.cfg_write_q) \
  `TILE_REGISTER(TILE, control.cfg_addr_q) \
  `TILE_REGISTER(TILE, control.cfg_wdata_q) \
  `TILE_REGISTER(TILE, control.pole_load_q) \
  `TILE_REGISTER(TILE, control.pole_section_q) \
  `TILE_REGISTER(TILE, control.pole_q) \
  `TILE_REGISTER(TILE, control.powers0_q) \
  `TILE_REGISTER(TILE, control.powers1_q) \
  `TILE_REGISTER(TILE, control.step_q) \
  `TILE_REGISTER(TILE, control.sts_valid_q) \
  `TILE_REGISTER(TILE, control.sts_data_q) \
  `TILE_REGISTER(TILE, history.valid_q) \
  `TILE_REGISTER(TILE, history.symbol_q) \
  `TILE_REGISTER(TILE, history.levels_q) \
  `TILE_REGISTER(TILE, history.signs_q) \
  for (int tap = 0; tap < $bits(TILE.coefficients) / 16; tap++) \
    check($sformatf("%s.fir.taps[%0d].coef_q", name, tap), TILE.coefficients[16*tap +: 16]); \
  `TILE_REGISTER(TILE, fir.middle_q) \
  `TILE_REGISTER(TILE, fir.sum_q) \
  `TILE_REGISTER(TILE, fir.carry_q) \
  `TILE_REGISTER(TILE, fir.fir_sum_q) \
  `TILE_REGISTER(TILE, tail0.state_q) \
  `TILE_REGISTER(TILE, tail0.numerator_q) \
  `TILE_REGISTER(TILE, tail0.pole_sum_q) \
  `TILE_REGISTER(TILE, tail0.pole_carry_q) \
  `TILE_REGISTER(TILE, tail0.input_sum_q) \
  `TILE_REGISTER(TILE, tail0.input_carry_q) \
  `TILE_REGISTER(TILE, tail0.sum_q) \
  `TILE_REGISTER(TILE, tail0.carry_q) \
  `TILE_REGISTER(TILE, tail0.fraction_carry_q) \
  `TILE_REGISTER(TILE, tail0.total_q) \
  `TILE_REGISTER(TILE, tail0.tail_sum_q) \
  `TILE_REGISTER(TILE, tail0.tail_carry_q) \
  `TILE_REGISTER(TILE, tail0.tail_round_q) \
  `TILE_REGISTER(TILE, tail0.sign_q) \
  `TILE_REGISTER(TILE, tail1.state_q) \
  `TILE_REGISTER(TILE, tail1.numerator_q) \
  `TILE_REGISTER(TILE, tail1.pole_sum_q) \
  `TILE_REGISTER(TILE, tail1.pole_carry_q) \
  `TILE_REGISTER(TILE, tail1.input_sum_q) \
  `TILE_REGISTER(TILE, tail1.input_carry_q) \
  `TILE_REGISTER(TILE, tail1.sum_q) \
  `TILE_REGISTER(TILE, tail1.carry_q) \
  `TILE_REGISTER(TILE, tail1.fraction_carry_q) \
  `TILE_REGISTER(TILE, tail1.total_q) \
  `TILE_REGISTER(TILE, tail1.tail_sum_q) \
  `TILE_REGISTER(TILE, tail1.tail_carry_q) \
  `TILE_REGISTER(TILE, tail1.tail_round_q) \
  `TILE_REGISTER(TILE, tail1.sign_q) \
  `TILE_REGISTER(TILE, output_stage.sample_valid_q) \
  `TILE_REGISTER(TILE, output_stage.sample_q) \
  `TILE_REGISTER(TILE, output_stage.tail_q) \
  `TILE_REGISTER(TILE, output_stage.estimate_q) \
  `TILE_REGISTER(TILE, output_stage.res_valid_q) \
  `TILE_REGISTER(TILE, output_stage.residual_q) \
  `TILE_REGISTER(TILE, output_stage.update_q) \
  `TILE_REGISTER(TILE, output_stage.fir_up_q) \
  `TILE_REGISTER(TILE, output_stage.fir_down_q) \
  `TILE_REGISTER(TILE, output_stage.tail_up_q) \
  `TILE_REGISTER(TILE, output_stage.tail_down_q)

// every clock gate of one tile, each of which the registered reset must hold
// open, through gate_open(what, enable)

`define TILE_GATE(TILE, PATH) gate_open($sformatf("%s.%s", name, `"PATH`"), TILE.PATH.enable);

`define CHECK_TILE_GATES(TILE) \
  `TILE_GATE(TILE, datapath_gate) \
  `TILE_GATE(TILE, bank_gate) \
  `TILE_GATE(TILE, control.cfg_gate) \
  `TILE_GATE(TILE, control.pole_gate) \
  `TILE_GATE(TILE, control.powers0_gate) \
  `TILE_GATE(TILE, control.powers1_gate) \
  `TILE_GATE(TILE, control.control_gate) \
  `TILE_GATE(TILE, history.symbol_gate) \
  `TILE_GATE(TILE, output_stage.sample_gate) \
  `TILE_GATE(TILE, output_stage.residual_gate)
