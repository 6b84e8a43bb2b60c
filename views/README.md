# Hand-off views

Generated files: `make handoff` copies them from the routed tile's build
(`build/ec_tile/`), and nobody edits them. They are what chip integration
reads of `ec_tile`:

| file | generator |
|---|---|
| `ec_tile/ec_tile.lef` | `flow/scripts/abstract_lef.tcl` (abstract of the routed tile: pins on M4 and M5, obstructions on M1 to M5) |
| `ec_tile/ec_tile_ss.lib`, `_tt.lib`, `_ff.lib` | `flow/scripts/timing_model.tcl`, one corner a session, from the constraints without driving cells; each carries a header line that names its generator |

Sign-off's `rebuilt` check (`signoff/ec_tile.toml`) compares them with the
views that each build writes: Liberty within 1% or 0.5 ps, the LEF as text.
The tile's GDS, netlist and parasitics are built, not committed: they come
from `make LEVEL=ec_tile final` and sign-off's own extraction.
