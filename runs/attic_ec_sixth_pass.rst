Sixth pass: a third ECO round for the last port register, the clock pin slew and hold
=====================================================================================

The fifth pass left three misses at the top (``runs/attic_ec_fifth_pass.rst``),
all from the second ECO round's clock work: ``res_data[96]_reg`` 90.7 ps
after the mean clock arrival at SS, ten clock pins at 68.5 ps of slew at TT,
and hold -9.8 ps at FF on five endpoints beside moved registers. The sixth
pass adds a third round on the second round's routed and extracted database
(commit e8e5872, ``ECO_ROUNDS = 3`` and ``ECO3_ENV``). The tile and the top's
stages through the second round are the fifth pass's, unchanged.

Cause and fix
-------------

A probe on the fifth pass's final database, at SS on its extracted wires,
showed the clock path of ``res_data[96]_reg``::

   reg at 215.136 229.77 arrival 1018.071960
     up 0: net eco_clock_net_5611858 driver eco_clock_buffer_5611860 BUFx12_ASAP7_75t_L at 174.096 267.84
     up 1: net clknet_0_pair_tile\[8\].u_port_registers.res_clk driver clkbuf_0_pair_tile\[8\].u_port_registers.res_clk BUFx12_ASAP7_75t_L at 132.192 229.23
     up 2: net pair_tile\[8\].u_port_registers.res_clk driver pair_tile\[8\].u_port_registers.res_gate.icg ICGx1_ASAP7_75t_R at 132.084 229.5

The register stands in the channel east of tile 9 and its clock gate in the
channel west of it, on the same row. The first round's chain buffer had
been legalised into the channel north of the tile, and its input hung at
the far end of the gate tree's root net, with 15 loads. The gate's own
output net, whose only load was the root buffer, arrived 9.1 ps before
the mean. The round now lets a late register that no nearby net brings
forward tap its clock gate's output net (``ECO_PORT_TAP_GATE``): the
chain's first buffer moves beside the gate and drives the wire over the
tile on the upper layers.

The ten ``pair_tile[8].tile_adc_data`` registers sat within 1 um of their
clock gate (an ICGx1) on its output net, at 104.7 ps of clock slew at SS.
No other clock pin read more than 56.0 ps at SS. Each clock net with a
register's clock pin over ``ECO_CLOCK_PIN_SLEW_PS`` (70 ps) now gets a
BUFx12 beside its driver for its registers.

Hold was repaired again on the second round's extraction, where the moved
clock pins have their routed wires.

Third round, repairs
--------------------

From ``9_eco3_place.log``::

   worst slack max 17.0
   worst slack min -12.9
   eco: mean clock arrival 922.1 ps over 2044 registers; 1 port registers later by more than 60 ps
   eco: eco_clock_buffer_5611860 taps pair_tile\[8\].u_port_registers.res_clk through eco_clock_buffer_5611860: 1 port registers from 96.0 to 36.8 ps off the mean (predicted)
   eco: clock net pair_tile\[8\].u_port_registers.adc_clk: 10 registers up to 104.7 ps of clock slew, 1 um from the driver on average, take eco_clock_buffer_112154
   eco: data net net4029: 312.9 ps
   [INFO RSZ-0032] Inserted 31 hold buffers.
   worst slack max 17.0
   worst slack min 10.0
   eco: 36 changed cells, 300 cells within 0.5 um, 365 of their nets added
   eco: 435 nets to be routed again

The data net over 300 ps took two buffers, and repair_design one more. The
detailed route went from 910 violations to 435, 422 and 0, with no stop, in
1:17:34 at 14 threads (``9_eco3_route.log``). The fifth pass's whole sign-off
run shared the machine with it. The final stage, GDS and layout picture
followed (``runs/attic_ec_final.png``).

Sign-off of this pass
---------------------

With the rows ``attic_ec:clocks`` and ``attic_ec:slack`` taken out of
``signoff/pending``, ``signoff run signoff/attic_ec.toml --only
slack,electrical,clocks -j 12 --out build/signoff/attic_ec_pass6q``::

   PASS  electrical   13 of 13 items passed, 221 s
   PASS  slack        30 of 30 items passed, 221 s
   PASS  clocks       16 of 16 items passed, 328 s
   figures: period_ns=1.25 setup_slack_ns=0.016447 hold_slack_ns=0.006657

.. list-table::
   :header-rows: 1

   * - check
     - fifth pass
     - sixth pass
   * - setup, worst corner and mode
     - +17.1 ps at SS
     - +16.4 ps at SS (``tx_valid[14]`` to
       ``pair_tile[14].tile_tx_symbol[3]_reg/D``)
   * - hold, worst corner and mode
     - -9.8 ps at FF, 5 of 6,830 endpoints
     - +6.7 ps at FF (``pair_tile[1].u_tile/res_data[4]`` to
       ``res_data[16]_reg/D``)
   * - port registers from the mean (limit 62.5 ps)
     - 90.7 ps at SS, 79.5 at TT, 73.2 at FF; 1 of 467 over
     - 55.3 ps at SS (``pair_tile[11].u_port_registers.res_valid_reg``,
       early), 41.3 at TT, 38.0 at FF; none over
   * - clock pin slew at TT (limit 60 ps)
     - 68.5 ps on 10 of 2,377 pins
     - 51.4 ps (``res_data[154]_reg/CLK``)
   * - data slew at SS (limit 320 ps)
     - passed
     - 299.4 ps (``_09938_/Y``)

The whole run followed on the same layout, ``signoff run
signoff/attic_ec.toml --record -j 10`` (figures in ``runs/signoff.csv``;
1 h 17 min, of which DRC took 3,856 s)::

   PASS  slack        30 of 30 items passed, 475 s
   PASS  clocks       16 of 16 items passed, 759 s
   PASS  lvs          7 of 7 items passed, 1084 s
   PASS  ir           2 of 2 items passed, 1416 s
   PASS  routing      6 of 6 items passed, 1641 s
   PASS  mutants      2 of 2 items passed, 1963 s
   PASS  drc          3 of 3 items passed, 3856 s
   SIGNOFF PASS attic_ec: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Every other check passed as well (lock, size, design, structure, equiv,
rtl, crossings, coverage, bench, gatesim, electrical, parasitics, corners,
grid, placement, macros, power, exceptions, constrained, sdc, levels,
goals). The figures against the fourth pass's record: setup 0.012582 to
0.016447 ns, hold 0.006867 to 0.006657 ns, cell area 2,601.63 to 2,608.89
um2, power 138.513 to 138.509 mW. The mutants check left survivors 21, 22
and 121 (``runs/mutants.rst``).

The stage's own report (``10_final.log``), timed with ``scan_en`` free in
one session with both corners, reads hold -113.0 ps on scan paths between
port registers; sign-off times each mode with ``scan_en`` held and one
corner at a time, and is the figure above.

Own checks on this pass
-----------------------

``make LEVEL=attic_ec check-targets``::

   attic_ec slvt_share: 1.0% (190 SLVT of 19446 standard cells, ...), limit at most 25%: PASS
   attic_ec gated_flops: 91.9% (2184 of 2377 flops behind 124 ICGs, ...), limit at least 90%: PASS
   floorplan check: 27 passed, 0 failed
   attic_ec clock_tree: 1234 buffers and 112 ICGs reach 2044 registers and 16 tile clk pins, ...: PASS
   attic_ec port_register_skew: 133.6 ps from the mean of 918.0 ps, from 784.4 ps to 1039.9 ps over 3428 registers on both sides of the tile pins, limit at most 62.5 ps (5% of the clk period): FAIL

The project's measure across the tile pins is unchanged (133.4 ps on the
fifth pass). Its earliest registers are tile 2's (its clock pin at 485.3 ps
and the tile's own insertion of 299.1 ps), and its latest is a top register
at 1,039.9 ps among the 1,028 at the ports and tile pins. The tiles' clock
pins spread from 485.3 ps to 671.4 ps (tile 15), which none of the ECO
rounds changes, since they leave the tiles' clock wires as routed.

``make LEVEL=attic_ec power`` on the signed-off tile and this layout::

   workload        105.115        6.492      111.607       100.0%
   partial          30.425        4.948       35.374        31.7%
   idle              5.394        4.459        9.853         8.8%
   pass: partial at SS is 31.7% of full load, limit 40.0%
   pass: idle at SS is 8.8% of full load, limit 15.0%
   power check: PASS

At TT the ratios are 29.8% and 6.3% of 137.393 mW, the fourth pass's
figures to the printed digit.

``make LEVEL=attic_ec flat-timing`` on this run's netlist and parasitics and
the tile's (438,150 cells, no net without parasitics)::

   flat_timing func SS: setup WNS 60.7 TNS 0.0, hold WNS -18.5 TNS -75.1 ps, ...: FAIL (hold in ports)
   flat_timing func FF: setup WNS 302.3 TNS 0.0, hold WNS -11.5 TNS -401.4 ps, ...: FAIL (hold in ports, top to tile, tile to top)
   flat_timing shift SS: setup WNS 476.5 TNS 0.0, hold WNS -18.5 TNS -75.1 ps, ...: FAIL (hold in ports)
   flat_timing shift FF: setup WNS 784.8 TNS 0.0, hold WNS -11.5 TNS -401.4 ps, ...: FAIL (hold in ports, top to tile, tile to top)

The worst hold paths at FF are ``adc_data[131]`` to
``pair_tile[13].tile_adc_data[1]_reg/D`` (-11.5 ps),
``pair_tile[13].tile_reset_q_reg`` to ``pair_tile[13].u_tile/control.reset_n_reg``
(-4.4 ps) and ``pair_tile[8].u_tile/res_data[10]_reg`` to
``res_data[106]_reg`` (-2.4 ps); nothing misses inside the tiles. The flat
input budgets count from the mean over all 28,252 registers (497.7 ps at
FF), where sign-off counts from the top's 2,044 (522.9 ps), so the input
ports read about 25 ps tighter flat. The misses between the top and the
tiles are the tile views' difference from flat timing. Both stay open
under ``flat_timing`` in ``signoff/pending``.

``make scan-shift-top`` on this layout: ``scan shift attic_ec: 11 passed, 0
failed`` (28,585 flops, 1,626 s).

What is left
------------

- The project's measure of port register skew across the tile pins
  (133.6 ps against 62.5), which the tiles' clock pins, spread from 485.3
  to 671.4 ps, decide.
- Flat-timing hold on input ports and across the tile pins, as above.
- The release run (``signoff run --release``) was not run.
