# Attic-EC

Attic-EC is the pole-zero echo canceller of a quad-port 10GBASE-T PHY on
ASAP7 at 800 MHz. Sixteen hardened pair tiles (`ec_tile`) each cancel the
transmit echo of one pair with an adaptive FIR head of 16 taps and two
adaptive first-order IIR tail sections with fourth-order lookahead. The top
(`attic_ec`) holds the tiles in a 4 x 4 array with the register ring, the
mode sequencers, the shared pole engine and the port registers.

![attic_ec placed: sixteen tiles in a 4 x 4 array, the top's logic in the west strip and channels, the monitor keep-out hatched at the south-west](runs/attic_ec_place.png)

The design is not signed off. It is placed at both levels; clock trees,
routing, GDS and the full sign-off run are still open.

## Targets and results

Figures at SS with 5% OCV and the locked uncertainty. Placed timing has
ideal clocks. Runs are recorded in `runs/runs.rst`.

| target | requirement | measured | run, commit |
|---|---|---|---|
| core clock | 800 MHz (1.25 ns) | placed setup WNS +231.9 ps (tile), +173.1 ps (top) | tile placed and top placed, e20fc55 |
| hold | no violation at FF | +15.7 ps (tile), +38.0 ps (top) at SS before the tree; FF not run | same |
| throughput | 12.8 Gsample/s | 12.8 (`bench_gsamples_per_s`, top workload on RTL) | `make ci`, bench, e20fc55 |
| latency | 4 cycles adc_ to res_ | 4 (`bench_latency_cycles`) | same |
| tile cells | about 24,000 | 25,698 at TAPS = 16 (23,937 without ABC's buffers) | TAPS trials, 8ce7415 |
| top's own cells | about 12,000 | 10,157 at synthesis, 11,484 placed | top placed, e20fc55 |
| tile utilization | 60% at start | 60% | tile placed, e20fc55 |
| channels | at most 12 um | 11.664 um and 10.8 um | floorplan check, e20fc55 |
| SLVT | at most 25% of cells | 0% after placement | tile placed and top placed, e20fc55 |
| gated flops | at least 90% | 99.4% in the tile, 94.6% of the top's own (RTL mapping) | first synthesis counts |
| static IR drop | 3% (0.5% tile, 2.5% top) | not measured | not run |
| idle power | at most 15% of full load | not measured | not run |
| partial power | at most 40% of full load | not measured | not run |
| sign-off | SIGNOFF PASS at both levels | not run in full; no routed database | not run |

## What is closed and what is open

Closed:

- The specification, the interface and the design review table (`doc/`).
- The bit-exact reference model with 55 checks, and the tile vectors it writes.
- The RTL at full size, TAPS = 16, lint-clean under Verilator apart from the
  unread `scan_in` of the tile and the unused write-data bits 17:16.
- Both benches pass on the RTL: the top's twelve runs and the tile's twelve,
  among them the tile's replay of the model's vectors bit for bit.
- Both levels through detailed placement on the designed floorplan, with
  setup met at SS, and the early sign-off runs at both levels.

Open, each listed in `signoff/pending`:

- Mutants at the top: 24 of 30 caught against a bar of 26 in `make ci` at
  e0b92cf, survivors in carry-save bits of the tiles' FIR and tail trees
  (runs/mutants.rst). The tile's bench catches 30 of 30 and 20 of 20.
- Clock trees, hold repair at FF, routing, fill and GDS, the hand-off views
  from a routed tile, and a full `signoff run` at either level.
- The project's own scan shift simulation, four-state reset run, flat timing
  across the hierarchy, power of the three activity runs and the per-level
  IR-drop, SLVT and gated-flop scripts.
- Coverage in CI.
- The locked limits give `cells = 48000` for the tile and `cells = 24000`
  for the top, twice the requirements' 24,000 and 12,000. The figures here
  are held to the requirements' sizes.
- Later sessions get `build/` back with new file dates, so make redoes every
  stage; the stages do not yet compare their inputs' content.

## Test

The test command, which `.ci/run` calls on a clean checkout:

```
make ci
```

It runs `signoff run --only lock,design,bench` at both levels (mutants where
listed below), the tile's flow through detailed placement with its early
sign-off run and the floorplan check (and that check's negative test), and
the top's synthesis with its early sign-off run. It passed on a clean checkout in
25.8 minutes (commit e0b92cf). `make LEVEL=attic_ec place` places the top on
the tile's abstract. `python3 -m pytest model` runs the
reference model's own checks.

## Tools

| tool | use |
|---|---|
| `signoff` | the project's sign-off; only `SIGNOFF PASS` is signed off |
| Yosys (with read_slang) | synthesis |
| OpenROAD | floorplan, power grid, scan, placement, timing views |
| Verilator | testbenches (through `signoff`) and lint |
| Python 3 with pytest | reference model and its checks |
| ASAP7 platform in `$FLOW_HOME/platforms/asap7` | cells, Liberty, LEF |
| GNU make, bash | flow driver and CI |

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/` | the top and tile testbenches and their open items |
| `model/` | the bit-exact reference model and the tile vector generator |
| `tests/cases/` | tile vectors generated by the model |
| `doc/` | specification, interface, design review |
| `flow/` | constraints, settings by level, one script per stage, the floorplan check |
| `signoff/` | sign-off configurations, the locked limits and the open items |
| `runs/` | run records, the table of runs and layout pictures |
