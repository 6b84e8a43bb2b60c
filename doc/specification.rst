Attic-EC specification
======================

Attic-EC cancels the transmit echo on the sixteen pairs of a quad-port
10GBASE-T PHY. Each pair has one hardened tile, `ec_tile`, which models the
echo path as an adaptive FIR head followed by two adaptive first-order IIR
tail sections. The top level, `attic_ec`, holds the sixteen tiles, the
register ring, the mode sequencer, the shared pole engine and the port
registers. The kit is ASAP7 and the core clock runs at 800 MHz, one transmit
symbol and one received sample per tile per cycle, 12.8 Gsample/s across the
block.

What is seen at the ports and registers, with the arithmetic and every cycle
relation, is given in *Attic-EC interface*. This document gives the
structure, the clocking, the floorplan and the budgets behind it.

Levels
------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - planned cells
     - routing layers
   * - tile
     - ec_tile
     - 16, all R0
     - 24,000
     - M1 to M5
   * - top
     - attic_ec
     - 1
     - 12,000 of its own
     - M1 to M7, supplies to M9

The tile is hardened once and placed sixteen times. Its RTL stays in the
top's file list and is instantiated with no parameter override. The FIR
length is the tile parameter ``TAPS``, which sets the tile's area but not its
throughput. It was planned at 20 and is set to 16, the accepted length that
comes nearest the planned 24,000 cells (25,698 mapped cells at 16 against
27,949 at 20).

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - func mode
     - shift mode
     - relation
   * - clk
     - 1.25 ns
     - 5.0 ns
     - core clock, one symbol per cycle
   * - ring_clk
     - 10.0 ns
     - 5.0 ns
     - asynchronous to clk

Timing mode ``func`` holds `scan_en` at 0 and ``shift`` holds it at 1. Every
path between the clocks goes through the bridge's synchronizers or is held
data qualified by its handshake, and is bounded by a maximum delay of 1.25 ns
with its hold check removed. The activity runs are ``workload`` (all sixteen
pairs at full rate), ``partial`` (port 0 at full rate, ports 1 to 3 idle) and
``idle`` (every port in low-power idle).

Corners are SS (0.63 V, 100 C) for setup, FF for hold and TT as the typical
corner, with 5% on-chip variation early and late, 35 ps of setup and 10 ps of
hold uncertainty. Power is measured at SS and also reported at TT.

Tile
----

Data flow
~~~~~~~~~

The transmit code enters the history, which feeds the FIR head's products
and, after ``TAPS`` entries, the input of both tail sections. The FIR sum and
the two tail outputs are added and saturated to the estimate, which the
output stage subtracts from the registered ADC sample. The residual leaves
the tile and is also the error from which the coefficients and numerators
adapt.

.. list-table::
   :header-rows: 1

   * - unit
     - function
   * - ec_tx_history
     - shift register of ``TAPS + 6`` entries of a 4-bit code and a valid
       bit
   * - ec_fir_head
     - ``TAPS`` products of a Q1.15 coefficient by the level, a carry-save
       tree, a carry-propagate adder, and the sign-data update of each
       coefficient
   * - ec_iir_section
     - the lookahead recursion over four registers, the feed-forward terms,
       the b times w product and the numerator update; two per tile
   * - ec_output_stage
     - estimate sum and saturation, residual rounding and saturation
   * - ec_tile_control
     - registered inputs of the register bus, STEP, the power registers and
       the read-back
   * - ec_clock_gate
     - wrapper around the kit's ICG cell, test enable on `scan_en`

Pipeline
~~~~~~~~

Cycle n is the cycle in which the tile's ADC input register holds sample n.

.. list-table::
   :header-rows: 1

   * - cycle
     - FIR head
     - tail section
     - output and update
   * - n - 7
     -
     - powers read, slices of a4 times w[n-4], V[n]
     -
   * - n - 6
     -
     - carry-save of the slices, V and the rounding constant
     -
   * - n - 5
     -
     - carry-propagate adder
     -
   * - n - 4
     - products of C_k and entry k
     - shift and saturation into w
     -
   * - n - 3
     - carry-save tree
     - b times w, two half products
     -
   * - n - 2
     - carry-propagate adder into F
     - sum of the half products into T
     -
   * - n - 1
     -
     -
     - F + T0 + T1, saturation into the estimate register
   * - n
     -
     -
     - residual register
   * - n + 1
     -
     -
     - scaled errors
   * - n + 2
     -
     -
     - coefficient and numerator updates

The FIR head can read its products four cycles ahead of the sample, so the
pipeline latency P is 4 and the tile adds no delay between the codes and the
samples that it compares. The tail recursion is the hard loop. It closes
over four registers, so the pole engine supplies a⁴, and the 18-bit by
24-bit product is split by hand into slices of the power, and V and the
rounding constant join their sum as further carry-save rows.

Scaling
~~~~~~~

A product is worth h·(2s - 15)·32 counts, so h = 1.0 at the outer level
gives 480 counts and an echo tap of 120 counts needs h = 0.25. The estimate
is Q10.14 and spans the ADC range of ±512 counts. The estimate sum is formed
at full width and saturates, so it never wraps. With ``|a| ≤ 1 - 2⁻⁸`` the
tail state is bounded by ``15 / (1 - |a|) < 3,841``, which sets its 13
integer bits.

Clock gating
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - gate
     - clock
     - enable
     - registers
   * - datapath
     - clk
     - registered `ctl_clk_en`, or reset
     - history, FIR and tail pipelines, estimate, scaled errors
   * - residual
     - datapath gate
     - registered `adc_valid`, or reset
     - residual data
   * - coefficients
     - clk
     - update due, register write, or reset
     - coefficients and numerators
   * - control
     - clk
     - registered `cfg_valid` or `pole_load`, read-back pending, or reset
     - STEP, power registers, read-back

The registered reset forces every enable open, so every register sees clock
edges during reset and is reset synchronously. The control gate is outside
the datapath gate, so an idle tile loads powers and answers reads. The
coefficient gate also takes the ungated clock, so a write reaches an idle
tile. Operand isolation holds tap 0's operand, which comes from the ungated
input register, at zero while the datapath gate is closed, and holds the
update increments at zero while no update is due.

Top
---

.. list-table::
   :header-rows: 1

   * - unit
     - clock
     - function
   * - ec_port_registers
     - clk
     - input registers for ``adc_`` and ``tx_`` and output registers for
       ``res_``, beside their pins. The ADC sample and the residual are
       loaded through clock gates. The transmit symbol is loaded through a
       load enable on the free clock, because `tx_valid` has the latest
       budget of any pin and leaves no room for a gate's setup time.
   * - ec_mode_sequencer
     - clk
     - one per port; IDLE, WAKE, ACTIVE and DRAIN
   * - ec_config_hub
     - clk
     - register decode, pole table, ``cfg_`` bus and read-back
   * - ec_pole_engine
     - clk
     - projection and powers of each changed pole, loaded by `pole_load`
   * - ec_ring_bridge
     - both
     - one four-phase handshake with held data, and the grant
   * - ec_ring_node
     - ring_clk
     - five nodes, one register each
   * - ec_sync
     - both
     - two-flop synchronizer wrapper

The top registers `rst_n` once and gives each tile its own registered copy.
The sequencer's ``ctl_`` outputs reach each tile through one register per
tile, since they fan out to every clock gate of sixteen tiles and the tiles
lie at different distances from the west strip.

Floorplan
---------

Tile
~~~~

The tile is square. Its side S follows from the cell area after scan
replacement at 60% utilization:

.. code-block:: text

   S = sqrt(cell area / 0.60)

which was planned at about 68 um for 24,000 cells. At TAPS = 16 the placed
tile holds 3,374.7 um2 of cells with its scan flops, which gives a core
side of 75.06 um. The side is held at 75.6 um (``CORE_SIDE_UM``), where
the top's array and the tile's pins stand, so the die is 77.76 um with a
1.08 um margin, on the row and track grid. Pins sit
on the sides of the data flow: ``adc_`` south, ``tx_`` north, ``res_`` east,
and ``ctl_``, ``cfg_``, ``sts_``, ``pole_``, ``scan_``, `clk` and `rst_n`
west, facing the top's logic strip. The tile routes on M1 to M5, with M1 and
M2 rails and M5 straps that are also its supply pins.

Top
~~~

The top is a regular array of four columns by four rows of tiles with 12 um
channels, every tile R0 with the same surroundings. Tile row r, column c
serves pair 4r + c. Its ``adc_`` pins on the south edge lie below column c,
its ``tx_`` pins on the north edge above column c and its ``res_`` pins on the
east edge beside row r.

.. code-block:: text

   width  = 10 + 35 + 4 S + 3 x 12 + 10     (363 um at S = 68)
   height = 10 + 4 S + 3 x 12 + 10          (328 um at S = 68)

With the tile's die of 77.76 um and the channels, strips and tile origins
rounded to the top's row and track grid (tiles step by multiples of 0.432 um
in x and 2.16 um in y), the channels are 11.664 um wide and 10.8 um high and
the die is 402.624 x 365.040 um.

A strip about 10 um wide along each edge holds the port registers beside
their pins. A 35 um strip along the west edge, between the west register
strip and column 0, holds the top's logic. The 35 x 35 um monitor keep-out
sits at the south end of that strip, about 6 um above the south register
strip and 6 um from column 0, so it is off center and near the south edge
without widening any channel. A 35 um square that stands 6 um off column 0
cannot lie wholly inside a 35 um strip, so it reaches 6 um into the west
register strip at its south end, where that strip has no pins. It lies at
(4.79, 16.80) to (39.79, 51.80) um and blocks cells and M1 to M5. Top signals
cross it and the tiles on M6 and M7 only. The ring pins are on the west edge
above the keep-out.

Power
-----

The top grid uses M1 and M2 rails in the strips and channels, M6 and M7
straps that join the tiles' M5 pins, and an M8 and M9 mesh that is fed from
bumps at a fixed pitch, given to sign-off as its power sources. The 3% static
IR-drop limit is shared as 0.5% inside the tile and 2.5% at the top, because
the drops add.

Clock tree
----------

The top's `clk` enters on the south edge and splits at the port into two
trees: a trunk to the sixteen tile clock pins and the register tree of the
top's own registers and clock gates.

The tile clock pins lie on a regular 4 x 4 grid, one on the west edge of
each tile, 89.424 um apart in x and 88.56 um in y. The trunk is an H-tree
over that grid whose fifteen buffers stand in the channels and the logic
strip, so every branch of a level has the same length:

.. list-table::
   :header-rows: 1

   * - level
     - buffers
     - place
     - branch
   * - root
     - 1
     - channel between tile rows 1 and 2, midway between columns 1 and 2
     - 89.4 um to each half buffer
   * - half
     - 2
     - same channel, midway between columns 0 and 1, and 2 and 3
     - 44.7 um across and 21.5 um up to each column buffer
   * - column
     - 4
     - 3 um west of the column's pins, midway between rows 1 and 2
     - 88.56 um to each pair buffer
   * - pair
     - 8
     - 3 um west of the column's pins, midway between two rows
     - 44.28 um to each of two tile clock pins

A feed of two buffers brings `clk` from the port up the channel between
columns 1 and 2 to the root. The tree builder runs on the register tree
before the tile pins join, so it never clusters them with clock gates or
balances them against the registers.

A tile's port registers arrive 295.8 to 320.1 ps after its clock pin at SS
(304.1 ps on average, ``make LEVEL=ec_tile check-clock`` on the eighth
pass), so the trunk runs about that much ahead of the top's registers. The
flow measures the tile pins' mean arrival and the top registers' mean, and
puts delay buffers at the port ahead of whichever side is early until their
difference is within 13 ps of the offset. The tree stage does so on the
placement estimate with an offset of 340 ps, the figure of an earlier tile
whose port registers averaged 347.9 ps, once the trunk stands and again
after the port registers have moved. The registers at the top's ports and
on either side of the tile pins are then brought toward the top's mean by
moving them to nearby clock nets, as sign-off's port budgets count from
that mean. The sixth ECO round sets the offset again on the extracted
wires, at 304 ps, the current tile's figure.

The ring clock has its own small tree in the west strip.

Scan
----

Every flop is a scan flop. The tile has four chains on `clk`, stitched by
placement. At the top, chain c < 4 runs through chain c of tiles 0 to 7, chain
4 + c through chain c of tiles 8 to 15, chain 8 holds the top's `clk`
registers and chain 9 its `ring_clk` registers, so no chain mixes clocks.
Every clock gate's test enable is `scan_en`, which is not registered, so
gated flops shift. No chain ends on a synchronizer's first stage.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - derivation
   * - cells
     - about 396,000
     - 16 x 24,000 in tiles and 12,000 at the top, as estimates
   * - cell ceiling
     - 48,000 a tile, 24,000 at the top
     - twice each level's estimate, the ``cells`` limit of sign-off, since
       synthesis settings alone move a level's count by about half; the
       counts measured against the estimates are in the run record *First
       synthesis*
   * - throughput
     - 12.8 Gsample/s
     - 16 pairs x 800 MHz, one sample per cycle
   * - latency
     - 4 cycles, ``adc_`` pins to ``res_`` pins
     - top input register, tile input register, residual register, top
       output register
   * - ADC input budget
     - 715 ps
     - 1,250 - 500 - 35
   * - transmit input budget
     - 535 ps
     - 1,250 - 680 - 35
   * - residual output budget
     - 655 ps
     - 1,250 - 560 - 35
   * - SLVT
     - at most 25% of cells
     - requirements; fewer where idle leakage needs it
   * - gated flops
     - at least 90%
     - requirements
   * - idle power
     - at most 15% of full load at SS
     - requirements
   * - partial power
     - at most 40% of full load at SS
     - requirements
   * - IR drop
     - 0.5% tile, 2.5% top
     - the 3% limit shared between the levels
   * - port register skew
     - within 62.5 ps of the mean clock arrival
     - 5% of the period, at every corner, for the top's port registers, the
       top's registers at tile pins and each tile's port registers (tile
       pin arrival plus the tile's own insertion)

Resets
------

Both resets are synchronous and active low, and each has a minimum length
given in *Attic-EC interface*, Resets. The minimum of `rst_n`, 64 cycles,
covers its three registers into the tile, the clock gates, which every reset
forces open, and the bridge handshake, which needs the reset flag to reach
the ring side through two synchronizer flops (up to 30 ns), the ring side to
drop a request in flight (10 ns) and that drop to reach the `clk` side
(3.75 ns), about 54 ns in all.

RTL freeze
----------

The RTL was frozen at commit 31f1f01, after the first full pass of both
levels to GDS and sign-off. The two changes that pass called for were the
transmit symbol register's load enable and the tiles' reset copies taken
from the top's reset register, each named with its report line in its
commit message. A later change to the RTL needs a reason from a report, a
review or a failing test, named in its commit message. The one since is
fb10652, the adaptation rounding that a transmit pause showed (design
review R14).
