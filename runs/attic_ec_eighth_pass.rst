Eighth pass: both levels rebuilt on the mended adaptation
=========================================================

The RTL changed at fb10652: both adaptation errors round away from zero,
and a tail section's numerator takes no update while its state lies from
-64 to 63 (*Attic-EC interface*, Adaptation). The eighth pass rebuilds the
tile and the top from the RTL on a new machine, with the flow of the
seventh pass (the tile clock trunk of its own, with its nets renamed at
c1fbab7) and the changes below. The stages ran at 8 threads, the top's
detailed route at 12 and its ECO routes at 14.

Tile
----

The first rebuild of the tile came out one row pair smaller. The mended
netlist has 1.5% less cell area (3,374.7 um2 counted with scan flops),
the core sizing gave a side of 75.06 um (77.22 um die, against 77.76), and
``place_pins`` put every pin elsewhere. The top's global route then
stopped::

   [ERROR DRT-0073] No access point for pair_tile\[10\].u_tile/cfg_addr[0] (ec_tile).
   Error: global_route.tcl, 15 DRT-0073

on ``cfg_addr[0]`` of twelve tiles, whose new place on the west edge lay
under a top M6 VDD strap (tile 4's pin at y = 141.924 um, the strap from
141.693 to 141.981 um). The tile's outline and pins are now held where the
top's array expects them (9f7b947): the core side is set to 75.60 um
(``CORE_SIDE_UM``), and the signal pins are placed from a list that
``flow/scripts/pin_list.py`` writes from the signed-off tile's abstract LEF
at de53785 (``PINS_FIXED``). A floorplan run with the list put all 162
pins where that LEF has them, and the rebuilt tile's LEF equals the
committed one.

The same first rebuild's sign-off missed hold at FF by 4.5 ps on two scan
paths (``tail1.input_sum_q[27]_reg/QN`` to ``control.powers1[12]_reg/SI``),
so the tile's routed-database ECO now repairs hold too (``ECO_HOLD = 1``).
The second rebuild took 29 minutes from the floorplan to GDS, and its
whole sign-off run, with the benches of the mended adaptation, passed at
98c872f::

   PASS  slack        30 of 30 items passed
   figures: ... die_area_um2=6046.6 core_area_um2=5715.4 cell_area_um2=3471 ... power_mw=8.6504 ...
            setup_slack_ns=0.13246 hold_slack_ns=0.013751 ...
   SIGNOFF PASS ec_tile: 28 passed; not applicable: frozen, macros, antenna, levels, faults, record

The starting utilization with the held outline is 59.0% (the floorplan
check's limit is 59 to 60%), and the tile's port registers have a mean
clock insertion of 304.1 ps at SS (``make LEVEL=ec_tile check-clock``),
so the top's offset of 340 ps was kept.

Top, to the first ECO round
---------------------------

On this machine the top took 3 minutes from the floorplan to detailed
placement, 5 minutes for the tree stage and 28 minutes for global route
with its repairs. From ``7_cts.log``, on the placement estimate at SS::

   tile clock trunk step 4: tile pins 377.8 to 379.6 ps (mean 378.3), 2060 registers' mean 724.1 ps, +5.8 ps from the offset
   port skew round 12: mean of 2044 registers 749.9 ps; 1029 port registers -19.7 to +69.2 ps from it, their mean +1.7 ps, 54 off by more than 20 ps
   tile clock skew step 1: tile pins 400.8 to 402.6 ps (mean 401.4), 2060 registers' mean 743.1 ps, +1.7 ps from the offset
   [INFO RSZ-0032] Inserted 1799 hold buffers.

and 3,014 hold buffers in the FF session of the port paths. Global route
had no overflow (8.26% of the resources used), inserted 886 buffers for
slew (the tile pins' limits) and 472 for hold, and left setup at +42.6 ps
and hold at -20.0 ps on the global-route estimate. The detailed route took
47 minutes at 12 threads and ended with no violation.

The first ECO round read the routed extraction, whose trunk nets now read
whole (no STA-1652)::

   eco: 99 clock buffers on long clock wires
   eco: 44 clock pins moved for late port registers, 0 of them onto a clock gate's output net
   tile clock eco step 0: tile pins 346.5 to 380.3 ps (mean 363.8), 2060 registers' mean 716.8 ps, +13.0 ps from the offset
   tile clock eco step 1: tile pins 370.0 to 403.7 ps (mean 387.3), 2060 registers' mean 715.1 ps, -12.1 ps from the offset
   [INFO RSZ-0032] Inserted 102 hold buffers.
   worst slack max 26.7
   worst slack min 10.2

Its detailed route took 34 minutes and ended clean, with no DRT-1231 stop.

Sign-off after one round
------------------------

The whole sign-off run after the first round (stopped in its DRC, once
the rest had been read) failed on five counts::

   FAIL  parasitics   0 of 3 items passed
           fail SS: 1 of 20521 loaded nets have no or partial parasitics (unrouted or open?): port_skew_tap_net_177027
   FAIL  slack        24 of 30 items passed
           fail hold/func/SS: -0.01338 ns (at least 0), pair_tile[8].tile_adc_valid_reg/QN to pair_tile[12].tile_adc_data[9]_reg/SI; 8 of 6830 endpoints miss
           fail hold/func/TT: -0.016004 ns (at least 0), pair_tile[0].tile_reset_q_reg/QN to pole_a2[5]_reg/SI; 15 of 6830 endpoints miss
           fail hold/func/FF: -0.023491 ns (at least 0), u_pole_engine.partial_q[103]_reg/QN to res_data[54]_reg/SI; 47 of 6830 endpoints miss
   FAIL  clocks       13 of 16 items passed
           fail port_skew/func/SS/clk: 0.071252 ns (at most 0.0625), res_data[131]_reg/CLK at 0.7548, mean 0.6836; 48 of 467 port registers over
           fail slew/func/TT: 83.917 ps (at most 60), res_data[131]_reg/CLK; 57 of 2377 pins over
   FAIL  lvs          6 of 7 items passed
           fail opens: 1 of 20627 nets open: port_skew_tap_net_177027 (port_skew_tap_177029/Y on M1 at 173.861 184.986 um does not reach pair_tile[10].tile_reset_q_reg/CLK)

and passed bench, coverage, gatesim, equivalence, power and IR drop among
the rest. A session of FF alone on the final extraction read the same 47
hold misses (-23.5 ps), the worst behind a register whose clock came
through two of the round's long-wire clock buffers, repaired on the
estimate before they were routed.

The open net never had a wire. A port skew round at global route undoes
the last round's moves before it opens the incremental global route
(``port_skew.tcl``), so a register's clock pin went back onto a net whose
guide the round before had dropped, and the detailed route left that net
out without a violation. The 57 clock pins over the slew limit are all on
six nets that a port register clock gate (ICGx1) drives directly, with 12
to 14 registers each (``pair_tile[10].u_port_registers.res_clk`` and five
more), and their registers are the late end of the port skew.

The second round (fc9dda5) runs ``eco_unrouted.tcl`` after ``eco.tcl``,
which gives every signal net with two pins or more and no wire a global
route, and its settings add a clock buffer beside the driver of each clock
net with a register's clock pin over 70 ps of slew at SS. The cause in
``port_skew.tcl`` is not mended: a change there would rerun the tree and
global-route stages of this layout, and it stays an open item.

Second round
------------

From ``9_eco2_place.log``::

   eco: 171 clock pins moved for late port registers, 0 of them onto a clock gate's output net
   tile clock eco step 1: tile pins 386.8 to 408.5 ps (mean 398.1), 2060 registers' mean 748.1 ps, +10.0 ps from the offset
   eco: clock net pair_tile\[10\].u_port_registers.res_clk: 12 registers up to 128.7 ps of clock slew, 1 um from the driver on average, take eco_clock_buffer_813455
   eco: 10 clock buffers for clock pins over 70 ps of slew
   [INFO RSZ-0032] Inserted 151 hold buffers.
   worst slack min 10.0

The res_data registers of tiles 8 to 11 stayed 74 to 78 ps after the mean,
with no clock net of their branch within 40 um. ``eco_unrouted.tcl``
marked 1,916 nets, the round's own among them, and its route ended clean
after 31 minutes, but the open net still had neither guide nor wire, and a
session of FF alone on the final extraction read hold at -8.6 ps. The
round was not signed off.

Third round
-----------

The third round (7d498d2) makes each signal net with neither wire nor
guide again under a new name before its route (``eco_remake.tcl``:
``port_skew_tap_net_177027 made again as port_skew_tap_net_177027_eco_1,
2 pins``), and repairs hold to 25 ps, since the rounds' own sessions of SS
and FF read hold about 18 ps better at FF than a session of FF alone. It
inserted 1,119 hold buffers, touched 11,082 nets, and its route took 33
minutes and ended clean. A session of FF alone on the final extraction
read hold at +15.8 ps, and the remade net is routed.

Sign-off after three rounds
---------------------------

The whole sign-off run at 7d498d2::

   PASS  parasitics   3 of 3 items passed, 433 s
   PASS  slack        30 of 30 items passed, 434 s
   FAIL  clocks       12 of 16 items passed, 515 s
           fail port_skew/func/SS/clk: 0.089217 ns (at most 0.0625), res_data[124]_reg/CLK at 0.7979, mean 0.7087; 36 of 467 port registers over
           fail slew/func/TT: 67.398 ps (at most 60), res_data[59]_reg/CLK; 11 of 2377 pins over
           fail port_skew/func/TT/clk: 0.072135 ns (at most 0.0625), res_data[124]_reg/CLK at 0.6012, mean 0.529; 36 of 467 port registers over
   PASS  lvs          7 of 7 items passed, 545 s
   PASS  ir           2 of 2 items passed, 828 s
   PASS  drc          3 of 3 items passed, 1832 s
   figures: bench_gsamples_per_s=12.8 bench_latency_cycles=4 synth_cells=10383 die_area_um2=1.4697e+05 ...
            power_mw=143.83 period_ns=1.25 setup_slack_ns=0.02993 hold_slack_ns=0.015756 ...
   SIGNOFF FAIL attic_ec (not signed off): 29 passed; failed: clocks; not applicable: frozen, antenna, faults, record

The ``clocks`` failures are on the res_data registers behind the port clock
gates of tiles 9 to 11. Their clock comes through a buffer that the
global-route port skew rounds put ahead of early registers
(``grt_skew_buffer_313220``, 100.6 ps at SS), a first-round long-wire
buffer, the gate and a second-round pin-slew buffer, to 850.5 ps at
``res_data[124]_reg/CLK`` in a session of SS alone. The ECO's moves stay
inside a gate's branch, so none brings them earlier. The repair in view is
to move those gates' clock inputs to an earlier net of their parent
branch, and to give the 11 clock pins over 60 ps at TT a buffer; it needs
a fourth round, which was not run.

Fourth round
------------

Each of the last two rounds starts with a clock session
(``flow/scripts/eco_clock.tcl``) on the round before's extracted database,
ahead of the round's repair, so that the repair's hold pass sees the clock
arrivals that the edits give. The repair then reads the round before's
parasitics, which lack only the nets that the clock session changed. The
third round's edits had shown the trap in moving single registers: its
moves put them on their gates' output nets (predicted 43 ps after the
mean), and its clock pin slew step then gave those nets a buffer in
series, which took them back. The clock sessions move no register.

The fourth round (8c878f1) takes out the global-route skew buffer above
the gates of tiles 9 to 11, and gives the slow leaf net of tile 4's port
gate a second driver in parallel, from ``9_eco4_pre.log``::

   eco: grt_skew_buffer_313220 above pair_tile\[11\].u_port_registers.res_gate.icg taken out, its 1 loads onto clknet_3_4_0_clk_regs: worst port register below from 96.2 to 49.2 ps off the mean (predicted, shift -46.9)
   eco: clock net clknet_1_0__leaf_pair_tile\[4\].u_port_registers.res_clk: 11 registers up to 69.7 ps of clock slew; 5 of them, 62 um from the driver on average, move to eco_clock_split_114734 on clknet_0_pair_tile\[4\].u_port_registers.res_clk

The round's repair then read hold at -36.6 ps and inserted 89 hold
buffers (hold +25.0 ps, setup +30.9 ps in its session), and 1,720 nets
were routed again. The detailed route stopped once on DRT-1231 at
``command_wdata[3]_reg/D`` and took 27 minutes the second time, clean. The
round took 57 minutes from the third round's extraction to the views.

Its whole sign-off run was stopped once the ``ir`` check had passed, with
DRC left. Every check that ran passed but ``clocks``, with one failure
left::

   fail port_skew/func/SS/clk: 0.064247 ns (at most 0.0625), pair_tile[15].tile_adc_data[1]_reg/CLK at 0.6432, mean 0.7074; 10 of 467 port registers over

The ``res_data`` registers of tiles 9 to 11 were no longer over, nor any
clock pin over the slew limit at TT. The ten ``adc_data`` registers behind
tile 15's port gate, now the early end, were 68.3 to 68.7 ps before the
mean on the round's own extraction.

Fifth round
-----------

The fifth round (8c878f1) puts a clock buffer (BUFx4) ahead of each clock
gate whose port registers are all earlier than the mean by more than
60 ps on the extraction, counted as 25 ps. A test session on the fourth
round's final extraction chose the one gate::

   eco: clock gate pair_tile\[15\].u_port_registers.adc_gate.icg: 10 port registers 68.3 to 68.7 ps before the mean, take eco_gate_buffer_114824 ahead of the gate: worst from 68.7 to 43.7 ps off the mean (predicted)

The round's repair read hold at +18.3 ps and setup at +32.9 ps, inserted
10 hold buffers, and 233 nets were routed again. The route took 27
minutes and ended clean with no DRT-1231 stop, and the round 33 minutes
from the fourth round's extraction to the views.

Sign-off after five rounds
--------------------------

The first whole run on the fifth round's layout passed every check, and
failed only on the ``signoff/pending`` row of the old ``clocks`` item
(``nothing fails under the pending row attic_ec:clocks: remove the
row``). It was stopped, the row was taken out, and the whole run made
again at 1300e81 (2,300 s at 10 jobs, beside the power check)::

   PASS  slack        30 of 30 items passed, 511 s
   PASS  clocks       16 of 16 items passed, 705 s
   PASS  ir           2 of 2 items passed, 892 s
   PASS  drc          3 of 3 items passed, 2288 s
   figures: ... cell_area_um2=2769.8 wire_length_um=4.2061e+05 power_mw=143.84 period_ns=1.25 setup_slack_ns=0.031174 hold_slack_ns=0.019348 ...
   SIGNOFF PASS attic_ec: 30 passed; not applicable: frozen, antenna, faults, record

Own checks
----------

On the fifth round's layout (1300e81), ``make LEVEL=attic_ec
check-targets``::

   attic_ec slvt_share: 0.8% (163 SLVT of 21286 standard cells, ...), limit at most 25%: PASS
   attic_ec gated_flops: 91.9% (2184 of 2377 flops behind 124 ICGs, ...), limit at least 90%: PASS
   attic_ec tile_clock_insertion_spread: min 388.8 ps, mean 398.7 ps, max 407.4 ps over 16 tile clk pins, no limit: REPORT
   attic_ec top_port_register_insertion: min 698.7 ps, mean 762.2 ps, max 862.1 ps over 1028 top registers at the ports and tile pins, no limit: REPORT
   attic_ec port_register_skew: 141.4 ps from the mean of 720.6 ps, from 684.6 ps to 862.1 ps over 3428 registers on both sides of the tile pins, limit at most 62.5 ps (5% of the clk period): FAIL

The tile's, on its own layout of 98c872f: SLVT 0.1%, gated flops 99.4%,
port register skew 15.9 ps. The check reads each register's latest
arrival, and sign-off the midpoint of its early and late arrival, so the
late end here (the pole engine's port registers) passes in sign-off.

``make LEVEL=attic_ec check-views``: pins, supply pins, obstructions,
setup and input hold agree through the views within 0.2 ps. Hold at the
``res_`` outputs reads later through the views by 33.9 ps at SS (at
``res_data[101]``), 23.1 ps at TT and 17.6 ps at FF, a miss as before, and
the tile's view, unchanged since 98c872f, by up to 37.6 ps.

``make LEVEL=attic_ec flat-timing`` on sign-off's netlists and parasitics
of both levels::

   flat_timing func SS: ports        setup    819 endpoints, 0 failing, worst     77.7 ... hold    663 endpoints, 18 failing, worst    -16.3 (adc_data[132] -> pair_tile[13].tile_adc_data[2]_reg/D)
   flat_timing func SS: max slew 0 pins over their limit
   flat_timing func FF: ports        setup    879 endpoints, 0 failing, worst    283.0 ... hold    666 endpoints, 121 failing, worst    -11.5 (adc_data[152] -> pair_tile[15].tile_adc_data[2]_reg/D)
   flat_timing func FF: max slew 0 pins over their limit

No path inside the tiles, between tiles or between the levels misses, and
no pin is over its slew limit. The input-port hold misses come from the
check's budgets, which count from the mean over the top's and the tiles'
registers. The shift-mode sessions read the same hold and met setup
(+529.2 ps at SS).

``make scan-shift-top`` on the routed netlists of both levels: ``scan
shift attic_ec: 11 passed, 0 failed`` (1,665 s).

``make LEVEL=attic_ec power`` on both routed netlists with their
parasitics, now with the scan shift run (``scan_en`` high, both clocks at
5 ns, random data through every chain, from ``tb/power/shift_bench.sv``),
in 3,390 s::

   run          tiles (mW)     top (mW)   total (mW)  of workload
   workload        111.460        5.873      117.333       100.0%
   partial          31.226        4.088       35.314        30.1%
   idle              4.576        3.563        8.139         6.9%
   shift            25.409        2.670       28.080        23.9%
   (TT) workload   138.527        6.987      145.513       100.0%
   (TT) partial     36.878        4.761       41.639        28.6%
   (TT) idle         3.072        4.110        7.182         4.9%
   (TT) shift       30.125        3.108       33.234        22.8%
   shift at TT: 22.8% of the workload in all, highest tile 21.9% of the workload's highest
   power check: PASS

Shift draws less than the workload at both levels, so its static drop,
which sign-off does not judge, lies under the workload's, which the
``ir`` check passed. The check would fail if shift drew more.
``make LEVEL=attic_ec power-negative`` fails the check on each of its 11
bad inputs, among them a shift run above the workload (``FAIL: shift
draws more than the workload at attic_ec at TT``), a shift window that
opens before the chains are full and a flop count one off.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - sixth pass (RTL 31f1f01)
     - eighth pass (RTL fb10652)
   * - tile sign-off
     - SIGNOFF PASS, hold +6.7 ps at FF
     - SIGNOFF PASS, hold +13.8 ps at FF
   * - tile clock pins, spread at SS, routed
     - 485.3 to 671.4 ps
     - 388.8 to 407.4 ps
   * - port register skew across the tile pins
     - 133.6 ps
     - 141.4 ps
   * - ECO rounds
     - 3
     - 5
   * - top sign-off
     - SIGNOFF PASS attic_ec: 29 passed
     - SIGNOFF PASS attic_ec: 30 passed
   * - power in scan shift at TT
     - not measured
     - 33.23 mW, 22.8% of the workload
