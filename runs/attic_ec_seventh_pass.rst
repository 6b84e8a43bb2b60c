Seventh pass: a trunk of its own for the tile clock pins, and limits on the tile pins
=====================================================================================

The sixth pass signed the top off, but the project's own checks failed on
two counts that came from the clock tree and from the nets into the tiles.
Across the tile pins the registers spread 133.6 ps from their mean at SS,
against 62.5 (``make check-clock``). The tile clock pins alone spread from
485.3 to 671.4 ps, because the tree builder put them on one macro tree with
the top's 112 clock gates, in clusters of four up to 156 um across. Flat
timing found 631 pins inside the tiles over the 320 ps slew limit, since
the tile's timing view gave its pins no limit and sign-off reads each level
alone. The seventh pass rebuilds the top from its floorplan with the same
netlist (RTL 31f1f01) and the tile's layout unchanged.

Cause and fix
-------------

The tile's timing views now carry the tile's own limits on its pins
(``timing_model.tcl``). An input's transition limit is its loads' 320 ps
less the slew of the tile's own wire (312.8 to 319.9 ps at SS), and an
output's capacitance limit is its driver's less the tile's own load. The
top's repair sees them from placement on.

The tile clock pins leave the ``clk`` net before the tree builder runs, and
get an H-tree of their own over their 4 x 4 grid, with all fifteen buffers
in the channels and the logic strip and every branch of a level the same
length (``tile_clock.tcl``, described in the specification's Clock tree).
The tree builder then builds the register tree of the top's registers and
clock gates alone. Delay buffers at the ``clk`` port hold the top's
registers 340 ps behind the tile pins, the tile's own insertion to its
port registers (``tile_clock_offset.tcl``), once the trunk stands, again
after the port registers have moved, and once more in the routed-database
ECO on the extracted wires. The port register moves now also take the
registers on either side of the tile pins (``PORT_SKEW_TILE_PINS``), 1,029
registers where they took 467.

Tile
----

The tile's layout is the signed-off one. Its views changed by the pin
limits and their generator line. Its whole sign-off run at b39e7c8 (the
locked limits now carry the outline)::

   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  goals        2 of 2 items passed, 0 s
   figures: ... die_area_um2=6046.6 ... setup_slack_ns=0.15565 hold_slack_ns=0.006734 ...
   SIGNOFF PASS ec_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults

Top
---

The stages ran at 8 threads, the detailed route at 12 and the ECO's
detailed route at 14 (``ROUTE_THREADS``, ``ECO_ROUTE_THREADS``), with the
settings and scripts of 2f5bc96 (the route's thread setting came at
b39e7c8).

Tree stage
----------

From ``7_cts.log``, on the placement estimate at SS::

   tile clock: H-tree of 15 buffers and a feed of 2 to 16 tile clock pins, channel at 182.52 um
   tile clock trunk step 0: tile pins 421.8 to 422.7 ps (mean 422.2), 2060 registers' mean 638.7 ps, -123.5 ps from the offset
   tile clock trunk step 4: tile pins 379.3 to 380.2 ps (mean 379.7), 2060 registers' mean 724.1 ps, +4.5 ps from the offset
   port skew round 12: mean of 2044 registers 743.9 ps; 1029 port registers -18.7 to +110.6 ps from it, their mean +2.4 ps, 83 off by more than 20 ps
   port skew: 405 clock pins moved, 22 clock buffers inserted ahead of early ones, 28 taps with a buffer for late ones
   tile clock skew step 1: tile pins 402.4 to 403.2 ps (mean 402.7), 2060 registers' mean 737.2 ps, -5.5 ps from the offset

The first delay buffer took the heavy register tree off the port, which
made the trunk 42.5 ps faster. The port register moves did not settle:
after round 6 (-24.9 to +110.6 ps) later rounds moved registers back and
forth, and the late end stayed at +110.6 ps, on registers that no clock net
within reach brings forward. Hold repair added 1,724 buffers in the stage
and 2,960 in the FF session of the port paths, 4,684 in all (5,522 on the
sixth pass).

Global route
------------

No overflow on any layer (7.97% of the resources used, M6 the fullest at
12.41%). Setup +30.1 ps and hold -18.1 ps on the global-route estimate,
with the five rounds of port register moves leaving them -31.8 to +88.6 ps
from the top's mean. A probe of the check-clock measure on the global-route
parasitics (``flow/checks/clock.tcl`` with the estimate of global routing,
not committed) read::

   tile_clock_insertion_spread: min 367.4 ps, mean 381.3 ps, max 387.9 ps over 16 tile clk pins
   top_port_register_insertion: min 722.5 ps, mean 759.3 ps, max 846.5 ps over 1028 top registers at the ports and tile pins
   port_register_skew: 108.3 ps from the mean of 738.2 ps, from 666.5 ps to 846.5 ps over 3428 registers

Detailed route
--------------

The detailed route ran in 1 h 40 min at 12 threads and ended with no
violation and no antenna violation. ``make check-clock`` on the routed
database, extracted, before the ECO::

   attic_ec register_insertion: min 647.1 ps, mean 701.1 ps, max 765.2 ps over 2044 registers on clk
   attic_ec tile_clock_insertion_spread: min 225.0 ps, mean 226.0 ps, max 227.1 ps over 16 tile clk pins
   attic_ec top_port_register_insertion: min 647.2 ps, mean 695.3 ps, max 765.2 ps over 1028 top registers at the ports and tile pins
   attic_ec port_register_skew: 154.9 ps from the mean of 610.3 ps, from 524.1 ps to 765.2 ps over 3428 registers on both sides of the tile pins, limit at most 62.5 ps: FAIL

The trunk holds the sixteen tile pins within 2.1 ps of each other, against
186.1 ps on the sixth pass, but this reading lost part of the trunk's
parasitics (see below), so it is not a measure of the trunk. Its routed wires are much faster than the
tree stage's estimate, which takes every clock wire as M5 at 19 ohm/um
(the layers the trunk was routed on were not read), so the trunk arrives
469 ps before the top's registers where 340 were set. Setup
was -14.6 ps and hold -56.1 ps before the ECO.

ECO round
---------

From ``9_eco_place.log``, on the routed database's extraction::

   eco: 101 clock buffers on long clock wires
   eco: 41 clock pins moved for late port registers, 0 of them onto a clock gate's output net
   tile clock eco step 0: tile pins 225.0 to 227.1 ps (mean 226.0), 2060 registers' mean 701.9 ps, +135.9 ps from the offset
   tile clock eco step 5: tile pins 349.9 to 352.0 ps (mean 350.9), 2060 registers' mean 701.1 ps, +10.2 ps from the offset
   [INFO RSZ-0032] Inserted 165 hold buffers.
   worst slack max 15.1
   worst slack min 10.2
   eco: 2851 nets to be routed again

Five delay buffers at the port now run ahead of the trunk. The round's
detailed route stopped on DRT-1231 after 1 h 18 min, at
``pair_tile[7].tile_adc_data[3]_reg/SI``, and runs again with that
instance's nets unrouted as well.

The second attempt routed clean (no violation), and the final stage wrote
the GDS.

Trunk parasitics misread
------------------------

Every session that read the routed trunk's SPEF warned 1,001 times, for
example::

   [WARNING STA-1652] build/attic_ec7/9_route.spef line 57267, pin tile_clock_half_0:127 not found.

The trunk's nets had the names of the buffers that drive them
(``tile_clock_half_0`` for both), so the reader took each node of such a
net, written as ``net:index``, for a pin of the instance and dropped it.
The warnings fall on the trunk nets alone (370 on ``tile_clock_half_0``, 98
on ``tile_clock_column_0``, 80 on ``tile_clock_pair_0_1`` and so on), and
the sixth pass's reads have none. The routed check-clock figures above, the
ECO's five delay buffers and every later timing of this layout read the
trunk with part of its wires missing. The global-route probe, which reads
no SPEF, is not affected. The trunk's nets now have names of their own
(c1fbab7), which takes effect on the next build of the tree stage.

State of the layout
-------------------

The final stage's report, with both corners in one session, reads setup
+5.6 ps and hold -102.8 ps, the latter on a scan path whose two registers
arrive 173 ps apart there. A session of SS alone on the final extraction
reads that path at +42.4 ps and the worst hold at -10.7 ps, on
``pair_tile[12].tile_adc_data[9]_reg/D`` behind an input port. Neither
session is sign-off's, and both carry the trunk's misread parasitics.
Sign-off, the own checks and the hand-off views were not run on this
layout. The sixth pass stays the layout of record.

A make of the top's hand-off set at 4 threads, after the layout, started
the tile's flow again from its floorplan: the top's make passes its thread
count to the make of the tile's views, and the tile's input records name 8
threads. It was stopped at the tile's global route, and the tile's
databases were put back from a copy; the tile's final database, GDS and
views were not touched. A make of either level at another count than the
one its build holds reruns that level's stages, by design, but through the
tile's views the top's count reached the tile. The make of the tile's views
now runs at the tile's own count (``TILE_THREADS``), and ``make -n
LEVEL=attic_ec THREADS=4`` of the tile's LEF and SS view then reads both
up to date.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - sixth pass
     - seventh pass
   * - tile clock pins, spread at SS
     - 485.3 to 671.4 ps, routed
     - 367.4 to 387.9 ps at global route; 225.0 to 227.1 ps routed with the
       trunk misread
   * - hold buffers from the tree stage
     - 5,522
     - 4,684
   * - port register skew across the tile pins (check-clock)
     - 133.6 ps, routed
     - 108.3 ps at global route; 154.9 ps routed, before the ECO, misread
   * - ECO rounds
     - 3
     - 1, with one DRT-1231 stop
   * - sign-off
     - SIGNOFF PASS attic_ec: 29 passed
     - not run
