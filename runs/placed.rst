Placed tile and top
===================

Both levels were taken through detailed placement at 1.25 ns with
``make LEVEL=ec_tile place`` and then ``make LEVEL=attic_ec place check``,
at commit e20fc55, with six threads. Timing is at SS with ideal clocks,
scan flops, clock gates, 5% OCV and the locked 35 ps setup and 10 ps hold
uncertainty. The top is timed on the tile's timing model, written from the
placed tile, so its figures are estimates until the tile is routed.

.. code-block:: text

   ec_tile   Design area 3406 um^2 60% utilization.
             worst slack max 231.9
             worst slack min 15.7
             tns max 0.0
   attic_ec  Design area 98937 um^2 68% utilization.
             worst slack max 173.1
             worst slack min 38.0
             tns max 0.0

.. list-table::
   :header-rows: 1

   * - figure
     - tile
     - top
   * - setup WNS / TNS
     - +231.9 ps / 0
     - +173.1 ps / 0
   * - hold WNS, no clock tree
     - +15.7 ps
     - +38.0 ps
   * - utilization
     - 60%
     - 68% with the tiles
   * - die
     - 77.76 x 77.76 um
     - 402.624 x 365.040 um
   * - cells placed
     - 25,808 with 983 taps
     - 25,344 of its own with 13,844 taps, and 16 tiles
   * - SLVT cells
     - 0
     - 0

The tile's worst path runs from the registered ``ctl_clk_en`` through about
130 loads into the coefficient update, 957 ps. The top's worst path is the
residual output register to its pin, 482 ps against the 655 ps budget. The
crossings between ``clk`` and ``ring_clk`` hold their 1.25 ns bound with
over 700 ps to spare.

An earlier placement of the tile, at TAPS = 20 and with plain multiplies on
the tail's slices, closed at +5.7 ps. Building the tail and FIR partial
products as carry-save trees by hand in the RTL gave the margin above at the
same clock.

Port registers were first held in exclusive placement regions along the
edges, and global placement then diverged (GPL-0304). They are now placed
beside their pins from the ports, held fixed through global placement and
legalized where they stand.

Not run yet: the clock trees, hold repair at FF, routing, and the power grid's
IR drop. The tile grid and the top grid are built but not measured.
