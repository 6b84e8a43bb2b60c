# Hand-off views

These are the views that chip integration receives of the tile (`ec_tile`)
and the top (`attic_ec`). `make handoff` builds the whole set of each level
from its routed database into `build/handoff/<level>/` and copies the LEF
and Liberty views into `views/<level>/`, where they are committed. Nobody
edits them. Each begins with a comment line that names its generator, and
the build writes that line itself, so the committed copy equals the built
one. Sign-off's `rebuilt` check (`signoff/ec_tile.toml`,
`signoff/attic_ec.toml`) compares the committed views with the ones that
each build writes: Liberty within 1% or 0.5 ps, the LEF as text.

| file in `build/handoff/<level>/` | content | written by | committed |
|---|---|---|---|
| `<level>.gds` | layout; the top's holds the tiles' layouts | the final stage (KLayout, from the final DEF) | no |
| `<level>.lef` | abstract | `flow/scripts/abstract_lef.tcl` | `views/<level>/` |
| `<level>_ss.lib`, `_tt.lib`, `_ff.lib` | timing model at each corner, with early clock-to-output arcs | `flow/scripts/timing_model.tcl`, then `flow/scripts/early_arcs.tcl`, one corner a session | `views/<level>/` |
| `<level>.v`, `<level>_pg.v` | netlist without and with supplies | the final stage | no |
| `<level>.spef` | parasitics | the final stage | no |
| `<level>_func.sdc`, `<level>_shift.sdc` | constraints of each mode | `flow/scripts/mode_sdc.tcl` | no |

The flow extracts once, with the platform's rules (`rcx_patterns.rules`,
model 0), and times every corner on that extraction, so each level has one
SPEF. The power figures of the three activity modes come from `make power`
and are given in the README's table of targets.

## Abstracts

The tile's pins are on M5 (south and north) and M4 (east and west). Its
supply pins are its M5 straps, and M1 to M5 are obstructed over the whole
outline.

The top's pins are on their data-flow edges: `adc_` on the south and `tx_`
on the north edge on M5, `res_` on the east and the ring on the west edge on
M4. Its supply pins are the M9 straps, where the bumps land, and the M8
straps below them, which `abstract_lef.tcl` adds from the power grid
(`ABSTRACT_SUPPLY_LAYERS`), since the grid makes pins on M9 only. M1 to M9
and the implant layers are obstructed over the whole outline, except the
monitor keep-out of 35 x 35 um at (4.792, 16.8) to (39.792, 51.8) um, which
is left open on M1 to M5 and the implant layers. The top has no cell and no
M1 to M5 wire there, and its wires and straps cross the keep-out on M6 and
above.

## Timing models

Each model is written from the routed level with its extracted parasitics,
in a session of one corner, with the constraints read without driving
cells and with `scan_en` left free. The top's model is timed through the
tiles' own models. The tool sets the port delays, loads and derating aside,
so the arcs are plain delays and checks: the level above adds its own
uncertainty and derating.

Each signal pin carries the level's own limit, so that the level above
repairs and judges the nets that it connects: an input a transition limit
(its loads' 320 ps less the slew of the level's own wire), an output a
capacitance limit (its driver's less the level's own load).

Each clocked output has two arcs from its clock pin. The first, from
`write_timing_model`, holds the late clock-to-output. The second holds the
early one, measured on the routed level at each load of the table (the
kit's pin capacitance ranges make the early path up to about 30 ps faster
at SS). A reader takes the later arc for setup and the earlier for hold.
The second arc carries `sdf_cond : "early"`, because OpenSTA keeps only the
first of two timing groups that agree in pins, type and conditions. That
condition has no effect on timing, but an SDF written through these views
names it. `early_arcs.tcl` also measures the late values again and stops
where one differs from the model by more than 1 ps. The flow of the top
builds on the tile's timing models up to its fifth ECO round, and reads
the hand-off views from its sixth on.

## Constraints

`mode_sdc.tcl` reads the level's constraints (`flow/constraints/`) in each
mode as sign-off times them, on the routed database with its parasitics and
propagated clocks, and writes them out with `write_sdc`. The port budgets
count from the register nearest the mean clock arrival on the flow's
extraction, which the written file names as each delay's reference pin.
The drivers and loads are the ones the level was signed off with.

## Check

`make LEVEL=<level> check-views` reads the committed LEF and Liberty into a
session with the platform alone, the way the level above reads them, and
compares them with the routed level: every pin shape, the pins' edges and
layers, the supply pins on each layer, the obstructions against the level's
own holes, and the setup and hold slack of every `adc_`, `tx_` and `res_`
port through the view against the routed level with its parasitics, at SS,
TT and FF, within 1 ps. `make LEVEL=<level> check-views-negative` must fail
on a missing LEF, on the FF view timed as SS, and on a LEF without its first
supply layer.
