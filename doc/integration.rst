Attic-EC integration notes
==========================

`attic_ec` is a hard macro of 402.624 x 365.040 um that holds the sixteen
pair tiles (`ec_tile`) of the echo canceller in a 4 x 4 array. The register
ring, the mode sequencers and the pole engine stand in a strip along the
west edge and in the channels, and the port registers in strips along the
edges beside their pins. Signals are routed on M7 and below. The supplies
come in on an M8 and M9 mesh fed from flip-chip bumps. The chip drives the
core clock `clk` at 800 MHz and the ring clock `ring_clk` at 100 MHz,
asynchronous to it, and runs both at 200 MHz in scan shift.

The figures in these notes come from the current layout of both levels,
the eighth pass on RTL fb10652. The top was closed with six ECO rounds on
its routed database (flow a1a4c7b). Both levels are signed off whole: the
tile ends ``SIGNOFF PASS ec_tile: 28 passed`` and the top ``SIGNOFF PASS
attic_ec: 30 passed; not applicable: frozen, antenna, faults, record``.
Each table names the run that made its figures, and the runs are listed
with their commands and commits under Runs.

Views
-----

``make handoff`` builds the views of both levels from their routed
databases. The abstract LEF and the Liberty views are committed under
``views/ec_tile`` and ``views/attic_ec``, and sign-off's ``rebuilt`` check
compares them with the views that each build writes. GDS, netlists and SPEF
are built and not committed.

.. list-table::
   :header-rows: 1

   * - view
     - ec_tile
     - attic_ec
     - written by
   * - GDS
     - the routed tile
     - the routed top, with the tiles' GDS merged in
     - KLayout, from the final DEF and the kit's cell layouts
   * - abstract LEF
     - committed
     - committed
     - ``flow/scripts/abstract_lef.tcl``
   * - Liberty at SS, TT and FF
     - committed
     - committed
     - ``flow/scripts/timing_model.tcl``, then
       ``flow/scripts/early_arcs.tcl``, one corner a session
   * - netlist with supplies, netlist without
     - built
     - built
     - ``flow/scripts/final.tcl``
   * - SPEF at each extraction corner
     - built
     - built
     - ``flow/scripts/final.tcl``
   * - SDC of each mode (func, shift)
     - built
     - built
     - from ``flow/constraints/ec_tile.sdc`` and ``attic_ec.sdc``

The kit has one set of extraction rules, so one SPEF serves the SS, TT and
FF corners. The Liberty views are written from the func constraints without
input drivers, with `scan_en` left free so that the arcs of shift mode are
kept. Each input pin carries a transition limit (its loads' 320 ps less the
slew of the level's own wire) and each output a capacitance limit, so the
level above repairs and judges the nets that it connects. Each clocked
output has a late and an early clock-to-output arc, so that setup and hold
through the views both follow the layouts. The early arc carries
`sdf_cond : "early"` to keep it apart from the late one in the reader, and
an SDF written through the views names that condition.

The abstract LEF is written with every layer that the block uses blocked
over the whole outline (``-bloat_occupied_layers``), and only the pins and
supply straps stand out. The top's LEF gives its M9 and M8 straps as supply
pins and leaves the monitor keep-out open on M1 to M5 and the implant
layers.

Outline
-------

.. list-table::
   :header-rows: 1

   * - level
     - die (um)
     - area (um2)
     - limit (um2)
     - core margin (um)
     - run
   * - ec_tile
     - 77.76 x 77.76
     - 6,046.6
     - 6,050
     - 1.08
     - tile sign-off, ``placement``
   * - attic_ec
     - 402.624 x 365.040
     - 146,974
     - 147,000
     - 0.54
     - top sign-off, ``placement``

Sign-off's ``goals`` check judges the die area of both levels against
these limits. The tiles stand R0 at a pitch of 89.424 um in x and 88.56 um
in y, which leaves channels of 11.664 um and 10.8 um. How the sizes are
derived is given in *Attic-EC specification*, Floorplan.

Pins
----

Top pins lie on the die edge. The positions are measured from the die's
lower left corner.

.. list-table::
   :header-rows: 1

   * - pins
     - count
     - edge
     - layer
     - position (um)
     - run
   * - `adc_valid`, `adc_data`
     - 176
     - south
     - M5
     - x 75.2 to 349.0, each pair below its tile's column
     - top layout, final DEF
   * - `tx_valid`, `tx_symbol`
     - 80
     - north
     - M5
     - x 81.7 to 340.1, each pair above its tile's column
     - top layout, final DEF
   * - `res_valid`, `res_data`
     - 208
     - east
     - M4
     - y 49.3 to 323.1, each pair beside its tile's row
     - top layout, final DEF
   * - `clk`, `rst_n`
     - 2
     - south
     - M5
     - x 213.2 and 213.0, in the channel between columns 1 and 2
     - top layout, final DEF
   * - `ring_clk`, `ring_rst_n`, `ring_in_`, `ring_out_`
     - 68
     - west
     - M4
     - y 168.5 to 187.5, above the keep-out
     - top layout, final DEF
   * - `scan_en`, `scan_in`, `scan_out`
     - 21
     - west
     - M4
     - y 85.4 to 363.0
     - top layout, final DEF
   * - `VDD`, `VSS`
     - 19 straps each
     - top face
     - M9
     - see Supplies
     - top layout, final DEF

Tile pins follow the same data flow: `adc_` on the south edge and `tx_` on
the north edge on M5, `res_` on the east edge on M4, and `clk`, `rst_n`,
`ctl_`, `cfg_`, `sts_`, `pole_` and `scan_` on the west edge on M4. The
tile's `VDD` and `VSS` pins are 25 M5 straps each, 0.12 um wide at a pitch of
2.976 um, which the top's M6 straps join.

Clocks
------

Port budgets count from the mean clock arrival at the top's own registers.
In each corner's timing session the SDC takes the register whose arrival is
nearest that mean as the reference pin of every input and output delay
(``at_mean_arrival`` in ``flow/constraints/attic_ec.sdc``). An input that
the SDC gives 500 ps therefore arrives up to 500 ps after the clock edge
reaches that register, which at SS is about 1,205 ps after the edge at the
`clk` pin. The tiles' registers are not part of the mean.

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - period, func / shift
     - registers in the mean
     - mean arrival, SS / TT / FF (ps)
     - reference register, SS / TT / FF
     - run
   * - `clk`
     - south, M5
     - 1.25 / 5.0 ns
     - 2,044
     - 705.1 / 526.4 / 424.4
     - ``u_pole_engine.partial_q[108]_reg`` /
       ``u_pole_engine.partial_q[91]_reg`` /
       ``u_pole_engine.partial_q[56]_reg``
     - top sign-off, ``clocks``
   * - `ring_clk`
     - west, M4
     - 10.0 / 5.0 ns
     - 333
     - 179.1 / 129.0 / 101.0
     - ``access_addr[3]_reg`` / ``access_addr[3]_reg`` /
       ``access_wdata[56]_reg``
     - top sign-off, ``clocks``

Shift mode reads the same arrivals and reference registers, because both
modes use the same trees. Scan has no clock pin of its own: chains 0 to 8
shift on `clk` and chain 9 on `ring_clk`.

Inside the block `clk` also reaches the sixteen tile clock pins, whose own
trees add their insertion. The project's clock check reads the latest
arrival at each pin, so its figures stand later than sign-off's, which
take each register midway between its early and late arrival.

.. list-table::
   :header-rows: 1

   * - arrival
     - SS (ps)
     - TT (ps)
     - FF (ps)
     - run
   * - top registers on `clk`, latest arrival, earliest to latest register
       (mean)
     - 671.3 to 814.1 (750.6)
     - not measured
     - not measured
     - check-clock
   * - tile clock pins, earliest to latest (mean)
     - 439.8 to 458.4 (449.5)
     - not measured
     - not measured
     - check-clock
   * - the tile's own insertion, mean over its 1,639 registers
     - 268.3
     - 193.5
     - 152.0
     - tile sign-off, ``clocks``

Port budgets
------------

Every input is driven by BUFx2_ASAP7_75t_R and every output drives 4 fF, at
every corner and in both modes. Each budget below is the time that the chip
takes outside the block, counted from the reference register's clock edge.
The hold assumption is the minimum delay of 0 ps at every port, so an input
may change from that edge on, and an output changes no earlier than that
edge. What is left inside the block is derived in *Attic-EC specification*,
Budgets.

.. list-table::
   :header-rows: 1

   * - group
     - clock
     - func budget
     - shift budget
     - minimum delay
     - worst setup slack, SS
     - worst hold slack, FF
     - run
   * - `adc_` inputs
     - `clk`
     - 500 ps
     - 500 ps
     - 0 ps
     - +106.5 ps (``adc_data[129]``)
     - +22.1 ps (``adc_data[95]``)
     - top sign-off, ``slack``
   * - `tx_` inputs
     - `clk`
     - 680 ps
     - 680 ps
     - 0 ps
     - +33.7 ps (``tx_valid[11]``)
     - +29.4 ps (``tx_symbol[55]``)
     - top sign-off, ``slack``
   * - `res_` outputs
     - `clk`
     - 560 ps
     - 560 ps
     - 0 ps
     - +154.9 ps (``res_data[49]``)
     - +36.0 ps (``res_valid[12]``)
     - top sign-off, ``slack``
   * - `rst_n`
     - `clk`
     - 625 ps
     - 2.5 ns
     - 0 ps
     - +211.2 ps
     - +43.7 ps
     - top sign-off, ``slack``
   * - `ring_in_` inputs, `ring_rst_n`
     - `ring_clk`
     - 5 ns
     - 2.5 ns
     - 0 ps
     - +4,409.1 ps (``ring_rst_n``)
     - +28.7 ps (``ring_in_data[0]``)
     - top sign-off, ``slack``
   * - `ring_out_` outputs
     - `ring_clk`
     - 5 ns
     - 2.5 ns
     - 0 ps
     - +4,800.6 ps (``ring_out_data[17]``)
     - +52.4 ps (``ring_out_data[20]``)
     - top sign-off, ``slack``
   * - `scan_in`, `scan_out`
     - `clk`, chain 9 on `ring_clk`
     - 500 ps
     - 2 ns
     - 0 ps
     - +197.7 ps (``scan_out[1]``)
     - +32.1 ps (``scan_in[8]``)
     - top sign-off, ``slack``

Slack is in func mode. Each figure is the worst endpoint whose worst path
starts or ends at a port of the group, so a port path behind a worse
internal path at the same endpoint is not counted. `scan_en` is held at 0 in func and
at 1 in shift by case analysis, so it is not timed, and it must be static
within a mode.

Flat timing of both levels counts the budgets from the mean over all
28,268 `clk` registers, the tiles' included, which is 29.7 ps earlier than
the top's own mean at SS (675.4 ps) and 11.0 ps earlier at FF (413.4 ps).
Every port path meets setup and hold against that reference as well. The
worst hold is +26.1 ps at SS (``adc_data[132]`` to
``pair_tile[13].tile_adc_data[2]_reg/D``) and +11.8 ps at FF
(``adc_data[95]`` to ``pair_tile[9].tile_adc_data[5]_reg/D``), in func and
shift alike.

Inside the block each tile port gets half the period, 625 ps, on either side
of the tile pin, counted from the tile's own mean arrival, with the same
driver and load.

Supplies
--------

`VDD` and `VSS` are 19 M9 straps each, 1.6 um wide, running the height of
the core in pairs at a pitch of 21.6 um. The `VDD` straps are centred at
x = 4.94 + 21.6 k um and the `VSS` straps at x = 2.54 + 21.6 k um (k = 0 to
18). Below them the grid runs M8, M7 and M6 straps across the whole die and
M1, M2 and M5 in the strips and channels, and the M6 straps join the tiles'
M5 pins.

The bumps assumed by the IR-drop analysis are 16 um pads in 9 rows at a
pitch of 43.2 um (row centres at y = 9.72 + 43.2 r um), one pad over each
strap pair in a row. Pads alternate between `VDD` and `VSS` along a row and
from row to row, so pads of one rail stand 43.2 um apart in a row and
48.3 um apart diagonally. There are 86 `VDD` and 85 `VSS` pads, and each
feeds its strap at five points (``signoff/attic_ec.bumps.toml``, written by
``make bumps``). The IR figures hold for this bump pattern.

The static IR-drop limit of 3% is shared as 0.5% inside the tile and 2.5%
at the top, because the drops add. The analysis holds the bump points at an
ideal supply, so any drop ahead of the bumps comes on top of these figures.

.. list-table::
   :header-rows: 1

   * - level
     - share
     - worst static drop
     - run
   * - ec_tile
     - 0.5%
     - 0.13% (0.89 mV, `VSS`), 0.10% (0.73 mV, `VDD`)
     - tile sign-off, ``ir``
   * - attic_ec
     - 2.5%
     - 1.16% (8.09 mV, `VSS`), 1.14% (7.94 mV, `VDD`)
     - top sign-off, ``ir``

Monitor keep-out
----------------

The keep-out for the PHY's process and thermal monitor lies at (4.79,
16.80) to (39.79, 51.80) um. It holds no cell of the block and no wire of
the block on M1 to M5, and no row or well tap reaches into it. Top signals
may cross it on M6 and M7, and the supply straps of M6 to M9 cross it. In
the top's final DEF of the eighth pass no signal wire crosses it on any
layer, by a one-off read of the DEF that no check repeats. The block
reserves no entry on M1 to M5 for the monitor's own connections. The
floorplan check (check-layout) confirms the blockage, the empty area and
the absence of M1 to M5 wires.

Resets
------

Both resets are synchronous and active low. `rst_n` must be synchronous to
`clk` within its budget above, and `ring_rst_n` to `ring_clk`. The minimum
lengths are those of *Attic-EC interface*, Resets: 64 `clk` cycles for
`rst_n` with `ring_clk` running, and 4 `ring_clk` cycles for `ring_rst_n`
with `clk` running. The order is free. The two may overlap or not, as long
as each meets its own minimum. A tile enters and leaves reset three `clk`
cycles after the pin. After `rst_n` every port is idle until a MODE write
wakes it, so `res_valid` is 0.

The four-state reset run (``make reset-x``) runs on the RTL in CI and
passes in all three orders (both together, ring first, `clk` first).

Scan
----

Every flop is a scan flop, and the block has ten chains. In shift mode
`scan_en` is high and both clocks run at 5 ns (200 MHz). `scan_en` is not
registered. It reaches the scan flops and the test enables of every clock
gate directly, so gated flops shift.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - content
     - length (flops)
     - run
   * - c = 0 to 3
     - `clk`
     - chain c of tiles 0 to 7, in order
     - 3,272 (chain 0), 3,280 (chains 1 to 3)
     - scan shift
   * - c = 4 to 7
     - `clk`
     - chain c - 4 of tiles 8 to 15, in order
     - 3,272 (chain 4), 3,280 (chains 5 to 7)
     - scan shift
   * - 8
     - `clk`
     - the top's own `clk` registers
     - 2,044
     - scan shift
   * - 9
     - `ring_clk`
     - the top's `ring_clk` registers
     - 333
     - scan shift

Chain c enters at ``scan_in[c]`` and leaves at ``scan_out[c]``. The chains
hold all 28,601 flops. No chain mixes clocks or ends on a synchronizer's
first stage. The scan shift simulation on the routed netlists of both
levels shifts through every chain and passes (``scan shift attic_ec: 11
passed, 0 failed``).

Power
-----

Power is measured on the routed netlists of both levels, with their
extracted parasitics and the activity of gate-level runs of four modes:
``workload`` (all sixteen pairs at full rate), ``partial`` (port 0 at full
rate, ports 1 to 3 idle), ``idle`` (every port in low-power idle) and
``shift`` (`scan_en` high, both clocks at 5 ns, random data through every
chain).

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - tiles (mW)
     - top's own cells (mW)
     - total (mW)
     - of workload
     - run
   * - workload
     - SS
     - 111.46
     - 5.89
     - 117.34
     - 100%
     - power check
   * - partial
     - SS
     - 31.23
     - 4.09
     - 35.32
     - 30.1%
     - power check
   * - idle
     - SS
     - 4.58
     - 3.57
     - 8.14
     - 6.9%
     - power check
   * - shift
     - SS
     - 25.41
     - 2.67
     - 28.08
     - 23.9%
     - power check
   * - workload
     - TT
     - 138.53
     - 7.00
     - 145.53
     - 100%
     - power check
   * - partial
     - TT
     - 36.88
     - 4.76
     - 41.64
     - 28.6%
     - power check
   * - idle
     - TT
     - 3.07
     - 4.11
     - 7.18
     - 4.9%
     - power check
   * - shift
     - TT
     - 30.13
     - 3.11
     - 33.24
     - 22.8%
     - power check

The limits are 15% for idle and 40% for partial, at SS. The activity comes
from runs without cell delays, so glitch power is left out. Sign-off's own
power check reads 143.84 mW for the workload at TT, where each tile counts
at its own run's 8.65 mW rather than in place.

Sign-off judges static IR drop at the workload's power. Scan shift draws
less than the workload at both levels, so its static drop is not judged on
its own. The whole block draws 33.24 mW in shift against 145.53 mW in the
workload at TT (22.8%), and 28.08 mW against 117.34 mW at SS (23.9%). The
busiest tile draws 1.92 mW in shift against the busiest tile's 8.76 mW in
the workload at TT (21.9%), and 1.62 mW against 7.05 mW at SS (22.9%).

Sign-off coverage
-----------------

Both levels end ``SIGNOFF PASS`` in their whole runs on the current layout
(``SIGNOFF PASS ec_tile: 28 passed``, ``SIGNOFF PASS attic_ec: 30
passed``). The project's own checks below pass on it as well: port
register skew across the tile pins, flat timing and the views against the
routed levels. Both levels pass sign-off's release bars (``signoff run
signoff/<level>.toml --release``: ``SIGNOFF PASS ec_tile: 29 passed``,
``SIGNOFF PASS attic_ec: 31 passed``). The one-command rebuild (``make
signoff`` in a clean clone) has not been run on this layout.

.. list-table::
   :header-rows: 1

   * - item
     - what ran
     - what was left out
   * - timing
     - setup, hold and pulse width in func and shift at SS, TT and FF,
       with extracted parasitics and 5% OCV. The top times the tiles
       through their Liberty views.
     - Corner spread of the parasitics, since the kit has one set of
       extraction rules.
   * - DRC
     - the deck on 304 of the top's 1,517 windows and 36 of the tile's 64,
       the windows that sign-off draws without ``--seed``
     - The other windows. Markers in rules that stock blocks also break
       (164,406 in 19 rules at the top, 14,856 in 12 in the tile) are not
       judged.
   * - LVS
     - the GDS's metal and vias traced to the cells' pins, opens and shorts
       (22,119 nets at the top, 26,030 in the tile)
     - Device extraction, since the kit has no LVS deck. At the top the
       tiles are traced to their pins only.
   * - antenna
     - nothing
     - The whole check, since the kit has no antenna rules.
   * - IR drop
     - static, with ideal supplies at the bump points (430 `VDD` and 425
       `VSS` points at the top, the 25 M5 pin straps of each rail in the
       tile), at the workload's power
     - Dynamic drop. Drop in scan shift on its own, since shift draws less
       than the workload.
   * - power
     - sign-off: the workload at TT, each tile at its own run's figure.
       Power check: the four modes at SS and TT on the routed netlists and
       parasitics of both levels.
     - Glitch power, since the activity has zero delay.
   * - slew and capacitance
     - each level against the cells' Liberty limits, and at the top the
       tile pins against the limits in the tile's views
     - Fanout, which neither Liberty nor the SDC limits.
   * - hand-off views
     - the LEF and Liberty of both levels against their builds
       (``rebuilt``, 4 of 4 at each level). Check-views (own check) reads
       pins, supply pins, obstructions and port slack through the views
       against the routed levels at SS, TT and FF. Setup and hold at every
       `adc_`, `tx_` and `res_` port agree within 0.28 ps at every corner
       (0.21 ps on the top, 0.28 ps on the tile at ``res_data[8]``, FF).
     - Port slack at the other ports. Uncertainty, derating and input
       drivers, which the views leave to the level above, are left out on
       both sides of the comparison.
   * - flat timing (own check)
     - setup, hold and slew over both levels flat, in func and shift at SS
       and FF. Every session passes, with setup at +64.1 ps (func, SS) and
       hold at +11.8 ps (FF) at worst, and no pin is over its slew limit.
     - The TT corner.
   * - port register skew across the tile pins (own check)
     - the top's and the tiles' port registers together, at SS. It passes
       at 55.5 ps from the mean of 753.9 ps (698.4 to 805.5 ps over 3,428
       registers) against 62.5 ps. Each level alone passes in sign-off at
       SS, TT and FF (tile 29.6 ps, top 50.6 ps, at SS).
     - TT and FF across the tile pins.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - command
     - commit
   * - tile sign-off
     - ``signoff run signoff/ec_tile.toml --record -j 4``
     - a1a4c7b, on the tile's layout of 98c872f
   * - top layout, eighth pass
     - ``make LEVEL=attic_ec final``, with six ECO rounds on the routed
       database (``ECO_ROUNDS = 6``)
     - RTL fb10652, flow a1a4c7b
   * - top sign-off
     - ``signoff run signoff/attic_ec.toml --record -j 10``
     - beb4246
   * - check-clock, check-layout
     - ``make LEVEL=attic_ec check-targets``
     - the current layout, at beb4246
   * - power check
     - ``make LEVEL=attic_ec power``
     - the current layout, at beb4246
   * - scan shift
     - ``make scan-shift``
     - the current layout, at beb4246
   * - flat timing
     - ``make LEVEL=attic_ec flat-timing``
     - the current layout, at beb4246
   * - check-views
     - ``make LEVEL=<level> check-views``
     - the current top at beb4246, the current tile at a1a4c7b
   * - four-state reset run
     - ``make reset-x`` in ``make ci``
     - RTL fb10652, at 7d498d2
