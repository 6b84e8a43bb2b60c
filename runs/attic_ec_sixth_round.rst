Eighth pass, sixth round: early arcs and port register skew
=============================================================

After the fifth ECO round two of the project's own checks stood at worse
figures than the ones given for them before the eighth pass: the port
register skew across the tile pins (141.4 ps, against 133.6 ps on the sixth
pass) and hold through the tile's hand-off view at the `res_` outputs
(37.6 ps at SS, against 29.6 ps at 4279145). Both are mended here, on the
eighth pass's layouts (RTL fb10652): the hand-off views get early
clock-to-output arcs, and a sixth ECO round on the top's routed database
moves late clock gates up the tree and sets the tile clock offset again.
The tile's layout is unchanged. The stages ran at 8 threads and the ECO
route at 14.

Early clock-to-output arcs
--------------------------

``write_timing_model`` gives each clocked output one table per edge, from
the late path. At one corner the early path is faster because OpenSTA's
min analysis takes the low end of the kit's pin capacitance ranges
(``rise_capacitance_range``, 0.87 against 1.16 fF on a BUFx12 input). On
the tile at SS, without derating, ``res_data[10]`` reads 466.6 ps late and
436.2 ps early at 4.1 fF. A level above that reads the view takes the late
value for hold as well.

``flow/scripts/early_arcs.tcl`` now follows the timing model in its own
session of one corner. It measures the early arrival and transition at
each output for each load of the table, and writes the hand-off view: the
timing model with a second arc after each clocked output arc. It measures
the late values the same way and stops where one differs from the model by
more than 1 ps, which holds it to the model's conditions (derating left
out, every output unloaded at the first delay calculation). OpenSTA keeps
only the first of two timing groups that agree in pins, type and
conditions, so the early group carries ``sdf_cond : "early"``. A plain
second group left hold 37.63 ps off on the tile at SS, and one placed
ahead of the late group put setup 38.39 ps off. From ``early_arcs_ss.log``
of each level::

   early arcs: 1008 late values measured, largest difference from the flow view 0.21 ps (sts_data[11] cell_rise at 46.08000 fF)
   early arcs: 36 early arcs written to build/ec_tile/views/ec_tile_ss.lib

The script fails on a bad input: the FF model read as SS (``Error: 1008 of
1008 late values differ ... by more than 1.0 ps``), a copy without
``unset_timing_derate`` (504 of 1,008), a table with a value short, a
missing SPEF and a tolerance that is not a number.

The top's stages up to its fifth round keep the tile's timing models that
they were built with, so none of them runs again. From the sixth round on
the top reads the tile's hand-off views, and so does sign-off
(``[[macro]]`` in ``signoff/attic_ec.toml``).

Sixth round
-----------

The late end of the port registers was the pole engine's row 0 gate: 73
port registers at 814.5 to 862.1 ps, behind two ECO buffers and seven
delay buffers of the tree, against a mean of 753.3 ps over the clock's
registers. The tile side was early as a whole. The tile clock offset
(``TILE_CLOCK_OFFSET_PS``) was 340 ps, the insertion of an earlier tile,
where the current tile's port registers arrive 304.1 ps after its clock
pin (mean, ``make LEVEL=ec_tile check-clock``). Both show in the
fifth round's figures::

   attic_ec tile_clock_insertion_spread: min 388.8 ps, mean 398.7 ps, max 407.4 ps over 16 tile clk pins, no limit: REPORT
   attic_ec top_port_register_insertion: min 698.7 ps, mean 762.2 ps, max 862.1 ps over 1028 top registers at the ports and tile pins, no limit: REPORT

The sixth round starts with a clock session of its own
(``flow/scripts/eco_clock_lift.tcl``) on the fifth round's extraction. A
clock gate whose port registers all arrive more than 45 ps after the mean
has the head of its own chain (the gate, or the buffers above it that
drive nothing else) moved to the input net of the buffer that drives it,
one level at a time, while the latest of its port registers stays more
than 45 ps late and a level brings the worst nearer the mean by more than
5 ps. The session then sets the tile clock offset again at 304 ps
(``tile_clock_offset.tcl``), which put two delay buffers ahead of the tile
trunk. The round's repair leaves the offset alone
(``ECO_TILE_CLOCK_OFFSET=0``): the first attempt ran it there, and its
first delay net took the name of the first round's
(``Error: eco.tcl, 569 invalid command name "NULL"``). From
``9_eco6_pre.log``::

   eco lift: pair_tile\[8\].u_port_registers.res_gate.icg/CLK moves from eco_clock_net_1613242 to eco_clock_net_1713243 above eco_clock_buffer_1613244: worst port register below from 56.0 to 19.7 ps off the mean (predicted, shift -36.3 ps)
   eco lift: pair_tile\[10\].u_port_registers.res_gate.icg/CLK moves from eco_clock_net_1513241 to clknet_3_4_0_clk_regs above eco_clock_buffer_1513243: worst port register below from 49.1 to 2.8 ps off the mean (predicted, shift -50.5 ps)
   eco lift: eco_clock_buffer_7913307/A moves from delaynet_69_clk to delaynet_68_clk above delaybuf_69_clk: worst port register below from 108.8 to 65.2 ps off the mean (predicted, shift -43.6 ps)
   eco lift: eco_clock_buffer_7913307/A moves from delaynet_68_clk to delaynet_67_clk above delaybuf_68_clk: worst port register below from 65.2 to 34.5 ps off the mean (predicted, shift -74.3 ps)
   eco lift: eco_clock_buffer_9313321/A moves from clknet_leaf_10_clk to delaynet_50_clk above clkbuf_leaf_10_clk: worst port register below from 55.7 to 19.7 ps off the mean (predicted, shift -36.0 ps)
   tile clock lift step 0: tile pins 388.8 to 407.4 ps (mean 398.7), 2060 registers' mean 745.4 ps, +42.7 ps from the offset
   tile clock lift step 2: tile pins 437.2 to 455.8 ps (mean 447.1), 2060 registers' mean 743.4 ps, -7.6 ps from the offset

The round's repair, which read the tile's hand-off views, found hold at
-37.2 ps (scan paths between the moved `res_data` registers and their
neighbours in the chain) and inserted 103 hold buffers, hold +25.0 ps and
setup +37.1 ps in its session. 723 nets were routed again. The detailed
route took 37 minutes and ended clean with no DRT-1231 stop, and the
round took about 45 minutes from the fifth round's extraction to the
views.

Sign-off after six rounds
-------------------------

The tile's whole run, on its unchanged layout with the views of early arcs
(``signoff run signoff/ec_tile.toml --record -j 4`` at a1a4c7b, 28 minutes
beside the top's ECO route)::

   figures: ... setup_slack_ns=0.13246 hold_slack_ns=0.013751 ...
   SIGNOFF PASS ec_tile: 28 passed; not applicable: frozen, macros, antenna, levels, faults, record

The top's whole run (``signoff run signoff/attic_ec.toml --record -j 10``
at beb4246, 50 minutes beside the power check and the scan shift run),
which times the tiles through their hand-off views::

   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  slack        30 of 30 items passed, 597 s
   PASS  clocks       16 of 16 items passed, 717 s
   PASS  ir           2 of 2 items passed, 1258 s
   PASS  drc          3 of 3 items passed, 2870 s
   figures: ... cell_area_um2=2777.5 wire_length_um=4.2075e+05 power_mw=143.84 period_ns=1.25 setup_slack_ns=0.033714 hold_slack_ns=0.020356 ...
   SIGNOFF PASS attic_ec: 30 passed; not applicable: frozen, antenna, faults, record

The worst setup path is ``tx_valid[11]`` to
``pair_tile[11].tile_tx_symbol[0]_reg/D`` (+33.7 ps at SS), and the worst
hold a scan path inside the hub's configuration rows (+20.4 ps at FF).
Sign-off's port skew of the top's 467 port registers on ``clk`` is
50.6 ps at SS (``pair_tile[10].tile_tx_valid_reg``), against 62.5.

Own checks
----------

``make LEVEL=attic_ec check-targets`` on the sixth round's top::

   attic_ec tile_clock_insertion_spread: min 439.8 ps, mean 449.5 ps, max 458.4 ps over 16 tile clk pins, no limit: REPORT
   attic_ec top_port_register_insertion: min 698.4 ps, mean 754.6 ps, max 805.5 ps over 1028 top registers at the ports and tile pins, no limit: REPORT
   attic_ec port_register_skew: 55.5 ps from the mean of 753.9 ps, from 698.4 ps to 805.5 ps over 3428 registers on both sides of the tile pins, limit at most 62.5 ps (5% of the clk period): PASS

The prediction from the fifth round's arrivals, with the lifts' shifts and
50 ps on the tile side, had been 54.9 ps. SLVT stays at 0.8% (163 of
21,391 cells) and gated flops at 91.9%. The tile's figures are unchanged
(port register skew 15.9 ps, insertion 295.8 to 320.1 ps).

``make LEVEL=<level> check-views``, both levels PASS at SS, TT and FF. At
SS::

   views ec_tile ss view: slack through the view differs by 0.25 ps in setup of outputs (res_data[8], limit 1.0 ps)
   views ec_tile ss view: slack through the view differs by 0.27 ps in hold of outputs (res_data[3], limit 1.0 ps)
   views attic_ec ss view: slack through the view differs by 0.20 ps in setup of outputs (res_data[81], limit 1.0 ps)
   views attic_ec ss view: slack through the view differs by 0.20 ps in hold of outputs (res_data[81], limit 1.0 ps)

``make LEVEL=<level> check-views-negative`` now also feeds the timing
model without its early arcs, which fails as it must::

   pass: late_only: views ec_tile ss view: FAIL: slack through the view differs by 37.63 ps in hold of outputs (res_data[11], limit 1.0 ps)
   pass: late_only: views attic_ec ss view: FAIL: slack through the view differs by 34.07 ps in hold of outputs (res_data[101], limit 1.0 ps)

``make flat-timing`` on sign-off's netlists and parasitics of both levels
passes in every session. The input-port hold misses of the fifth round are
gone: the check counts the input budgets from the mean over the top's and
the tiles' registers, and the tiles' registers now lie at the top's mean::

   flat_timing func SS: ports        setup    839 endpoints, 0 failing, worst     64.1 (tx_valid[11] -> pair_tile[11].tile_tx_symbol[0]_reg/D) hold    663 endpoints, 0 failing, worst     26.1 (adc_data[132] -> pair_tile[13].tile_adc_data[2]_reg/D)
   flat_timing func FF: tile to top  setup     21 endpoints, 0 failing, worst    799.4 (pair_tile[7].u_tile/sts_valid_reg/QN -> u_hub.capture[1].capture_gate.icg/ENA) hold    299 endpoints, 0 failing, worst     39.8 (pair_tile[6].u_tile/res_data[4]_reg/QN -> res_data[76]_reg/D)
   flat_timing func FF: setup WNS 304.3 TNS 0.0, hold WNS 11.8 TNS 0.0 ps, 0 nets without parasitics, 0 check_setup lines, 315 s: PASS
   flat_timing shift FF: setup WNS 824.6 TNS 0.0, hold WNS 11.8 TNS 0.0 ps, 0 nets without parasitics, 0 check_setup lines, 317 s: PASS

``make scan-shift``: ``scan shift ec_tile: 5 passed, 0 failed`` and
``scan shift attic_ec: 11 passed, 0 failed`` (1,987 s). ``make reset-x``
passed in all three reset orders.

``make LEVEL=attic_ec power`` on both routed netlists (70 minutes)::

   run          tiles (mW)     top (mW)   total (mW)  of workload
   workload        111.459        5.885      117.345       100.0%
   partial          31.226        4.090       35.316        30.1%
   idle              4.576        3.565        8.141         6.9%
   shift            25.409        2.671       28.081        23.9%
   (TT) workload 145.529 mW, partial 28.6%, idle 4.9%, shift 33.235 mW (22.8%)
   power check: PASS

With every own check passing, the three rows of ``signoff/pending``
(port skew, views and flat timing) were taken out, and the file with them.

Release bars
------------

With nothing pending, both levels were run with sign-off's release bars
at b2141d9, side by side and beside CI. The tile's run took 13 minutes at
4 jobs, the top's 46 minutes at 10::

   PASS  drc          3 of 3 items passed, 773 s
   PASS  mutants      2 of 2 items passed, 804 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ec_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults

   PASS  slack        30 of 30 items passed, 713 s
   PASS  mutants      2 of 2 items passed, 2289 s
   PASS  drc          3 of 3 items passed, 2784 s
           note: the deck ran on 304 of the die's 1517 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS attic_ec: 31 passed; not applicable: frozen, antenna, faults

Their figures equal the whole runs' above.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - before the eighth pass
     - fifth round
     - sixth round
   * - port register skew across the tile pins, SS
     - 133.6 ps (sixth pass, RTL 31f1f01)
     - 141.4 ps (1300e81)
     - 55.5 ps, PASS (beb4246)
   * - registers on both sides of the tile pins, SS
     - 784.4 to 1,039.9 ps, mean 918.0
     - 684.6 to 862.1 ps, mean 720.6
     - 698.4 to 805.5 ps, mean 753.9
   * - tile clock pins, SS
     - 485.3 to 671.4 ps
     - 388.8 to 407.4 ps
     - 439.8 to 458.4 ps
   * - hold at the `res_` outputs, view against layout, tile (SS / TT / FF)
     - 29.6 / 19.9 / 14.4 ps (4279145)
     - 37.6 / 24.1 / 17.1 ps
     - 0.27 / 0.27 / 0.28 ps, PASS
   * - the same, top (SS / TT / FF)
     - 40.3 / 28.5 / 21.9 ps (4279145)
     - 33.9 / 23.1 / 17.6 ps
     - 0.20 / 0.20 / 0.21 ps, PASS
   * - flat timing, worst hold
     - not comparable (other layout)
     - -16.3 ps at SS, -11.5 ps at FF (input ports)
     - +26.1 ps at SS, +11.8 ps at FF, PASS
   * - top sign-off
     - SIGNOFF PASS attic_ec: 29 passed
     - SIGNOFF PASS, setup +31.2 ps, hold +19.3 ps
     - SIGNOFF PASS, setup +33.7 ps, hold +20.4 ps
   * - power at TT, workload / shift
     - 138.51 mW / not measured
     - 145.51 / 33.23 mW
     - 145.53 / 33.24 mW

Left out
--------

- ``make check-views`` compares the ``adc_``, ``tx_`` and ``res_`` ports.
  The tile's ``sts_`` and ``scan_out`` ports, in a session of their own,
  agreed within 0.91 ps (``sts_data[17]``, hold at FF); the top's
  ``ring_out_`` and ``scan_out`` arcs were compared only with their own
  late tables.
- Both arcs leave out the port net's own wiring capacitance, as
  ``write_timing_model`` does, so setup through the views reads up to
  0.3 ps optimistic at the ``res_`` outputs and 0.74 ps at ``sts_data[17]``.
- The early arc's ``sdf_cond`` was read by OpenSTA only.
- ``eco_clock_lift.tcl`` repeats the legalisation and wire steps of
  ``eco_clock.tcl``, since the fourth and fifth rounds' records hold that
  script's checksum and a shared file would run them again.
- No one-command rebuild was made on these layouts. The DRC deck ran on
  the windows that sign-off draws without ``--seed``.
