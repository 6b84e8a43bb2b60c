Tile to GDS and its first whole sign-off run
============================================

The tile was carried from detailed placement through the clock tree, global
and detailed routing, fill and GDS by the flow's stages 7 to 10
(``make LEVEL=ec_tile final`` at 8 threads, commit cdc1ca6), and then
signed off whole with ``signoff run signoff/ec_tile.toml --record``
(commit 9a668fb).

.. image:: ec_tile_final.png
   :alt: ec_tile after routing, fill left out: flops in orange, clock gates in magenta

Clock tree and repair
---------------------

The tree is built on M5 wire parasitics from the LVT BUFx4, BUFx8 and BUFx12
cells, with the two levels of gating below the root. After the tree the
constraints are read again with the tree marked built, so the port budgets
follow the insertion delay. Setup is repaired at SS with ``scan_en`` held
low, hold at both corners with ``scan_en`` free, so the chains' shift paths
are repaired too.

::

   [INFO RSZ-0046] Found 610 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1087 hold buffers.
   ... at global route
   [INFO RSZ-0046] Found 70 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 67 hold buffers.

Routing
-------

Global routing with 0.5, 0.4, 0.3 and 0.2 of M2 to M5 held back had no
overflow (7.9% of the resources used on average). Detailed routing started
with 3,920 violations and ended with none after 8.5 minutes.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - hold WNS (ps)
     - cells
   * - placed, ideal clocks, SS
     - +231.9
     - +15.7
     - 25,808
   * - after the tree, SS and FF, estimated
     - +166.8
     - +14.8
     - 27,084
   * - global route, SS and FF, estimated
     - +136.0
     - +15.0
     - 26,168 placed
   * - sign-off, extracted, worst corner
     - +155.6 (SS)
     - +6.7 (FF)
     - 26,168 placed

Sign-off
--------

The first whole run failed only on the rows that ``signoff/pending`` still
held and on two unread inputs, ``cfg_wdata[16]`` and ``cfg_wdata[17]``. The
ring's data field is 18 bits wide for the top's pole registers, and the
tile's registers take bits 15 to 0, so the two bits are listed under
``[[allow]]`` with that reason. The run with ``--record`` then gave::

   SIGNOFF PASS ec_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, SS / TT / FF
     - +155.6 / +360.5 / +424.4 ps
   * - hold slack, func, SS / TT / FF
     - +37.0 / +22.3 / +6.7 ps
   * - clock insertion, SS / TT / FF
     - 301.8 / 215.7 / 167.8 ps
   * - clock skew, port skew
     - 59.8 ps, 35.3 ps
   * - power, workload at TT
     - 8.26 mW (leakage 0.013 mW)
   * - static IR drop
     - 0.11% (limit 0.5%)
   * - DRC, router violations
     - 0, 0 (14,851 markers in rules that stock blocks break too)
   * - lines, branches, mutants
     - 100%, 100%, 30 of 30 and 20 of 20
   * - cells at synthesis, logic cells
     - 25,593, 23,897

The hold margin at FF, 6.7 ps, is thin against the 4 to 6 ps by which flat
timing can read worse inside a block. The flat timing run of both levels
judges it.
