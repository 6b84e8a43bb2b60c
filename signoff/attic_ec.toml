include = ["signoff/attic_ec.limits.toml", "signoff/attic_ec.bumps.toml"]
design = "designs/attic_ec.json"

[vars]
top_build = "build/attic_ec"

[files]
synth = "$top_build/1_synth.v"
odb = "$top_build/10_final.odb"
gds = "$top_build/10_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/attic_ec.sdc"]
vars = { SDC_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["flow/constraints/attic_ec.sdc"]
vars = { SDC_MODE = "shift" }

[[macro]]
name = "ec_tile"
lef = "build/ec_tile/ec_tile.lef"
gds = "build/ec_tile/10_final.gds"
lib = { slow = "build/ec_tile/views/ec_tile_ss.lib", typical = "build/ec_tile/views/ec_tile_tt.lib", fast = "build/ec_tile/views/ec_tile_ff.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, the chains of the top's own registers and the joins of the tiles' chains are added after synthesis"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.request_q_reg", "u_bridge.ack_q_reg"]
reason = "the bridge's four-phase request and acknowledge, each held until the other side answers, enter the other clock through request_sync and ack_sync"

[[crossing]]
scheme = "reset"
from = ["pair_tile[0].u_port_registers.rst_n_reg"]
reason = "the registered core reset, which synthesis shares with the port registers' copy, tells the ring nodes that the clk domain is in reset through clk_ready_sync"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.owner_q[*]_reg", "u_bridge.held_write_q_reg", "u_bridge.held_addr_q[*]_reg", "u_bridge.held_wdata_q[*]_reg"]
to = ["command_node[*]_reg", "command_write_reg", "command_addr[*]_reg", "command_wdata[*]_reg", "u_hub.global_access_reg"]
reason = "the access is held on the ring side from its grant until the acknowledge is seen, and the clk side loads it only when the synchronized request starts a command"

[[crossing]]
scheme = "qualified"
from = ["reply_data[*]_reg"]
to = ["ring[*].u_node.reply_q[*]_reg"]
reason = "the reply is held on the clk side, without reset, while the acknowledge is high, and a ring node loads it only on the synchronized acknowledge"

# Budgets of the ports that the specification leaves to the implementation,
# and of every port in shift, where both clocks run at 5 ns.
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.625]

[[timing.port]]
name = "ring_rst_n"
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "adc_*"
modes = ["shift"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "tx_*"
modes = ["shift"]
input_ns = [0.0, 0.68]

[[timing.port]]
name = "res_*"
modes = ["shift"]
output_ns = [0.0, 0.56]

[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.0, 2.5]

[[timing.port]]
name = "ring_rst_n"
modes = ["shift"]
input_ns = [0.0, 2.5]

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 2.5]

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# The hand-off views committed for chip integration (make handoff) equal the
# ones that this build wrote.
[[rebuilt]]
committed = "views/attic_ec/attic_ec_*.lib"
built = "$top_build/views/attic_ec_*.lib"

[[rebuilt]]
committed = "views/attic_ec/attic_ec.lef"
built = "$top_build/attic_ec.lef"
