# Attic-EC

Attic-EC is the pole-zero echo canceller of a quad-port 10GBASE-T PHY on
ASAP7 at 800 MHz. Sixteen hardened pair tiles (`ec_tile`) each cancel the
transmit echo of one pair with an adaptive FIR head of 16 taps and two
adaptive first-order IIR tail sections with fourth-order lookahead. The top
(`attic_ec`) holds the tiles in a 4 x 4 array with the register ring, the
mode sequencers, the shared pole engine and the port registers.

![attic_ec routed, fill left out: sixteen tiles in a 4 x 4 array, the top's logic along the west edge and the middle channel, the monitor keep-out hatched at the south-west](runs/attic_ec_final.png)

The tile is signed off (`SIGNOFF PASS`, again on its rebuild from the RTL).
The top is routed to GDS in five passes and is not signed off. The fourth
pass, with a whole sign-off run, passed timing at every corner and mode and
left seven port registers late on their clocks and three data pins over the
slew limit. The fifth pass, rebuilt from the RTL with a second ECO round for
those two items, passes data slew and leaves one port register late, ten
clock pins over the clock slew limit and five hold endpoints missing by up
to 9.8 ps at FF; only sign-off's slack, electrical and clocks checks were
run on it. The open items are listed in `signoff/pending` and below.

RTL freeze: the RTL is frozen at commit 31f1f01. Later RTL changes need a
reason from a report, a review or a failing test, named in the commit
message.

## Targets and results

Figures at SS with 5% OCV and the locked uncertainty unless a corner is
named. Runs are recorded in `runs/runs.rst`.

| target | requirement | measured | run, commit |
|---|---|---|---|
| core clock | 800 MHz (1.25 ns) | tile: setup slack +155.6 ps at SS; top: met, +17.1 ps at SS on the fifth pass (+12.6 on the fourth, -99.5 on the third) | tile whole sign-off at 4228c3d and its rebuild at f8eef25; top fifth pass (`slack`), RTL 31f1f01, flow f8eef25 |
| hold | no violation at any corner | tile: +6.7 ps at FF; top: -9.8 ps at FF on 5 of 6,830 endpoints on the fifth pass (met at every corner on the fourth, -49.8 ps at FF on the third) | same |
| throughput | 12.8 Gsample/s | 12.8 (`bench_gsamples_per_s`, top workload on RTL) | top sign-off bench, 31f1f01 |
| latency | 4 cycles adc_ to res_ | 4 (`bench_latency_cycles`) | same |
| tile cells | about 24,000 | 23,897 logic cells, 25,593 with ABC's buffers, at TAPS = 16 | tile sign-off `size`, 4228c3d |
| top's own cells | about 12,000 | 10,383 at synthesis; 19,413 routed (fourth pass), among them 2,226 + 3,296 hold buffers from the tree stage, 183 from global route and 287 from the two ECO rounds | top sign-off `size` and check-targets, fourth pass |
| tile utilization | 60% at start | 59.6% at start, 61.2% final | tile check-targets, 4228c3d |
| channels | at most 12 um | 11.66 um and 10.8 um | top check-layout, fourth and fifth passes |
| SLVT | at most 25% of cells | 0.0% in the tile, 1.0% at the top (190 of 19,411 cells on the fifth pass) | check-targets, both levels (top fourth and fifth passes) |
| gated flops | at least 90% | 99.4% in the tile, 91.9% of the top's own | check-targets, both levels (top fourth and fifth passes) |
| static IR drop | 3% (0.5% tile, 2.5% top) | tile 0.11%; top passed on the fourth pass (1.10%, 7.7 mV, on the second; VSS was 2.73% in the first) | tile sign-off; top sign-off `ir` |
| port register skew | within 62.5 ps of the mean | tile 35.3 ps; top 90.7 ps at SS on the fifth pass, 1 of 467 port registers over (`res_data[96]_reg`; 113.3 ps and 7 over on the fourth, passed on the third); the project's check across the tile pins reads 133.4 ps and fails | tile sign-off; top fifth pass, `clocks` and check-clock |
| clock slew at TT | at most 60 ps | tile 30.8 ps; top 68.5 ps on 10 of 2,377 pins on the fifth pass (passed on the fourth, 256.5 ps on 38 pins on the third) | same |
| data slew at SS | at most 320 ps | tile passes; top passes on the fifth pass (328.3 ps, 3 pins over, on the fourth; 13 on the third) | tile sign-off; top fifth pass, `electrical` |
| idle power | at most 15% of full load | 8.8% at SS (9.86 of 111.61 mW), 6.3% at TT (8.69 of 137.40 mW) | `make power` on the signed-off tile and the fourth pass's top |
| partial power | at most 40% of full load | 31.7% at SS (35.38 mW), 29.8% at TT (41.01 mW) | same |
| workload power at TT | reported | tile 8.26 mW; whole design 138.51 mW, each tile counted with its own run | tile and top (fourth pass) sign-off `power` |
| sign-off | SIGNOFF PASS at both levels | tile `SIGNOFF PASS` (whole run, again on the rebuild); top not signed off: on the fourth pass's whole run slack, DRC, LVS, IR and the rest passed, with clocks and electrical open; on the fifth pass electrical passes, clocks and slack (hold) fail, and the other checks were not run | `runs/ec_tile_signoff.rst`, `runs/attic_ec_fourth_pass.rst`, `runs/attic_ec_fifth_pass.rst` |

## What is closed and what is open

Closed:

- The specification, the interface and the design review table (`doc/`).
- The bit-exact reference model with 55 checks, and the tile vectors it writes.
- The RTL at full size, TAPS = 16, frozen at 31f1f01.
- The tile from RTL to GDS with its hand-off views (LEF, Liberty at SS, TT
  and FF, each written in a session of one corner, netlist, SPEF), signed
  off whole (`runs/ec_tile_signoff.rst`).
- Both benches on the RTL, coverage (tile 100% of lines and branches, top
  99.8% and 99.6%) and mutants (tile 30 of 30 and 20 of 20, top 28 of 30
  and 19 of 20) in CI.
- The power ratios on the final layouts (`make power`: idle 8.8% and partial
  31.7% of the workload at SS on the fourth pass; the activity has zero
  delay, so glitch power is left out).
- The top's setup and hold at every corner and mode, and its clock pin
  slew, on the fourth pass (after two routed-database ECO rounds); its data
  slew on the fifth pass.
- The four-state reset run (`make reset-x`), the target checks
  (`make check-targets`) and the flat timing check (`make flat-timing`),
  each with a negative target that is seen to fail.

Open, each listed in `signoff/pending` with its figure:

- The top's port registers (fifth pass): `res_data[96]_reg` arrives
  90.7 ps from the mean at SS (79.5 at TT, 73.2 at FF), against 62.5; 1 of
  467 (7, up to 113.3 ps, on the fourth pass). The fourth pass's first ECO
  round had put clock buffer chains on long clock wires, which cured the
  clock pin slew and made already-late registers later; the fifth pass's
  second round moved 30 clock pins of late port registers to earlier clock
  nets nearby. `res_data[96]_reg` found none within 40 um: its chain's first
  buffer was legalised 38 um off the line, which runs over a tile
  (`runs/attic_ec_fifth_pass.rst`). The project's own measure across the
  tile pins (`make check-clock`) reads 133.4 ps against 62.5.
- The top's clock pin slew (fifth pass): 68.5 ps at TT on 10 of 2,377 pins
  against 60, the tile 8 `tile_adc_data` registers that the second round
  moved onto their clock gate's unbuffered output net.
- The top's hold (fifth pass): -9.8 ps at FF in func and shift on 5 of
  6,830 endpoints, near registers whose clocks the second round moved; its
  hold repair timed the moved pins without their new wires.
- Not run on the fifth pass's layout: the whole sign-off run (DRC, LVS, IR,
  benches, mutants and the rest), `make power` and `make flat-timing`; their
  figures above and below are the fourth pass's. `make scan-shift-top` ran
  on it: 11 passed, 0 failed.
- Flat timing across both levels (`make flat-timing` on the fourth pass):
  setup is met in every mode and corner (+58.7 ps at func SS); hold misses
  by 18.6 ps at SS on input ports and by 15.4 ps at FF on input ports and
  between the top and the tiles; nothing misses inside the tiles. Flat, the
  input budgets count from a mean that includes the tiles' registers, about
  25 ps earlier than sign-off's.
- The locked limits give `cells = 48000` for the tile and `cells = 24000`
  for the top, twice the requirements' 24,000 and 12,000. The figures here
  are held to the requirements' sizes.
- Stages rebuild on file dates, not on their inputs' content, so a build
  folder that comes back with new dates is rebuilt whole.
- Weaknesses seen and not yet acted on: the top's placement crowds its
  logic at the west ring pins and along the channel between tile rows 1 and
  2 (`runs/attic_ec_final.png`); the tile's hold margin at FF is 6.7 ps;
  the hub's long nets reach the tiles' input pins with up to 1,051.5 ps of
  slew at SS on the third pass's routed wires (`u_hub.cfg_row[2].write_q`
  at `pair_tile[11].u_tile/cfg_write`), which no check limits, since the
  tile's timing view carries no slew limit on its pins.

## Test

The test command, which `.ci/run` calls on a clean checkout:

```
make ci
```

It runs `signoff run --only lock,design,bench,mutants,coverage` at both
levels, the model's checks, the four-state reset run and its negative
target, the tile's flow through detailed placement with its early sign-off
run and the floorplan check (and that check's negative target), and the
top's synthesis with its early sign-off run.

`make signoff` rebuilds both levels from the RTL to GDS, runs `signoff run`
in full on the tile and then the top, and then the project's own checks
(`flow/signoff.sh`). It runs outside CI: at 8 threads the tile took about
25 minutes to GDS and the top about two hours to its detailed route, then
about 45 minutes for each of its two ECO rounds' detailed routes (more where
a route stops on DRT-1231 and runs again); their whole sign-off runs take 8
and 44 minutes. On a 2.0 GHz machine the detailed routes took 2.3 (tile,
19:43) to 2.8 times (top, 1:58:25) as long, and the tile's sign-off run 14
minutes; the top's ECO routes run at 14 threads there
(`ECO_ROUTE_THREADS`). The fifth pass rebuilt both levels from the RTL,
stage by stage rather than as `make signoff`; that found and mended a
Makefile fault that stopped a build from the RTL at the top's floorplan
(`runs/attic_ec_fifth_pass.rst`).

## Tools

| tool | use |
|---|---|
| `signoff` | the project's sign-off; only `SIGNOFF PASS` is signed off |
| Yosys (with read_slang) | synthesis |
| OpenROAD and OpenSTA | floorplan, power grid, scan, placement, clock tree, routing, ECO, views, flat timing, power |
| KLayout with its Python module | GDS merge and layout pictures |
| Icarus Verilog | four-state reset run, scan shift simulation |
| Verilator | testbenches (through `signoff`), power activity, lint |
| Python 3 with pytest | reference model and its checks |
| ASAP7 platform in `$FLOW_HOME/platforms/asap7` | cells, Liberty, LEF, GDS, cell models |
| GNU make, bash | flow driver and CI |

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/` | the top and tile testbenches, the four-state reset run, the scan shift simulation and the power harness |
| `model/` | the bit-exact reference model and the tile vector generator |
| `tests/cases/` | tile vectors generated by the model |
| `doc/` | specification, interface, design review |
| `flow/` | constraints, settings by level, one script per stage, the project's own checks |
| `signoff/` | sign-off configurations, the locked limits, the bump sources and the open items |
| `runs/` | run records, the table of runs, sign-off figures and layout pictures |
