# Attic-EC

Attic-EC is the pole-zero echo canceller of a quad-port 10GBASE-T PHY on
ASAP7 at 800 MHz. Sixteen hardened pair tiles (`ec_tile`) each cancel the
transmit echo of one pair with an adaptive FIR head of 16 taps and two
adaptive first-order IIR tail sections with fourth-order lookahead. The top
(`attic_ec`) holds the tiles in a 4 x 4 array with the register ring, the
mode sequencers, the shared pole engine and the port registers.

<img src="runs/attic_ec_final.png" width="450" alt="attic_ec routed, fill left out: sixteen tiles in a 4 x 4 array, the top's logic along the west edge and the middle channel, the monitor keep-out hatched at the south-west">

The RTL is at fb10652, where both adaptation errors round away from zero
and a tail section's numerator takes no update while its state lies from
-64 to 63, so that a transmit pause no longer drives the tail numerators off
(*Attic-EC interface*, Adaptation). The eighth pass rebuilt both levels on
it. Both levels are signed off whole on it: `SIGNOFF PASS ec_tile: 28
passed` and, after six ECO rounds on the top's routed database,
`SIGNOFF PASS attic_ec: 30 passed`. Every own check of the project passes
on these layouts, no item stands pending, and both pass sign-off's release
bars (`SIGNOFF PASS ec_tile: 29 passed`, `SIGNOFF PASS attic_ec: 31
passed` with `--release`).
What chip integration needs is in
[Attic-EC integration notes](doc/integration.rst).

## Targets and results

Figures are at SS with 5% OCV and the locked uncertainty unless a corner is
named. They are the eighth pass's, with the top after its sixth ECO round,
unless a row names another run. The runs
are listed below the table.

| target | requirement | measured | run, commit |
|---|---|---|---|
| core clock | 800 MHz (1.25 ns) | setup slack +132.5 ps (tile), +33.7 ps (top) | tile sign-off, a1a4c7b; top sign-off, beb4246 |
| hold | no violation at any corner | +13.8 ps at FF (tile), +20.4 ps at FF (top); flat across both levels +11.8 ps at FF | tile sign-off, a1a4c7b; top sign-off, beb4246; flat timing, beb4246 |
| throughput | 12.8 Gsample/s | 12.8 | top sign-off `bench`, beb4246 |
| latency | 4 cycles, adc_ to res_ | 4 | top sign-off `bench`, beb4246 |
| echo after a transmit pause | cancelled as before the pause | residual 0.95 to 1.00 counts rms after a pause of 2,607 cycles against 0.93 to 0.98 before (15.0 to 31.5 on the RTL before fb10652) | top bench `echo,pause`, e8304ff (`runs/transmit_pause.rst`) |
| tile cells | about 24,000 | 25,384 at synthesis with ABC's buffers, TAPS = 16 | tile sign-off `size`, a1a4c7b |
| top's own cells | about 12,000 | 10,383 at synthesis | top sign-off `size`, beb4246 |
| outline | tile at most 6,050 um2, top at most 147,000 um2 | 6,046.6 um2 (tile), 146,974 um2 (top) | tile sign-off `goals`, a1a4c7b; top sign-off `goals`, beb4246 |
| tile utilization | 60% at start | 59.0% at start (outline held at 77.76 um) | floorplan check in CI, 7d498d2 |
| SLVT | at most 25% of cells | 0.1% (tile, 16 of 25,934), 0.8% (top, 163 of 21,391) | check-targets, beb4246 |
| gated flops | at least 90% | 99.4% (tile), 91.9% of the top's own (2,184 of 2,377) | check-targets, beb4246 |
| static IR drop | 3% (0.5% tile, 2.5% top) | within the limits at both levels (`ir` passed) | tile sign-off, a1a4c7b; top sign-off, beb4246 |
| port register skew | within 62.5 ps of the mean | 15.9 ps (tile); top 50.6 ps over its 467 port registers (`clocks`); 55.5 ps across the tile pins | tile check-clock; top sign-off `clocks` and check-clock, beb4246 |
| clock slew at TT | at most 60 ps | met at both levels (`clocks` passed) | tile and top sign-off, a1a4c7b and beb4246 |
| data slew | at most 320 ps | met at both levels (`electrical` passed) | tile and top sign-off |
| idle power | at most 15% of full load | 6.9% at SS (8.14 of 117.35 mW), 4.9% at TT | power, beb4246 |
| partial power | at most 40% of full load | 30.1% at SS (35.32 mW), 28.6% at TT (41.64 mW) | power, beb4246 |
| scan shift power | measured | 28.08 mW at SS (23.9% of the workload), 33.24 mW at TT (22.8%); less than the workload at both levels, whose static drop sign-off judges | power, beb4246 |
| workload power at TT | reported | 8.65 mW a tile (sign-off `power`), 145.53 mW in all in place (power check) | tile sign-off, a1a4c7b; power, beb4246 |
| hand-off | tile and top GDS, LEF, Liberty at SS and FF, three-mode power | `make handoff` builds both levels' sets into `build/handoff/`, LEF and Liberty committed in `views/` (sign-off `rebuilt` 4 of 4 at both levels); setup and hold through the views agree with the routed levels within 0.28 ps at SS, TT and FF | `make check-views`, a1a4c7b (tile) and beb4246 (top) |
| sign-off | `SIGNOFF PASS` at both levels | tile `SIGNOFF PASS ec_tile: 28 passed`; top `SIGNOFF PASS attic_ec: 30 passed`; release bars `SIGNOFF PASS ec_tile: 29 passed` and `SIGNOFF PASS attic_ec: 31 passed` | tile sign-off, a1a4c7b; top sign-off, beb4246; release runs, b2141d9 |

| run | command | record |
|---|---|---|
| tile sign-off | `signoff run signoff/ec_tile.toml --record -j 4` on the eighth pass's tile with its views of early arcs, at a1a4c7b | [Sixth round](runs/attic_ec_sixth_round.rst) |
| top sign-off | `signoff run signoff/attic_ec.toml --record -j 10` on the eighth pass after its sixth ECO round (flow a1a4c7b), at beb4246 | [Sixth round](runs/attic_ec_sixth_round.rst) |
| check-targets, check-views | `make LEVEL=<level> check-targets` and `check-views` on the eighth pass after the sixth round | [Sixth round](runs/attic_ec_sixth_round.rst) |
| power, scan shift, flat timing | `make LEVEL=attic_ec power` (with the scan shift run), `make scan-shift` and `make flat-timing` on the eighth pass after the sixth round | [Sixth round](runs/attic_ec_sixth_round.rst) |
| release runs | `signoff run signoff/<level>.toml --release` on both levels, at b2141d9 | [Sixth round](runs/attic_ec_sixth_round.rst) |
| transmit pause | the benches' `pause` and `echo,pause` runs, and `tb/before_mend/run.sh` on the RTL before fb10652 | [Transmit pause](runs/transmit_pause.rst) |
| convergence | `python3 model/convergence.py` on the models before and after fb10652 | [Adaptation convergence](runs/adaptation_convergence.rst) |

Every run is in the [table of runs](runs/runs.rst), with the build times.

## What is closed and what is open

Closed:

- The specification, the interface, the integration notes and the design
  review table (`doc/`), with the adaptation rule of fb10652.
- The bit-exact reference model with 55 checks, and the tile vectors it
  writes.
- The RTL at full size, TAPS = 16, at fb10652.
- Both benches on the RTL, with the transmit-pause tests of both levels,
  which fail on the RTL before fb10652; coverage (tile 100% of lines and
  branches, top 543 of 544 lines and 244 of 245 branches) and mutants
  (tile 30 of 30 and 20 of 20, top 28 of 30 and 19 of 20) in CI.
- Training and tracking converge no slower than before the mend on the
  reference model, except two small losses listed in its record
  (`runs/adaptation_convergence.rst`).
- The tile from RTL to GDS with its hand-off views, signed off whole on
  the eighth pass. Its outline and pins are held where the top's array
  expects them (`CORE_SIDE_UM`, `PINS_FIXED`).
- The top from RTL to GDS on the eighth pass, signed off whole after six
  ECO rounds.
- Port register skew across the tile pins, within the specification's
  62.5 ps (55.5 ps, `make LEVEL=attic_ec check-clock`, beb4246).
- Hand-off views with a late and an early clock-to-output arc on each
  clocked output (`flow/scripts/early_arcs.tcl`), so that setup and hold
  through them agree with the routed levels (`make check-views`).
- Power in all four modes on the routed netlists, scan shift included
  (`make LEVEL=attic_ec power`, with its negative target).
- The hand-off set of both levels (`make handoff`).
- The four-state reset run (`make reset-x`), the target checks
  (`make check-targets`) and the flat timing check (`make flat-timing`),
  each with a negative target that is seen to fail. Flat timing across
  both levels passes in func and shift at SS and FF (`make flat-timing`,
  beb4246).

Open (no item stands pending in sign-off, since every own check passes on
the current layouts):

- The one-command rebuild (`make signoff` from a clean clone) was not
  repeated on these layouts.

- The early arc of each clocked output carries `sdf_cond : "early"`,
  since OpenSTA keeps only the first of two timing groups that agree in
  pins, type and conditions. An SDF written through the views names that
  condition. Readers other than OpenSTA were not tried.
- Both arcs of a view leave out the port net's own wiring capacitance, as
  `write_timing_model` does, so setup through the views reads up to
  0.3 ps optimistic at the `res_` outputs and 0.74 ps at the tile's
  `sts_data[17]`. `make check-views` compares the `adc_`, `tx_` and `res_`
  ports only: the tile's `sts_` and `scan_out` ports agreed within 0.91 ps
  in a session of its own, and the top's `ring_out_` and `scan_out` arcs
  were compared only with their own late tables.
- The global-route port skew rounds undo a move before they open the
  incremental global route (`port_skew.tcl`), which left one clock net of
  the eighth pass without a guide or wire. The third ECO round makes such
  a net again (`eco_remake.tcl`); the cause is not mended, since a change
  there reruns the tree and global-route stages. `eco_unrouted.tcl`, which
  the second round runs, did not route that net and stays as it ran.
- Scripts of earlier ECO settings stay in the tree: `ECO_ROUTE_UNROUTE`
  names two pins from the sixth pass's route stops (e8e5872), and the
  round settings `ECO2_ENV` and `ECO3_ENV` run at 7d498d2.
- Not checked: the DRC deck ran only on the windows that sign-off draws
  without `--seed`.

## Test

The test command, which `.ci/run` calls on a clean checkout:

```
make ci
```

It runs three lanes side by side and prints each lane's output when the
lane ends. On a clean clone it took 931 s at 44ee9dd and 1,020 s at
0eb4dd2, and 1,359 s at fdaa646 and 1,287 s at b39e7c8 while a 12- or
14-thread detailed route shared the machine, against 1,594 s with the same
steps in sequence. At 7d498d2 it passed in 2,584 s at the lowest priority
beside a 14-thread ECO route and a whole sign-off run, at 8805d85 in
938 s on an otherwise idle machine, and at b2141d9 in 2,014 s beside both
levels' release runs. The top's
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
in full on the tile and then the top, then flat timing and the project's
own checks (`flow/signoff.sh`). It takes hours, so it runs outside CI.
`make handoff` builds the hand-off views of both levels.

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
| `doc/` | specification, interface, integration notes, design review |
| `flow/` | constraints, settings by level, one script per stage, the project's own checks |
| `signoff/` | sign-off configurations, the locked limits and the bump sources |
| `views/` | both levels' hand-off LEF and Liberty views, generated by `make handoff` and compared with each build by sign-off's `rebuilt` check |
| `runs/` | run records, the table of runs, sign-off figures and layout pictures |
