First pass of the top to GDS
============================

The top was carried from the placed database through the clock tree,
global and detailed routing, fill and GDS on the placed tile's views
(``make LEVEL=attic_ec final``, commit cdc1ca6 with the RTL of 3eaee94),
and signed off with ``signoff run signoff/attic_ec.toml -j 8``. The run
was stopped during its DRC, after 28 of its 33 checks had reported, to free
memory for the next layout. The DRC, levels and record checks of the top
were not run on this layout.

Clock tree
----------

The tree builder balances the sixteen tile clock pins, with the tiles' own
insertion from their timing views, against the top's 128 clock gates and
108 free-clock registers. It put chains of up to seventeen BUFx12 delay
buffers ahead of the gated branches, and left the top's registers spread
from 404 to 976 ps at SS::

   Clock clk
     403.6   network latency pair_tile[5].tile_adc_data[2]_reg/CLK
     976.4   network latency u_hub.pole_table[562]_reg/CLK
     572.8   skew

Since the port budgets count from the port registers' mean arrival, the
early port registers lost their budget. The worst setup paths after the
tree were all from pins::

   tx_valid[2] to pair_tile[2].u_port_registers.tx_gate.icg   -101.6
   rst_n to pair_tile[5].tile_reset_q_reg                       -63.2

Routing
-------

Global routing had no overflow (7.9% of the resources used). Detailed
routing took six passes from 3,689 violations to none.

Sign-off
--------

Every check that passed or judged nothing on this layout:

.. list-table::
   :header-rows: 1

   * - result
     - checks
   * - passed
     - lock, size, design, structure, equiv, rtl, bench, placement, gatesim,
       coverage, grid, crossings, macros, power, parasitics, corners, lvs,
       exceptions, constrained, sdc, routing, mutants
   * - nothing to judge
     - antenna (the kit has no antenna rules), frozen, rebuilt
   * - failed
     - electrical, slack, clocks, ir
   * - not run
     - drc, levels, goals, faults, record

The failures, in the tool's words::

   fail slew/func/SS: 147 pins over; worst place4032/Y 0.4628 ns (at most 0.32)
   fail setup/func/SS: -0.10636 ns, tx_valid[1] to pair_tile[1].u_port_registers.tx_gate.icg/ENA
   fail hold/func/FF: -0.023506 ns, pair_tile[12].u_tile/sts_valid to u_hub.capture[3].data_q[3]_reg/D; 45 of 6846 endpoints miss
   fail port_skew/func/SS/clk: 0.12241 ns (at most 0.0625), pair_tile[1].tile_tx_symbol[1]_reg/CLK at 0.6605, mean 0.7829; 62 of 483 port registers over
   fail slew/func/TT: 168.07 ps (at most 60), pair_tile[3].u_port_registers.res_valid_reg/CLK; 76 of 2377 pins over
   fail drop/VSS: 2.7339 % (at most 2.5), 19.1 mV at delaybuf_273_clk (42.228, 51.84)

Diagnosis and what followed
---------------------------

.. list-table::
   :header-rows: 1

   * - miss
     - cause
     - fix
   * - `tx_valid` to its clock gate, -106 ps
     - the pin with the latest budget (680 ps outside) drove a clock gate
       enable, whose setup is 95 ps, and the gate's clock came early
     - RTL: the four symbol bits load through an enable on the free clock
       (commit 4e346b7)
   * - `rst_n` to the tiles' reset copies, -63 ps
     - one pin drove sixteen registers across the die, and hold repair put
       buffers on the shared input
     - RTL: each copy loads from the reset register beside the pin, one
       cycle later (commit 31f1f01)
   * - port skew, 122 ps at SS
     - the edge strips meet the tree at different depths
     - a step after the tree puts clock buffers ahead of early port
       registers until each lies within 15 ps below the mean
       (``flow/scripts/port_skew.tcl``), and the constraints are read again
       afterwards, since the port budgets follow the mean
   * - clock slew, 168 ps at TT
     - free-clock registers scattered over the die hang on long leaf wires
     - clock wires cut at 50 um after the tree
   * - data slew, 147 pins at SS
     - repair before routing used global-route estimates
     - a scripted ECO stage (``9_eco``) repairs slew and hold on the
       extracted routed database and routes the touched nets again
   * - VSS drop, 2.73%
     - the rows along the keep-out's north and south edges have straps on
       one side only, and the tree's delay chains sat there
     - the top's M5 strap pitch halved to 2.7 um

The VDD drop elsewhere on the die was at most 9.8 mV (1.4%), so the bumps
at 43.2 um serve the rest of the grid.
