`verilator_config

// Only the design's own nets are traced, each once under the name of its
// driver pin. The bench is left out by scope, since a tracing_off by file
// would also drop every net of the instance that the bench declares.
tracing_off -file "*/asap7sc7p5t_*"
tracing_off -file "*/power_scan_flop.v"
tracing_off -scope "ec_bench_pkg*"
tracing_off -scope "power_tb*"
tracing_on -scope "power_tb.bench.dut.*"

// one model of the tile for all sixteen instances
no_inline -module "ec_tile"
