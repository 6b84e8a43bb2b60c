Release runs: sign-off's release bars on both levels, and the one-command rebuild from a clean checkout
======================================================================================================

Three runs on the signed-off layouts of the sixth pass
(``runs/attic_ec_sixth_pass.rst``) and one rebuild of both levels from a
clean checkout. Times are on this machine (15 cores at 2.0 GHz, 47 GB).

Sign-off's release bars
-----------------------

``signoff run signoff/ec_tile.toml --release -j 5 --out build/signoff/ec_tile.release``
on the tile as built (tree 227e871), 18 minutes::

   PASS  drc          3 of 3 items passed, 1050 s
           note: the deck ran on 36 of the die's 64 windows; --seed draws others
           note: 14851 markers lie in 12 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 1071 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ec_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

``signoff run signoff/attic_ec.toml --release -j 5 --out build/signoff/attic_ec.release``
on the sixth pass's top (tree 227e871 for the layout; the run read the
configuration at 1441805, which changes only the tile's file), 2 hours 3
minutes beside other runs::

   PASS  slack        30 of 30 items passed, 864 s
   PASS  clocks       16 of 16 items passed, 1103 s
   PASS  ir           2 of 2 items passed, 1546 s
   PASS  mutants      2 of 2 items passed, 4932 s
   PASS  drc          3 of 3 items passed, 7367 s
           note: the deck ran on 304 of the die's 1517 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS attic_ec: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Its figures equal the sixth pass's whole run: setup +16.4 ps, hold
+6.7 ps, 14,162 timed endpoints, 138.51 mW at TT. The DRC deck ran, as
in every run so far, on the 304 windows that sign-off draws without
``--seed``; the other 1,213 windows of the top, and 28 of the tile's 64,
were not checked.

Hand-off views under sign-off's rebuilt check
---------------------------------------------

The tile's LEF and its Liberty views at SS, TT and FF are now committed
under ``views/ec_tile/`` (``make handoff``), and ``signoff/ec_tile.toml``
lists them under ``[[rebuilt]]``, so each tile sign-off run compares them
with the views that its build wrote. On the signed-off tile
(``--only rebuilt``, 1441805)::

   PASS  rebuilt      4 of 4 items passed, 0 s
           pass views/ec_tile/ec_tile_ff.lib: 0 entries differ from build/ec_tile/ec_tile_ff.lib
           pass views/ec_tile/ec_tile.lef: equals build/ec_tile/ec_tile.lef

While the views were first copied, make remade the tile's ECO round, final
stage and views in the working build, since the checkout's file dates were
newer than the build's. The remade final DEF equals, byte for byte, the one
that the tile's whole sign-off run had exported (``build/signoff/ec_tile/layout/final.def``),
and the remade views are the ones committed.

The one-command rebuild
-----------------------

A clean clone of main at 1441805, in a folder of its own under the machine's
cache, ran ``make signoff`` with an environment of PATH, FLOW_HOME and
PYTHON_EXE alone and an empty HOME, from 13:50:50. ``make signoff`` runs
``flow/signoff.sh``, which since e7b96c1 runs the tile's sign-off run beside
the top's layout, and the top's sign-off run and flat timing beside the own
checks, and since 8967a8e builds the layouts at 8 threads: make's exported
THREADS of 6, meant for CI, had reached the script before, and the layouts
of record were made at 8.

What it showed, each compared with the stage-by-stage build that
was signed off:

.. list-table::
   :header-rows: 1

   * - step
     - time
     - against the signed-off build
   * - tile, RTL to views (synthesis to the ECO round, final stage, GDS, LEF, three Liberty views, picture)
     - 13:50:50 to 14:30:14, 39 min
     - synthesis netlist equal; final DEF equal byte for byte; LEF and the three Liberty views equal byte for byte; GDS equal by KLayout's ``strmcmp`` (exit 0, no difference listed; the files' checksums differ)
   * - tile sign-off run (beside the top's layout, -j 6)
     - 14:30:15 to 14:42:06, 12 min
     - ``SIGNOFF PASS ec_tile: 28 passed; not applicable: lock, frozen, macros, antenna, levels, faults``; its rebuilt check passed on the committed views. ``lock`` is not applicable there, since the clone's folder has no locked copy beside it
   * - top, synthesis to global route
     - 14:30:15 to 14:53:33, 23 min
     - synthesis netlist equal; the logs of the floorplan, grid, scan, placement, tree, port hold and global route stages equal line for line, times left out
   * - top, detailed route and extraction
     - 14:53:33 to 16:50:23, 1 h 57 min
     - detailed route and extraction logs equal line for line, times and thread lines left out; the extracted SPEF equal apart from its date line
   * - top, first ECO round (placement, detailed route at 14 threads, extraction)
     - 16:50:23 to 18:02:52, 1 h 12 min
     - placement, detailed route and extraction logs equal line for line, times and thread lines left out; the route took 1 h 11 min; ``9_eco.spef`` equal apart from its date line
   * - top, second ECO round
     - 18:02:52 to 19:12:29, 1 h 10 min
     - placement log equal except one message line that e8e5872 added after the signed-off round was placed (the count of gate taps, 0 in this round); detailed route (1 h 6 min) and extraction logs equal; ``9_eco2.spef`` equal apart from its date line
   * - top, third ECO round, placement
     - 19:12:29 to 19:13:47
     - placement log equal line for line, and the same two retry pins for the router
   * - top, third ECO round, detailed route (14 threads) and extraction
     - 20:07:00 to 21:18:01, 1 h 11 min (route 1 h 8 min)
     - route log equal line for line, times and thread lines left out. Its first attempt was cut at the end of the session, 12 minutes in, and ran again whole when ``make signoff`` was started a second time in the same folder
   * - top, final stage, GDS and picture
     - 21:18:01 to 21:20:38, 3 min
     - final DEF, netlist (``attic_ec.v``), power netlist (``attic_ec_pg.v``), the five final reports and the picture equal byte for byte; the SPEF equal apart from its date line; GDS equal by ``strmcmp`` (exit 0, no difference listed)
   * - tile sign-off run, second start (beside the top's third route, -j 6)
     - 20:07 to 20:25, 18 min
     - ``SIGNOFF PASS ec_tile: 28 passed; not applicable: lock, frozen, macros, antenna, levels, faults``, as in the first start
   * - top sign-off run (-j 8, beside the own checks)
     - 21:20:39 to 22:47:02, 1 h 26 min
     - ``SIGNOFF PASS attic_ec: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults``; its figures line equals the sixth pass's whole run field for field (setup +16.4 ps, hold +6.7 ps, 14,162 timed endpoints, 138.51 mW at TT); the DRC deck ran on 304 of 1,517 windows
   * - own checks (beside the top's sign-off run)
     - 21:20:39 to 23:09:06, 1 h 48 min
     - tile targets passed; top targets failed on ``port_register_skew``, 133.6 ps against 62.5, as in ``signoff/pending``, with every other target and the 27 floorplan checks passing; four-state reset run passed; scan shift ``ec_tile: 5 passed, 0 failed`` and ``attic_ec: 11 passed, 0 failed``; power passed, its tables equal to the sixth pass's (partial 31.7% and idle 8.8% of 111.607 mW at SS; 29.8% and 6.3% of 137.393 mW at TT)
   * - flat timing (after the top's sign-off run, 6 threads)
     - 22:47:02 to 23:11:22, 24 min
     - failed, as in ``signoff/pending``: its four session lines equal the working build's apart from their run times (hold -18.5 ps at SS and -11.5 ps at FF, setup met)

``make signoff`` ended with exit 1 at 23:11:22, listing
``failed: top-targets flat-timing``. These are the two misses that
``signoff/pending`` holds (``port_skew`` and ``flat_timing``); every other
step passed. From a clean checkout, then, the one command rebuilt both
levels to GDS equal to the signed-off layouts and ran both sign-off runs to
``SIGNOFF PASS``. The rebuild took about 5 h 35 min in its first start (13:50:50
to the end of that session) and 3 h 4 min in its second; the second start
found every finished stage up to date, and the only work repeated was the
third round's cut route and the tile's sign-off run, which ``flow/signoff.sh``
always runs.

Not checked: the clone's ``lock`` item, since the clone's folder has no
locked copy beside it (the working checkout's runs pass it); the DRC
windows that sign-off does not draw without ``--seed``; and whether a stage
cut while writing its database leaves a partial file, since no cut fell
there.

Flat timing, run again
----------------------

``make flat-timing FLAT_THREADS=2`` at 1441805 on the sixth pass, whose
report now counts the failing endpoints of each class and lists every one
outside the ports (``failing_hold.rpt``, ``failing_setup.rpt``). The figures
equal the sixth pass's; the counts are new::

   flat_timing func FF: ports        ... hold    663 endpoints, 69 failing, worst    -11.5 (adc_data[131] -> pair_tile[13].tile_adc_data[1]_reg/D)
   flat_timing func FF: top to tile  ... hold    957 endpoints, 1 failing, worst     -4.4 (pair_tile[13].tile_reset_q_reg/QN -> pair_tile[13].u_tile/control.reset_n_reg/D)
   flat_timing func FF: tile to top  ... hold    290 endpoints, 1 failing, worst     -2.4 (pair_tile[8].u_tile/res_data[10]_reg/QN -> res_data[106]_reg/D)
   flat_timing func SS: ports        ... hold    663 endpoints, 9 failing, worst    -18.5 (adc_data[138] -> pair_tile[13].tile_adc_data[8]_reg/D)
   flat_timing func FF: clk mean register arrival 497.7 ps over 28252 registers, 522.9 ps over the top's 2044
   flat_timing func SS: clk mean register arrival 818.4 ps over 28252 registers, 866.7 ps over the top's 2044

Shift mode gives the same hold figures. Outside the ports, two endpoints
miss at FF, one in each direction across the tile pins, each by less than
the 10 ps of hold uncertainty. The port misses count from the flat mean
over every register, 25.2 ps (FF) and 48.3 ps (SS) before the top's own
mean, against which sign-off judges the same ports and passes. The check
keeps its flat reference and fails; the row stays in ``signoff/pending``.
A hold buffer on the top's side of each of the two nets is the repair in
view, as a fourth ECO round; it has not been made, since it would change
the layout that the rebuild above reproduces.

Slew across the tile pins
-------------------------

Sign-off judges slew at each level alone. The tile's timing view, written by
OpenSTA's timing model writer, carries no slew limit on its pins, so at the
top nothing judged the nets that enter a tile, and inside the tile its
sign-off assumes the input slew of its own constraints. A probe on the
sixth pass's top (its final database with its extracted SPEF, SS) read
2,016 tile input pins, 640 of them over 320 ps, the worst 1,058.7 ps at
``pair_tile[11].u_tile/cfg_write``.

Flat timing now judges slew against the cells' own Liberty limits over the
whole flat design (c58dd8d): it writes ``slew.rpt``, and it fails where any
pin is over its limit or where the report's rows and OpenSTA's violation
count disagree. ``make -j4 flat-timing FLAT_THREADS=3`` on the sixth pass::

   flat_timing func SS: max slew 631 pins over their limit, 631 of them inside the tiles, worst 1059.81 ps at pair_tile[11].u_tile/hold2307/A (slack -739.8 ps)
   flat_timing func FF: max slew 460 pins over their limit, 460 of them inside the tiles, worst 1000.79 ps at pair_tile[11].u_tile/hold2307/A (slack -680.8 ps)
   flat_timing func SS: setup WNS 60.7 TNS 0.0, hold WNS -18.5 TNS -75.1 ps, 0 nets without parasitics, 0 check_setup lines, 392 s: FAIL (hold in ports; slew)

Shift mode gives the same slew figures, and the timing figures are those
above. The limit is the kit's 320 ps. The 631 pins are the inputs of 101
hold buffers of the tile's netlist, repeated over the tiles, each driven straight from a tile input pin: the pole
coefficients (``pole_a`` to ``pole_a4``, 72 bits), the configuration bus
(``cfg_wdata``, ``cfg_addr``, ``cfg_valid``, ``cfg_write``), ``pole_load``,
``pole_section`` and four scan inputs. No pin of the top's own cells is
over. The tiles of the east columns have the most (tile 11 has 74, tile 15
72, tile 7 71), and tile 0, at the west edge next to the top's logic, has 1.

The fifth pass's data slew repair (``ECO_DATA_SLEW_PS``) selects nets by the slew at their top-level
pins, and a tile's pin has no limit there, so these nets were never
selected. The repair in view is that selection counting the tiles' input
pins, as a fourth ECO round, with a slew limit added to the tile's input
pins in its timing view so that sign-off judges them at the top. Neither
has been made; ``flat_timing`` stays in ``signoff/pending`` with these
figures.

