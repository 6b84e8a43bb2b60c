# Attic-EC

Attic-EC is the pole-zero echo canceller of a quad-port 10GBASE-T PHY on
ASAP7 at 800 MHz. Sixteen hardened pair tiles (`ec_tile`) each cancel the
transmit echo of one pair with an adaptive FIR head of 16 taps and two
adaptive first-order IIR tail sections with fourth-order lookahead. The top
(`attic_ec`) holds the tiles in a 4 x 4 array with the register ring, the
mode sequencers, the shared pole engine and the port registers.

![attic_ec routed, fill left out: sixteen tiles in a 4 x 4 array, the top's logic along the west edge and the middle channel, the monitor keep-out hatched at the south-west](runs/attic_ec_final.png)

The tile is signed off (`SIGNOFF PASS`). The top is routed to GDS in three
passes, each with a whole sign-off run, and is not signed off: its misses are listed in
`signoff/pending` and below.

RTL freeze: the RTL is frozen at commit 31f1f01. Later RTL changes need a
reason from a report, a review or a failing test, named in the commit
message.

## Targets and results

Figures at SS with 5% OCV and the locked uncertainty unless a corner is
named. Runs are recorded in `runs/runs.rst`.

| target | requirement | measured | run, commit |
|---|---|---|---|
| core clock | 800 MHz (1.25 ns) | tile: setup slack +155.6 ps at SS; top: -99.5 ps at SS on 19 endpoints (second pass: -5.2 ps on 2) | tile whole sign-off at 4228c3d; top third pass, RTL 31f1f01, flow 8654f26 |
| hold | no violation at any corner | tile: +6.7 ps at FF; top: -49.8 ps at FF on 27 endpoints (second pass: -14.1 ps on 12) | same |
| throughput | 12.8 Gsample/s | 12.8 (`bench_gsamples_per_s`, top workload on RTL) | top sign-off bench, 31f1f01 |
| latency | 4 cycles adc_ to res_ | 4 (`bench_latency_cycles`) | same |
| tile cells | about 24,000 | 23,897 logic cells, 25,593 with ABC's buffers, at TAPS = 16 | tile sign-off `size`, 4228c3d |
| top's own cells | about 12,000 | 10,383 at synthesis; 19,097 routed, among them 2,226 + 3,296 hold buffers from the tree stage and 183 from global route | top sign-off `size` and check-targets, third pass |
| tile utilization | 60% at start | 59.6% at start, 61.2% final | tile check-targets, 4228c3d |
| channels | at most 12 um | 11.66 um and 10.8 um | top check-layout, third pass |
| SLVT | at most 25% of cells | 0.0% in the tile, 1.0% at the top | check-targets, both levels (top third pass) |
| gated flops | at least 90% | 99.4% in the tile, 91.9% of the top's own | check-targets, both levels |
| static IR drop | 3% (0.5% tile, 2.5% top) | tile 0.11%; top passed on the third pass (1.10%, 7.7 mV, on the second; VSS was 2.73% in the first) | tile sign-off; top sign-off `ir` |
| port register skew | within 62.5 ps of the mean | tile 35.3 ps; top passes sign-off's items at SS, TT and FF (168.4 ps at SS on the second pass); the project's check across the tile pins reads 130.5 ps and fails | tile sign-off; top third pass, `clocks` and check-clock |
| clock slew at TT | at most 60 ps | tile 30.8 ps; top 256.5 ps, 38 of 2,377 pins (63.7 ps on one pin on the second pass) | same |
| idle power | at most 15% of full load | 8.6% at SS (9.60 of 111.32 mW), 6.1% at TT (8.38 of 137.04 mW) | `make power` on the signed-off tile and the third pass's top |
| partial power | at most 40% of full load | 31.5% at SS (35.12 mW), 29.7% at TT (40.69 mW) | same |
| workload power at TT | reported | tile 8.26 mW; whole design 138.18 mW, each tile counted with its own run | tile and top (third pass) sign-off `power` |
| sign-off | SIGNOFF PASS at both levels | tile `SIGNOFF PASS`; top `SIGNOFF OPEN`, 26 passed, open on slack, clocks (clock pin slew only) and electrical, with DRC, LVS, IR and the rest passed | `runs/ec_tile_signoff.rst`, `runs/attic_ec_third_pass.rst` |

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
- The power ratios on the final layouts (`make power`: idle 8.6% and partial
  31.5% of the workload at SS; the activity has zero delay, so glitch power
  is left out).
- The four-state reset run (`make reset-x`), the target checks
  (`make check-targets`) and the flat timing check (`make flat-timing`),
  each with a negative target that is seen to fail.

Open, each listed in `signoff/pending` with its figure:

- The top's clock pin slew: 256.5 ps at TT on 38 of 2,377 pins. The port
  skew step (third pass) brought the port registers within sign-off's
  limit at every corner, but its moves and taps leave clock wires that no
  clock net repair shortens afterwards (`runs/attic_ec_third_pass.rst`).
  The project's own measure across the tile pins (`make check-clock`)
  reads 130.5 ps against 62.5.
- The top's setup, hold and slew: setup -99.5 ps at SS on 19 transmit-input
  endpoints, hold -49.8 ps at FF on 27 scan inputs, 13 pins over the slew
  limit. The ECO stage that repairs them reroutes the changed cells'
  neighbours now, and still stopped with DRT-1231, so it is off at the top.
- Flat timing across both levels (`make flat-timing`, on the second pass; not run
  on the third pass's layout): setup is met in every mode
  and corner (+51.5 ps at func SS), and hold misses by 40.1 ps at SS and
  30.6 ps at FF on paths in the top and from the tiles into the top;
  nothing misses inside the tiles.
- The locked limits give `cells = 48000` for the tile and `cells = 24000`
  for the top, twice the requirements' 24,000 and 12,000. The figures here
  are held to the requirements' sizes.
- Stages rebuild on file dates, not on their inputs' content, so a build
  folder that comes back with new dates is rebuilt whole.
- Weaknesses seen and not yet acted on: the top's placement crowds its
  logic at the west ring pins and along the channel between tile rows 1 and
  2 (`runs/attic_ec_final.png`); the tile's hold margin at FF is 6.7 ps.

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
(`flow/signoff.sh`). It runs outside CI: in this session's runs the tile
took about 25 minutes to GDS at 8 threads and the top about two hours, and
their whole sign-off runs 8 minutes and over 40.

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
