# Attic-EC

Attic-EC is the pole-zero echo canceller of a quad-port 10GBASE-T PHY on
ASAP7 at 800 MHz. Sixteen hardened pair tiles (`ec_tile`) each cancel the
transmit echo of one pair with an adaptive FIR head of 16 taps and two
adaptive first-order IIR tail sections with fourth-order lookahead. The top
(`attic_ec`) holds the tiles in a 4 x 4 array with the register ring, the
mode sequencers, the shared pole engine and the port registers.

![attic_ec routed, fill left out: sixteen tiles in a 4 x 4 array, the top's logic along the west edge and the middle channel, the monitor keep-out hatched at the south-west](runs/attic_ec_final.png)

Both levels are signed off. The tile ends `SIGNOFF PASS` (again on its
rebuild from the RTL), and the top ends `SIGNOFF PASS attic_ec: 29 passed`
on its sixth pass, after three ECO rounds on the routed database
(`runs/attic_ec_sixth_pass.rst`). `make signoff` from a clean clone at
1441805 rebuilt both levels to the same GDS and signed both off again
(`runs/release_runs.rst`). The project's own checks leave two
items open, listed in `signoff/pending` and below: the port register skew
measured across the tile pins, and hold on input ports and slew into the
tiles in flat timing.

RTL freeze: the RTL is frozen at commit 31f1f01. Later RTL changes need a
reason from a report, a review or a failing test, named in the commit
message.

## Targets and results

Figures at SS with 5% OCV and the locked uncertainty unless a corner is
named. Runs are recorded in `runs/runs.rst`.

| target | requirement | measured | run, commit |
|---|---|---|---|
| core clock | 800 MHz (1.25 ns) | tile: setup slack +155.6 ps at SS; top: +16.4 ps at SS on the sixth pass (+17.1 on the fifth, +12.6 on the fourth) | tile whole sign-off at 4228c3d and its rebuild at f8eef25; top sixth pass, whole sign-off, RTL 31f1f01, flow e8e5872 |
| hold | no violation at any corner | tile: +6.7 ps at FF; top: +6.7 ps at FF on the sixth pass (-9.8 ps on 5 endpoints on the fifth) | same |
| throughput | 12.8 Gsample/s | 12.8 (`bench_gsamples_per_s`, top workload on RTL) | top sign-off bench, 31f1f01 |
| latency | 4 cycles adc_ to res_ | 4 (`bench_latency_cycles`) | same |
| tile cells | about 24,000 | 23,897 logic cells, 25,593 with ABC's buffers, at TAPS = 16 | tile sign-off `size`, 4228c3d |
| top's own cells | about 12,000 | 10,383 at synthesis (9,608 without buffers and ties); 19,446 routed on the sixth pass, among them 2,226 + 3,296 hold buffers from the tree stage, 183 from global route and the ECO rounds' hold buffers (19,413 with two rounds on the fourth pass) | top sign-off `size` and check-targets, sixth pass |
| tile utilization | 60% at start | 59.6% at start, 61.2% final | tile check-targets, 4228c3d |
| channels | at most 12 um | 11.66 um and 10.8 um | top check-layout, fourth to sixth passes |
| SLVT | at most 25% of cells | 0.0% in the tile, 1.0% at the top (190 of 19,446 cells on the sixth pass) | check-targets, both levels (top sixth pass) |
| gated flops | at least 90% | 99.4% in the tile, 91.9% of the top's own (2,184 of 2,377) | check-targets, both levels (top sixth pass) |
| static IR drop | 3% (0.5% tile, 2.5% top) | tile 0.11%; top 1.11% (VSS, 7.74 mV) and 1.09% (VDD) on the sixth pass | tile sign-off; top sign-off `ir`, sixth pass |
| port register skew | within 62.5 ps of the mean | tile 35.3 ps; top 55.3 ps at SS, 41.3 at TT, 38.0 at FF on the sixth pass, none of 467 over (90.7 ps and 1 over on the fifth); the project's check across the tile pins reads 133.6 ps and fails | tile sign-off; top sixth pass, `clocks` and check-clock |
| clock slew at TT | at most 60 ps | tile 30.8 ps; top 51.4 ps on the sixth pass (68.5 ps on 10 pins on the fifth) | tile sign-off; top sixth pass, `clocks` |
| data slew at SS | at most 320 ps | tile passes; top 299.4 ps on the sixth pass (328.3 ps, 3 pins over, on the fourth), tile pins left out. Flat across both levels: 631 pins inside the tiles over 320 ps, worst 1,059.8 ps, on the top's nets into the tiles (miss) | tile sign-off; top sixth pass, `electrical`; `make flat-timing` at c58dd8d on the sixth pass |
| idle power | at most 15% of full load | 8.8% at SS (9.86 of 111.61 mW), 6.3% at TT (8.69 of 137.40 mW) | `make power` on the signed-off tile and the sixth pass's top (the same figures as on the fourth) |
| partial power | at most 40% of full load | 31.7% at SS (35.38 mW), 29.8% at TT (41.01 mW) | same |
| workload power at TT | reported | tile 8.26 mW; whole design 138.51 mW, each tile counted with its own run | tile and top (sixth pass) sign-off `power` |
| sign-off | SIGNOFF PASS at both levels | tile `SIGNOFF PASS` (whole run, again on the rebuild, and `SIGNOFF PASS ec_tile: 28 passed` under `--release`); top `SIGNOFF PASS attic_ec: 29 passed` on the sixth pass, and `SIGNOFF PASS attic_ec: 30 passed` under `--release`. Both again from a clean clone by `make signoff` at 1441805. The DRC deck ran on the windows that sign-off draws: 304 of the top's 1,517, 36 of the tile's 64 | `runs/ec_tile_signoff.rst`, `runs/attic_ec_sixth_pass.rst`, `runs/release_runs.rst` |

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
  31.7% of the workload at SS on the sixth pass; the activity has zero
  delay, so glitch power is left out).
- The top, signed off whole on its sixth pass (`SIGNOFF PASS attic_ec: 29
  passed`), after three routed-database ECO rounds. The third round let
  `res_data[96]_reg` tap its clock gate's output net, buffered the ten
  clock pins that the second round had left at 68.5 ps of slew at TT, and
  repaired hold on the second round's routed wires
  (`runs/attic_ec_sixth_pass.rst`). `make scan-shift-top` on this layout:
  11 passed, 0 failed.
- The four-state reset run (`make reset-x`), the target checks
  (`make check-targets`) and the flat timing check (`make flat-timing`),
  each with a negative target that is seen to fail.
- The one-command rebuild: `make signoff` in a clean clone at 1441805,
  with an empty HOME, rebuilt both levels to GDS equal to the signed-off
  layouts (`strmcmp`; final DEF and netlists byte for byte), ran both
  sign-off runs to `SIGNOFF PASS` and every own check, and ended with exit 1
  on the two misses below, port skew and flat timing
  (`runs/release_runs.rst`).

Open, each listed in `signoff/pending` with its figure:

- The project's own measure of port register skew across the tile pins
  (`make check-clock`, sixth pass) reads 133.6 ps against 62.5. It spans
  from tile 2's port registers (784.4 ps, the tile's clock pin at 485.3 ps
  and its own insertion of 299.1 ps) to a top register at 1,039.9 ps. The
  tiles' clock pins spread from 485.3 to 671.4 ps. Sign-off's own measure,
  over the top's 467 port registers, passes at 55.3 ps.
- Flat timing across both levels (`make flat-timing` on the sixth pass):
  setup is met in every mode and corner (+60.7 ps at func SS); hold misses
  by 18.5 ps at SS on 9 input-port endpoints (`adc_data[138]` to
  `pair_tile[13].tile_adc_data[8]_reg/D`) and by 11.5 ps at FF on 69, and
  at FF on one endpoint from the top to a tile (4.4 ps, tile 13's reset)
  and one from a tile to the top (2.4 ps, `res_data[106]_reg`) (-18.6 and
  -15.4 ps on the fourth pass); no path inside the tiles misses. Flat, the
  input budgets count from a mean that includes the tiles' registers,
  25.2 ps (FF) and 48.3 ps (SS) earlier than sign-off's
  (`runs/release_runs.rst`). A hold buffer on the top's side of each of
  the two crossing nets, as a fourth ECO round, is the repair in view; it
  is not made yet.
- Flat timing also judges slew against the cells' own limits since
  c58dd8d. On the sixth pass 631 pins inside the tiles are over 320 ps at
  SS (460 at FF), worst 1,059.8 ps at `pair_tile[11].u_tile/hold2307/A`.
  Each is a hold buffer right behind a tile input pin, on the pole
  coefficient, configuration and scan nets that the top drives into the
  tiles. Sign-off, which reads each level alone, passes both levels,
  since the tile's timing view gives its pins no slew limit. The repair
  in view is the data slew round of the ECO counting the tiles' input
  pins, with a slew limit on those pins in the tile's view; neither is
  made (`runs/release_runs.rst`).
- Weaknesses seen and not yet acted on: the top's placement crowds its
  logic at the west ring pins and along the channel between tile rows 1 and
  2 (`runs/attic_ec_final.png`); the tile's hold margin at FF is 6.7 ps.

## Test

The test command, which `.ci/run` calls on a clean checkout:

```
make ci
```

It runs three lanes side by side and prints each lane's output when the
lane ends. On a clean clone it took 931 s at 44ee9dd and 1,359 s at
fdaa646, the second while another 12-thread detailed route shared the
machine, against 1,594 s with the same steps in sequence. The top's
mutants set that time (`runs/content_rebuild.rst`).

| lane | steps |
|---|---|
| `ci-top-signoff` | the top's `signoff run --only lock,design,bench,mutants,coverage` at 12 jobs, mostly its mutants |
| `ci-tile-flow` | the tile's flow through detailed placement at 6 threads, its early sign-off run, the floorplan check, the rerun check, the negative targets of both checks, and the scan shift run on the placed tile with its negative target |
| `ci-checks` | the tile's `signoff run --only lock,design,bench,mutants,coverage` at 3 jobs, the model's checks, the four-state reset run and its negative target, and the top's synthesis with its early sign-off run |

A stage reruns when the content of its inputs changes, not their dates.
Each stage depends on a record under `build/<level>/records/`, which
`flow/record.sh` rewrites only when its content changes: the values of the
environment variables that the stage's scripts read, the recipe's own
settings and a checksum of every input file, among them the database of
the stage before and, at the top, the tile's views. A changed setting
therefore reruns only the stages whose scripts read it and those after
them. Under `make -n` the records are compared and never written, and a
rule also depends on its inputs' dates in the build, since a record cannot
see a database that an earlier stage would write. A build folder made
before the records has none, so its first `make` reruns each stage once.
The rerun check (`make LEVEL=ec_tile rebuild-check`, with
`REBUILD_TARGET=place` by default) fails if `make -n` would run any step
of a built level with every tracked source taken as newer (`-W`), and its
negative target adds a placement rule that depends on its script's date.

`make signoff` rebuilds both levels from the RTL to GDS, runs `signoff run`
in full on the tile and then the top, and then the project's own checks
(`flow/signoff.sh`). Steps that read nothing of each other run side by side:
the tile's sign-off run beside the top's layout, and the top's sign-off run
(then flat timing, which reads its netlists and parasitics) beside the own
checks; each lane logs to `build/signoff_lanes/`. It runs outside CI: at 8 threads the tile took about
25 minutes to GDS and the top about two hours to its detailed route, then
about 45 minutes for each of its ECO rounds' detailed routes (three rounds;
more where a route stops on DRT-1231 and runs again); their whole sign-off
runs take 8 and 44 minutes. On a 2.0 GHz machine the detailed routes took 2.3 (tile,
19:43) to 2.8 times (top, 1:58:25) as long, and the tile's sign-off run 14
minutes; the top's ECO routes run at 14 threads there
(`ECO_ROUTE_THREADS`), where the third round's route took 1:17:34 and the
top's whole sign-off run 1 h 17 min at 10 cores. There, `make signoff` from
a clean clone took about 8 h 40 min in all, in two starts. The fifth pass rebuilt both levels from the RTL,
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
| `views/` | the tile's hand-off views (LEF, Liberty at SS, TT and FF), generated by `make handoff` and compared with each build by sign-off's `rebuilt` check |
| `runs/` | run records, the table of runs, sign-off figures and layout pictures |
