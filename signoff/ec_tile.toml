include = "signoff/ec_tile.limits.toml"
design = "designs/ec_tile.json"

[files]
synth = "build/ec_tile/1_synth.v"
odb = "build/ec_tile/10_final.odb"
gds = "build/ec_tile/10_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/ec_tile.sdc"]
vars = { SDC_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["flow/constraints/ec_tile.sdc"]
vars = { SDC_MODE = "shift" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and their four chains are added after synthesis, by placement"

# Tile ports run register to register inside the top, and each side gets
# half the core period.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# The register bus carries the ring's 18-bit data field to every tile, and
# the tile's own registers are 16 bits wide.
[[allow]]
what = "unread_input"
names = ["cfg_wdata[16]", "cfg_wdata[17]"]
reason = "the tile's registers take cfg_wdata[15:0]; the two upper bits of the ring's data field serve only the top's pole registers"

# The hand-off views committed for chip integration (make handoff) equal the
# ones that this build wrote.
[[rebuilt]]
committed = "views/ec_tile/ec_tile_*.lib"
built = "build/ec_tile/views/ec_tile_*.lib"

[[rebuilt]]
committed = "views/ec_tile/ec_tile.lef"
built = "build/ec_tile/ec_tile.lef"
