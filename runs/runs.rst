Runs
====

Each row is a run that decided something. Slack is setup at SS with 5% OCV
and the locked uncertainty, with ideal clocks up to placement and
propagated, extracted clocks after routing, where the hold column names its
corner. TNS is in ps. DRC counts the router's checker unless the row says
the deck. Commits name the tree that the run was made on.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - area
     - commit
     - record
   * - first synthesis
     - ec_tile, TAPS 20
     - synthesis
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 4,088.2 um2, 33,004 cells
     - e561e2b (RTL then uncommitted)
     - `First synthesis <cell_counts.rst>`_
   * - TAPS trials
     - ec_tile, TAPS 16 to 28
     - synthesis
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 3,290.4 um2 at 16 to 4,159.8 at 28
     - 8ce7415
     - `Choice of TAPS <cell_counts.rst>`_
   * - tile placed
     - ec_tile, TAPS 16
     - detailed placement
     - +231.9
     - 0
     - +15.7
     - not run
     - not run
     - 3,405.7 um2 of cells, 60% of a 77.76 um die
     - e20fc55
     - `Placed tile and top <placed.rst>`_
   * - top placed
     - attic_ec
     - detailed placement
     - +173.1
     - 0
     - +38.0
     - not run
     - not run
     - 402.624 x 365.040 um die, 68% utilization
     - e20fc55
     - `Placed tile and top <placed.rst>`_
   * - top mutants, first
     - attic_ec
     - RTL
     - not timed
     -
     -
     -
     -
     - reference run failed
     - 86ea74a
     - `Mutants at the top <mutants.rst>`_
   * - top mutants, second
     - attic_ec
     - RTL
     - not timed
     -
     -
     -
     -
     - 24 of 30 and the control bar met
     - abca6d8
     - `Mutants at the top <mutants.rst>`_
   * - top mutants, widened bench
     - attic_ec
     - RTL
     - not timed
     -
     -
     -
     -
     - 24 of 30, control bar met
     - e0b92cf
     - `Mutants at the top <mutants.rst>`_
   * - CI, clean checkout
     - both
     - tile placed, top synthesized
     - as above
     -
     -
     -
     -
     - passed in 25.8 minutes (12 cores for checks, 6 for the flow)
     - e0b92cf
     - `Placed tile and top <placed.rst>`_
   * - tile to GDS, whole sign-off
     - ec_tile
     - GDS, sign-off
     - +155.6 (SS, extracted)
     - 0
     - +6.7 (FF)
     - 0
     - 0
     - 3,497.4 um2 of cells, 61.7%
     - 4228c3d
     - `Tile to GDS and its first whole sign-off run <ec_tile_signoff.rst>`_
   * - top, first pass
     - attic_ec
     - GDS, sign-off without DRC
     - -106.4 (SS)
     - not read
     - -23.5 (FF)
     - 0
     - 0 router violations, DRC not run
     - 402.624 x 365.040 um die, 68%
     - cdc1ca6, RTL 3eaee94
     - `First pass of the top to GDS <attic_ec_first_pass.rst>`_
   * - top, second pass
     - attic_ec
     - GDS, whole sign-off
     - -5.2 (SS)
     - -7.2
     - -14.1 (FF)
     - 0
     - 0 router violations
     - 402.624 x 365.040 um die, 68%
     - RTL 31f1f01, final stage e27a338
     - `Second pass of the top and its whole sign-off run <attic_ec_signoff.rst>`_
   * - top, third pass
     - attic_ec
     - GDS, whole sign-off
     - -99.5 (SS)
     - not read
     - -49.8 (FF)
     - 0
     - 0 router violations
     - 402.624 x 365.040 um die
     - RTL 31f1f01, flow 8654f26
     - `Third pass of the top: port registers at the mean <attic_ec_third_pass.rst>`_
   * - top, fourth pass
     - attic_ec
     - two ECO rounds, GDS, whole sign-off
     - +12.6 (SS)
     - 0
     - +6.9
     - 0
     - 0 router violations; deck passed on 304 of 1,517 windows
     - 402.624 x 365.040 um die
     - RTL 31f1f01, flow d5d565a
     - `Fourth pass of the top: two ECO rounds on the routed database <attic_ec_fourth_pass.rst>`_
   * - tile rebuilt from the RTL, whole sign-off
     - ec_tile
     - GDS, sign-off
     - +155.6 (SS, extracted)
     - 0
     - +6.7 (FF)
     - 0
     - 0
     - 3,497.4 um2 of cells
     - f8eef25 (RTL 31f1f01)
     - `Fifth pass: both levels rebuilt from the RTL <attic_ec_fifth_pass.rst>`_
   * - top, fifth pass
     - attic_ec
     - two ECO rounds, GDS; sign-off of slack, electrical and clocks only
     - +17.1 (SS)
     - not read
     - -9.8 (FF)
     - 0
     - 0 router violations; deck not run
     - 402.624 x 365.040 um die
     - RTL 31f1f01, flow f8eef25
     - `Fifth pass: both levels rebuilt from the RTL <attic_ec_fifth_pass.rst>`_
   * - top, sixth pass
     - attic_ec
     - three ECO rounds, GDS, whole sign-off: ``SIGNOFF PASS``
     - +16.4 (SS)
     - 0
     - +6.7 (FF)
     - 0
     - 0 router violations; deck passed on 304 of 1,517 windows
     - 402.624 x 365.040 um die
     - RTL 31f1f01, flow e8e5872
     - `Sixth pass: a third ECO round <attic_ec_sixth_pass.rst>`_
   * - release bars, both levels
     - ec_tile, attic_ec
     - ``signoff run --release`` on the sixth pass: ``SIGNOFF PASS ec_tile: 28 passed``, ``SIGNOFF PASS attic_ec: 30 passed``
     - +155.6 (tile), +16.4 (top)
     - 0
     - +6.7 (FF), both
     - 0
     - deck passed (tile on 36 of 64 windows, top on 304 of 1,517)
     - unchanged
     - layouts 227e871, configuration 1441805 (top)
     - `Release runs <release_runs.rst>`_
   * - one-command rebuild from a clean clone
     - ec_tile, attic_ec
     - ``make signoff`` at 1441805, in two starts: both levels to GDS, ``SIGNOFF PASS ec_tile: 28 passed`` and ``SIGNOFF PASS attic_ec: 29 passed`` (``lock`` not applicable in the clone); the command ends with exit 1 on the two pending misses, top targets (port skew) and flat timing
     - +155.6 (tile), +16.4 (top)
     - 0
     - +6.7 (FF), both
     - 0
     - deck passed on the same windows; both levels' GDS equal to the signed-off layouts by ``strmcmp``, final DEF and netlists equal byte for byte
     - unchanged
     - 1441805
     - `Release runs <release_runs.rst>`_
   * - slew across the tile pins, flat
     - attic_ec with its tiles
     - ``make flat-timing`` with the new slew measure on the sixth pass: 631 pins inside the tiles over 320 ps at SS, worst 1,059.8 ps (a miss, in ``signoff/pending``)
     - +60.7 (flat, SS)
     - 0
     - -18.5 (ports, SS)
     - 0
     - not run
     - unchanged
     - c58dd8d
     - `Release runs <release_runs.rst>`_
   * - hand-off views
     - ec_tile, attic_ec
     - ``make handoff`` sets of the signed-off tile and the sixth pass's top; ``make check-views``: LEF pins, supply pins and obstructions agree with the layouts, setup through the views within 0.3 ps, hold at the residual outputs up to 40.3 ps optimistic at SS (miss, in ``signoff/pending``)
     - unchanged
     - unchanged
     - unchanged
     - unchanged
     - not run
     - unchanged
     - views b6b6d91, check 4279145
     - `Hand-off views <handoff_views.rst>`_

   * - input records, tile
     - ec_tile
     - global route, then the tree stage and global route again twice
     - not timed
     - not timed
     - not timed
     - not read
     - not run
     - unchanged
     - edd0c1f
     - `Rebuilds on input content <content_rebuild.rst>`_
   * - CI in three lanes, clean clone
     - both
     - tile placed, top synthesized
     - as in CI before
     -
     -
     -
     -
     - passed in 931 s at 44ee9dd and in 1,359 s at fdaa646 under another build's load (1,594 s in sequence)
     - fdaa646
     - `Rebuilds on input content <content_rebuild.rst>`_
   * - seventh pass, tile clock trunk
     - attic_ec
     - final stage after one ECO round
     - +30.1 (global route), +5.6 (final, both corners in one session)
     - 0.0
     - -18.1 (global route); -10.7 (SS alone, final)
     - 0
     - 0 (router)
     - 99,718 um2 at global route
     - 2f5bc96, trunk nets renamed at c1fbab7
     - `Seventh pass <attic_ec_seventh_pass.rst>`_
   * - tile sign-off with the outline limit
     - ec_tile
     - sign-off
     - +155.6
     - 0
     - +6.7 (FF)
     - 0
     - deck windows
     - 6,046.6 um2 die
     - b39e7c8
     - `Seventh pass <attic_ec_seventh_pass.rst>`_
   * - adaptation convergence, two models
     - ec_tile
     - reference model
     - not timed
     -
     -
     -
     -
     - fb10652 trains 12% to 24% sooner than de53785 to de53785's level and tracks a step in 838 to 1,116 samples against 1,291 to 2,031. At pole -0.9 it settles up to 2% higher in power
     - e6cb339 (models at de53785 and fb10652)
     - `Adaptation convergence before and after the rounding mend <adaptation_convergence.rst>`_
   * - transmit pause tests, before and after the rounding mend
     - both
     - RTL
     - not timed
     -
     -
     -
     -
     - fail on the RTL of de53785, pass on fb10652; mutants 30 of 30 (tile), 28 of 30 (top)
     - e8304ff, mutants at c5ec78f
     - `Transmit pause <transmit_pause.rst>`_
   * - eighth pass, tile, first rebuild
     - ec_tile
     - sign-off (benches not yet on the mended rule)
     - +183.8 (final)
     - 0
     - -4.5 (FF, two scan paths)
     - 0
     - deck windows
     - 77.22 um die, pins moved; the top's global route stopped on DRT-0073
     - fb10652
     - `Eighth pass <attic_ec_eighth_pass.rst>`_
   * - eighth pass, tile, outline and pins held, ECO hold
     - ec_tile
     - sign-off: ``SIGNOFF PASS ec_tile: 28 passed``
     - +132.5
     - 0
     - +13.8 (FF)
     - 0
     - deck windows
     - 6,046.6 um2 die, 3,471.1 um2 of cells
     - 98c872f (flow 9f7b947)
     - `Eighth pass <attic_ec_eighth_pass.rst>`_
   * - eighth pass, top, one ECO round
     - attic_ec
     - whole sign-off, stopped in its DRC: parasitics, slack, clocks and lvs failed
     - +42.6 (global route), +5.9 (final, both corners)
     - 0
     - -20.0 (global route); -13.4 (SS), -16.0 (TT), -23.5 (FF) at sign-off
     - 0
     - 0 (router); one clock net never routed
     - 402.624 x 365.040 um die
     - 98c872f
     - `Eighth pass <attic_ec_eighth_pass.rst>`_

   * - eighth pass, top, three ECO rounds
     - attic_ec
     - whole sign-off: ``SIGNOFF FAIL attic_ec: 29 passed; failed: clocks``
     - +29.9
     - 0
     - +15.8
     - 0
     - 0 (router); deck passed on sign-off's windows
     - 146,974 um2 die
     - 7d498d2
     - `Eighth pass <attic_ec_eighth_pass.rst>`_
   * - eighth pass, top, five ECO rounds
     - attic_ec
     - whole sign-off: ``SIGNOFF PASS attic_ec: 30 passed``
     - +31.2
     - 0
     - +19.3
     - 0
     - 0 (router); deck passed on sign-off's windows
     - 146,974 um2 die
     - 1300e81 (flow 8c878f1)
     - `Eighth pass <attic_ec_eighth_pass.rst>`_
   * - eighth pass, tile views with early arcs
     - ec_tile
     - whole sign-off: ``SIGNOFF PASS ec_tile: 28 passed``
     - +132.5
     - 0
     - +13.8 (FF)
     - 0
     - 0 (router); deck passed on sign-off's windows
     - 6,046.6 um2 die
     - a1a4c7b
     - `Sixth round <attic_ec_sixth_round.rst>`_
   * - eighth pass, top, six ECO rounds
     - attic_ec
     - whole sign-off: ``SIGNOFF PASS attic_ec: 30 passed``
     - +33.7
     - 0
     - +20.4 (FF)
     - 0
     - 0 (router); deck passed on sign-off's windows
     - 146,974 um2 die
     - beb4246 (flow a1a4c7b)
     - `Sixth round <attic_ec_sixth_round.rst>`_
   * - eighth pass, release bars
     - ec_tile and attic_ec
     - ``--release``: ``SIGNOFF PASS ec_tile: 29 passed``, ``SIGNOFF PASS attic_ec: 31 passed``
     - +132.5 (tile), +33.7 (top)
     - 0
     - +13.8, +20.4 (FF)
     - 0
     - deck passed on sign-off's windows
     - as above
     - b2141d9
     - `Sixth round <attic_ec_sixth_round.rst>`_

Build times
-----------

On the machine of the eighth pass the tile took 29 minutes from its
floorplan to GDS at 8 threads, and the top 3 minutes to detailed placement,
5 for the tree stage, 28 for global route, 47 for the detailed route at 12
threads and 27 to 37 for each ECO round's route at 14, with 33 to 57
minutes for a whole round from the extraction to the views; the top's
whole sign-off run took 31 minutes at 11 jobs, and 38 to 50 minutes at 10
beside the power check, which took 57 minutes and more with its scan shift
run. The tile's whole sign-off run took 28 minutes at 4 jobs beside the
top's ECO route.

At 8 threads the tile took about 25 minutes from the RTL to GDS. The top
took about two hours to its detailed route, then about 45 minutes for each
ECO round's detailed route, of which there are three, and more where a
route stops on DRT-1231 and runs again. The whole sign-off runs take 8
minutes (tile) and 44 minutes (top).

On the 15-core 2.0 GHz machine of the fifth pass and later runs, the
detailed routes took 2.3 times (tile, 19:43) to 2.8 times (top, 1:58:25) as
long, and the tile's sign-off run 14 minutes. The top's ECO routes run at
14 threads there (``ECO_ROUTE_THREADS``), where the third round's route took
1:17:34 and the top's whole sign-off run 1 h 17 min at 10 cores. There,
``make signoff`` from a clean clone took about 8 h 40 min in all, in two
starts (`Release runs <release_runs.rst>`_).

The fifth pass rebuilt both levels from the RTL stage by stage rather than
as ``make signoff``. That found and mended a Makefile fault that stopped a
build from the RTL at the top's floorplan
(`Fifth pass: both levels rebuilt from the RTL <attic_ec_fifth_pass.rst>`_).
