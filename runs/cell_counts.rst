First synthesis
===============

The first synthesis of each level, with the flow's own Yosys script at the
SS corner (0.63 V, 100 C): flops mapped to DFFHQNx1 in LVT, logic mapped by
ABC to LVT and RVT with no SLVT, no full-adder map and Kogge-Stone carries.
The top is synthesized with the tile as a black box, so its figures are its
own cells only. Commands, from the project's root:

.. code-block:: text

   make LEVEL=ec_tile synth      # build/ec_tile/reports/synth_stat.txt
   make LEVEL=attic_ec synth     # build/attic_ec/reports/synth_stat.txt

.. list-table::
   :header-rows: 1

   * - level
     - TAPS
     - cells
     - flops
     - clock gates
     - LVT cells
     - RVT cells
     - area (um2)
     - area with scan flops (um2)
   * - ec_tile
     - 20
     - 33,004
     - 2,025
     - 10
     - 6,960
     - 26,044
     - 4,088.2
     - 4,235.9
   * - attic_ec
     - 20
     - 10,271 and 16 tiles
     - 2,377
     - 140
     - 3,651
     - 6,620
     - 1,434.0
     - 1,607.3

The RTL changed while the flow was brought up. The latest synthesis, from
which the placed figures below come, gives:

.. list-table::
   :header-rows: 1

   * - level
     - TAPS
     - cells
     - flops
     - clock gates
     - LVT cells
     - RVT cells
     - area (um2)
     - area with scan flops (um2)
   * - ec_tile
     - 20
     - 25,593
     - 1,638
     - 10
     - 7,012
     - 18,581
     - 3,287.0
     - 3,406.4
   * - attic_ec
     - 20
     - 10,157 and 16 tiles
     - 2,377
     - 140
     - 3,637
     - 6,520
     - 1,418.7
     - 1,592.0

At the first synthesis the tile had 1.38 times the planned 24,000 cells, within the 1.5 times that
the size check allows, and 7% more flops than the planned 2,000. At 60%
utilization its core side was 84.24 um (die 86.40 um with a 1.08 um margin)
against the planned 68 um. With the latest RTL the core side is 75.60 um and
the die 77.76 um, which takes the top's die from about 363 x 328 um to
402.624 x 365.040 um. 2,147 of the first tile's cells were buffers from ABC.
Timing-driven placement removes and rebuffers them. Neither the clock tree
nor hold repair has run yet.

Choice of TAPS
==============

The FIR length was then set from the same synthesis script, run on the RTL
with the hand-built carry-save trees at each trial length (the script's
``TRIAL_TAPS`` setting passes ``-chparam TAPS`` to Yosys; the build itself
always takes the RTL's default). Cells are all mapped cells, ABC's buffers
included, and the second column leaves the buffers out.

.. list-table::
   :header-rows: 1

   * - TAPS
     - cells
     - cells without buffers
     - flops
     - area (um2)
   * - 16
     - 25,698
     - 23,937
     - 1,638
     - 3,290.4
   * - 20
     - 27,949
     - 26,068
     - 1,766
     - 3,579.8
   * - 24
     - 29,816
     - 27,856
     - 1,875
     - 3,841.4
   * - 28
     - 32,463
     - 30,241
     - 2,003
     - 4,159.8

TAPS = 16 comes nearest to the planned 24,000 cells a tile and is the RTL's
default. It is the shortest length that the architects accept, so the tile
stays 7% over the plan with ABC's buffers counted (25,698 cells) and 0.3%
under it without them. Neither padding nor a cut of function was used to
move the count.
