Fifth pass: both levels rebuilt from the RTL, and a second ECO round for the port registers and long data nets
===============================================================================================================

The build folder of the fourth pass was not on this machine, so both levels
were rebuilt from the committed files (RTL 31f1f01) on a 15-core 2.0 GHz
machine. Figures are from the stage logs in ``build/<level>/logs`` and the
sign-off runs named below.

Rebuild of the tile
-------------------

``make LEVEL=ec_tile THREADS=8 final abstract picture`` (the ECO steps that
this pass adds are off at the tile; flow as of f8eef25), then
``signoff run signoff/ec_tile.toml -j 7 --out build/signoff/ec_tile``:

::

   SIGNOFF PASS ec_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

with the recorded figures unchanged (``setup_slack_ns=0.15565``,
``hold_slack_ns=0.006734``, ``power_mw=8.2578``, ``synth_cells=25593``;
``record`` 17 of 17 passed). Its detailed route went from 3,920 violations to
0 as in its record, in 19:43 at 8 threads (8.5 minutes in the record).
``make LEVEL=ec_tile check-targets``: SLVT 0.0%, gated flops 99.4%,
utilization 59.6% at start and 61.2% final, every floorplan check passed,
as before.

Two faults of the flow showed on the way, and are mended:

- The tile's ECO round changed nothing, and its detailed route, run again
  on the routed database, stopped on ``[ERROR DRT-1231] Pin
  coefficients\[158\]_reg/D does not have access point``. A round with no
  net without wires now keeps its routed database (``eco_route.tcl``; the
  single-session ECO of commit 4228c3d that the signed-off tile was built
  with skipped the route in the same case). The tile's ``9_eco.odb`` is
  then its routed database, as in that build.
- Built from the RTL in one make command, the top stopped at the floorplan
  with ``[ERROR ORD-0007] build/attic_ec/7_cts.odb does not exist``: the
  tree stage's setting for its port-hold session was inherited by the
  stages before it. It is now private to the tree stage (Makefile).

Rebuild of the top through detailed routing
-------------------------------------------

``make LEVEL=attic_ec THREADS=8 build/attic_ec/9_route.spef`` reproduced the
third pass's stages: the tree stage's port skew rounds ended at -15.9 to
+110.7 ps from the mean with 178 moves, 10 buffers and 50 taps, and the
detailed route went through 4,994, 471, 370, 14, 8, 8 and 0 violations, as
recorded for the third pass (``runs/attic_ec_third_pass.rst``); it took
1:58:25 at 8 threads, against 42 minutes there.

First ECO round
---------------

Run with the fourth pass's settings, the first round's repairs repeated the
fourth pass's figures exactly (``9_eco_place.log``): before, setup -98.9 ps
and hold -48.0 ps; 57 clock buffers on 22 clock nets, 5 slew buffers, 34
hold buffers out of the transmit-input paths, 161 hold buffers in; after,
setup +12.1 ps and hold +10.1 ps; 228 changed cells and 2,436 nets to route
again. Its detailed route runs at 14 threads (``ECO_ROUTE_THREADS``).

Second ECO round: what is new
-----------------------------

Two steps were added to the second round (commit f8eef25), for the two items
that the fourth pass left open:

- Late port registers (``ECO_PORT_LATE_PS`` = 45, ``ECO_PORT_RADIUS_UM`` =
  40). On the first round's extracted wires, each port register later than
  the mean clock arrival of the clock's 2,044 registers by more than 45 ps
  has its clock chain's first buffer, or itself, moved to another clock net
  of its branch within 40 um whose loads arrive earlier, chosen so that the
  chain's port registers come nearest the mean (0.25 ps/um counted for the
  new wire). The chain keeps its buffers, so the clock pin slew that the
  first round cured stays cured. A scratch run on the third pass's database
  with a threshold of 30 ps moved 16 clock pins; 30 ps reached registers
  that sign-off passed, so the threshold is 45.
- Long data nets (``ECO_DATA_SLEW_PS`` = 300). repair_design buffers on its
  own estimate of the wires, which reads the routed wires short. Each data
  net with a pin over 300 ps on the extracted wires gets a daisy chain of
  BUFx8 through its far loads (groups within 30 um, a repeater on stretches
  over 100 um). On the third pass's database the selection read ``net4041``
  at 362.7 ps, the figure that sign-off gave, and took 63 buffers on 26 nets;
  after the round's repairs setup read +15.3 ps and hold +10.1 ps (scratch
  run, not routed).

The slew measure leaves out the tiles' pins, which carry no limit in the
tile's timing view and which sign-off does not measure. On the third pass's
routed wires the hub's long nets reach them with up to 1,051.5 ps of slew at
SS (``u_hub.cfg_row[2].write_q`` at ``pair_tile[11].u_tile/cfg_write``, with
107.1 ps at its driver); that is listed as a weakness in the README.

First round, detailed route
---------------------------

With the two pins of ``ECO_ROUTE_UNROUTE`` unrouted from the start (8 nets),
2,415 nets without wires went from 3,900 violations to 0 with no stop, in
1:13:10 at 14 threads (``9_eco_route.log``; 41:52 at 8 threads on the fourth
pass, on a faster machine).

Second round, repairs
---------------------

On the first round's routed database and its extraction
(``9_eco2_place.log``): before, setup +7.9 ps and hold -25.4 ps, as on the
fourth pass.

- Mean clock arrival 922.8 ps over the clock's 2,044 registers (SS, with the
  late derate); 33 port registers later than it by more than 45 ps. 30
  clock pins moved: the four ``tile_tx_symbol`` registers behind
  ``eco_clock_buffer_311807`` from 90.1 to about 3 ps off the mean
  (predicted); two chain heads on ``clknet_4_3_0_clk_regs`` to
  ``delaynet_159_clk`` and ``delaynet_228_clk`` (78.4 to 1.2 and 5.8 ps);
  ten ``pair_tile[8].tile_adc_data`` registers from the leaf nets of their
  gate's tree to the gate's own output net (53.1 to 93.2 ps, to under 1 ps);
  twelve ``res_data[144..155]`` registers of tile 12 to their gate's leaf
  nets (about 61 to 46 ps); one chain head with four port registers (51.0
  to 3.8 ps).
- ``res_data[96]_reg``, the worst on the fourth pass (113.3 ps at sign-off),
  read 119.7 ps late and moved only to 91.1 ps (predicted): no net of its
  branch lay within 40 um that arrived early enough. A probe on the first
  round's database shows why: its clock comes from the root buffer of
  tile 8's ``res_clk`` gate tree at (132.2, 229.2) um through two chain
  buffers, the first of which legalisation put at (174.1, 267.8), 38 um off
  the straight line to the register at (215.1, 229.8), which runs over a
  tile. The chain's buffers need places in the channel, or the register a
  tap on the gate's output net; neither is in this pass.
- 17 data nets over 300 ps (``net4030`` at 377.5 ps, ``net3893`` at
  328.3 ps, the figures of the fourth pass's sign-off) took 44 buffers in
  daisy chains; repair_design then added 3 buffers and resized 1 cell.
- 1 hold buffer left a setup-failing path, 3 cells changed Vt for the 15 ps
  setup margin, 79 hold buffers went in; after, setup +18.9 ps and hold
  +10.1 ps; 130 changed cells, 927 cells within 0.5 um of them, 1,306 nets
  to route again.

Second round, detailed route and final stage
--------------------------------------------

1,306 nets without wires went from 3,493 violations to 0 with no stop, in
1:14:48 at 14 threads (``9_eco2_route.log``). The final stage, GDS and
picture followed (``runs/attic_ec_final.png`` is this pass's layout).

Sign-off of this pass
---------------------

Time allowed only the checks that the two open items belong to, not a whole
sign-off run: ``signoff run signoff/attic_ec.toml --only
slack,electrical,clocks -j 12 --out build/signoff/attic_ec_pass5`` (about 8
minutes). DRC, LVS, IR, the benches, mutants and the rest were not run on
this pass's layout; the power ratios, the scan shift simulation and flat
timing were not run on it either; the scan shift simulation was (below).

.. list-table::
   :header-rows: 1

   * - check
     - fourth pass (whole sign-off)
     - fifth pass
   * - setup, worst corner and mode
     - +12.6 ps at SS
     - +17.1 ps at SS (``setup_slack_ns`` 0.017099)
   * - hold, worst corner and mode
     - +6.9 ps
     - -9.8 ps at FF in func and shift, 5 of 6,830 endpoints
       (``res_data[42]_reg/QN`` to
       ``pair_tile[3].u_port_registers.res_valid_reg/SI``; also
       ``res_data[144]``, ``[145]`` and ``[146]_reg``, whose clocks the
       round moved)
   * - data slew at SS
     - 3 pins over 320 ps (``place3893/Y`` 328.3 ps)
     - passed (13 of 14 items; the 14th was the pending row, now removed)
   * - port registers from the mean
     - 113.3 ps at SS, 95.6 at TT, 85.3 at FF; 7 of 467 over
     - 90.7 ps at SS, 79.5 at TT, 73.2 at FF; 1 of 467 over
       (``res_data[96]_reg``, as predicted above)
   * - clock pin slew at TT (limit 60 ps)
     - passed
     - 68.5 ps on 10 of 2,377 pins (``pair_tile[8].tile_adc_data[5]_reg/CLK``)

The verdict line::

   SIGNOFF FAIL attic_ec (not signed off): 0 passed; failed: slack, electrical; open: clocks; ...

``electrical`` failed only on its pending row (``nothing fails under the
pending row attic_ec:electrical: remove the row``), which is removed. The
new misses come from the round's own moves:

- The ten ``tile_adc_data`` registers of tile 8 now hang on their clock
  gate's output net, which the tree had buffered: the candidate nets took
  up to 16 loads and did not count the slew of a net whose only loads had
  been buffers. The move should go to a buffered net, or count the slew.
- The round's hold repair timed the moved clock pins on nets whose
  extracted parasitics no longer held them (the moved pins' nets carry no
  wire until routed), so five endpoints near moved registers miss by up to
  9.8 ps at FF once routed and extracted.

The same checks run again with the pending rows updated
(``--out build/signoff/attic_ec_pass5b``) ended::

   PASS  electrical   13 of 13 items passed
   OPEN  slack        28 of 30 items passed
   OPEN  clocks       11 of 16 items passed
   SIGNOFF PARTIAL attic_ec (not signed off): 1 passed; open: slack, clocks; not run: lock, design, ...

``make LEVEL=attic_ec check-clock`` on this pass: ``port_register_skew:
133.4 ps from the mean of 917.7 ps, from 784.3 ps to 1039.4 ps over 3428
registers on both sides of the tile pins ... FAIL`` (133.2 ps on the fourth
pass).

``make LEVEL=attic_ec check-cells check-layout`` on this pass: SLVT 1.0%
(190 of 19,411 cells), gated flops 91.9% (2,184 of 2,377); the floorplan
check first failed with ``FAIL: unparsed settings line:
ECO_PORT_LATE_PS=45 ...``, since the second round's settings had been
continued onto a second line, which the check does not read; joined into
one line, it gave ``floorplan check: 27 passed, 0 failed`` (channels 11.66
and 10.80 um).

``make scan-shift-top`` on this pass's netlist and the tile's:
``scan shift attic_ec: 11 passed, 0 failed`` (28,585 flops on the chains,
every flop of the netlist; 1,701 s).

Whole sign-off run of the fifth pass
------------------------------------

Run afterwards, in the next session, on the same layout and the same
commit's flow (b173729), alongside the third ECO round
(``runs/attic_ec_sixth_pass.rst``), which shared the machine's cores with
it: ``signoff run signoff/attic_ec.toml -j 10 --out
build/signoff/attic_ec_pass5full`` (not recorded with ``--record``; about
1 h 35 min, of which DRC took 5,240 s)::

   PASS  electrical   13 of 13 items passed, 643 s
   OPEN  slack        28 of 30 items passed, 645 s
           fail hold/func/FF: -0.009778 ns (at least 0), res_data[42]_reg/QN to pair_tile[3].u_port_registers.res_valid_reg/SI; 5 of 6830 endpoints miss
   OPEN  clocks       11 of 16 items passed, 937 s
           fail port_skew/func/SS/clk: 0.090666 ns (at most 0.0625), res_data[96]_reg/CLK at 0.957, mean 0.8664; 1 of 467 port registers over
           fail slew/func/TT: 68.452 ps (at most 60), pair_tile[8].tile_adc_data[5]_reg/CLK; 10 of 2377 pins over
   PASS  lvs          7 of 7 items passed, 1314 s
   PASS  ir           2 of 2 items passed, 1771 s
   PASS  routing      6 of 6 items passed, 2342 s
   PASS  mutants      2 of 2 items passed, 2761 s
   PASS  drc          3 of 3 items passed, 5240 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF OPEN attic_ec (not signed off): 28 passed; open: slack, clocks; not applicable: frozen, antenna, rebuilt, faults

Every other check passed (lock, size, design, structure, equiv, rtl, bench,
coverage, gatesim, crossings, grid, parasitics, placement, corners, macros,
power, exceptions, constrained, sdc, levels, goals); only the two open
items above stood, with the figures of the partial runs. The mutants check
passed with the survivors 21, 22 and 121 that ``runs/mutants.rst`` covers.

What is left
------------

- ``res_data[96]_reg``: its chain's buffers need places in the channel, or
  the register a tap on its gate's output net.
- The clock moves: buffered nets only, or the slew counted; and a hold
  repair on the routed, extracted result, which a third round would give.
- A whole sign-off run, the power ratios and flat timing on the next
  layout.
