Hand-off views of both levels
=============================

``make handoff`` now builds the hand-off set of the tile and of the top, and
the top's LEF and Liberty are committed beside the tile's
(``views/README.md``). The views were built from the signed-off tile and
the sixth pass's routed top (RTL 31f1f01, flow e8e5872), at b6b6d91, and
compared with those layouts by ``make check-views`` at 4279145. Times are
on this machine (15 cores at 2.0 GHz), at 4 threads.

Build
-----

The build folder's stage files are older than the checkout, so ``make -n``
plans a rebuild of both levels from synthesis. The sets were therefore
built one level at a time with every stage file held::

   make LEVEL=ec_tile THREADS=4 handoff-set -o build/ec_tile/1_synth.v ... -o build/ec_tile/10_final.gds
   make LEVEL=attic_ec THREADS=4 handoff-set -o build/attic_ec/1_synth.v ... -o build/attic_ec/10_final.gds \
     -o build/ec_tile/ec_tile.lef -o build/ec_tile/ec_tile_ss.lib -o build/ec_tile/ec_tile_tt.lib -o build/ec_tile/ec_tile_ff.lib

The top's timing models took about 42 s per corner and the whole top set
3 min 34 s. The top's abstract as OpenROAD writes it
(``write_abstract_lef -bloat_occupied_layers``) gives the signal pins and
the M9 supply pins, and obstructs every layer over the whole outline, the
keep-out included. ``abstract_lef.tcl`` adds the M8 straps and cuts the
keep-out out of M1 to M5 and the implant layers::

   abstract: VSS: 17 M8 straps added as pin shapes
   abstract: VDD: 17 M8 straps added as pin shapes
   abstract: M1 obstruction cut at 1 hole(s)

A scan of the final DEF found no cell origin and no routed M1 to M5
segment inside the keep-out, so the opening shows no wire of the top.
Apart from the generator's first line, the tile's LEF and Liberty views
are unchanged. Sign-off's rebuilt check on this build
(``signoff run signoff/<level>.toml --only rebuilt``)::

   PASS  rebuilt      4 of 4 items passed, 0 s
           pass views/ec_tile/ec_tile.lef: equals build/ec_tile/ec_tile.lef
   PASS  rebuilt      4 of 4 items passed, 1 s
           pass views/attic_ec/attic_ec_ss.lib: 0 entries differ from build/attic_ec/attic_ec_ss.lib
           pass views/attic_ec/attic_ec.lef: equals build/attic_ec/attic_ec.lef

Views against the routed levels
-------------------------------

``make LEVEL=ec_tile check-views`` and ``make LEVEL=attic_ec check-views``
read the committed LEF and Liberty into a session with the technology LEF,
the cell LEFs and the kit's Liberty, instantiate the level in a wrapper and
time its ports. The same ports are timed on the routed level, which is the
level's own netlist with its SPEF (at the top, with the tiles' Liberty
views), under the same plain constraints: a 1,250 ps clock at ``clk``,
input delays of 500 ps (max) and 0 (min), output delays of 560 ps and 0,
4 fF on the outputs, and no uncertainty, derating or driving cell. Both
levels' LEFs hold every pin shape of their routed level. Their pins lie on
their edges and layers (top: 176 ``adc_`` south and 80 ``tx_`` north on M5,
208 ``res_`` east and 68 ring pins west on M4), and their supply pins lie on
the expected layers (top: 17 each on M8 and 19 each on M9). The top's M1 to
M5 obstructions cover 145,748.9 um2 and leave exactly the keep-out's
1,225.0 um2 open.

Timing through the views, for the port with the largest difference at the
top (``res_data[97]``) and at the tile (``res_data[10]``), and the worst
input hold at each level. Clock-to-output is counted from the clock port,
so the top's figures include its clock insertion (424 to 1,092 ps at SS in
the model's clock tree arcs). Each input row gives the time that the port's
data must arrive before (setup) or stay stable after (hold) the clock edge
at the port.

.. list-table::
   :header-rows: 1

   * - level, figure
     - corner
     - view (ps)
     - routed (ps)
   * - top, ``res_data[97]`` clock-to-output, late
     - SS / FF
     - 1,330.5 / 828.9
     - 1,330.6 / 829.0
   * - top, ``res_data[97]`` clock-to-output, early
     - SS / FF
     - 1,312.7 / 813.8
     - 1,272.4 / 791.8
   * - top, ``adc_data[138]`` setup
     - SS / FF
     - -658.2 / -404.6
     - -658.2 / -404.6
   * - top, ``adc_data[138]`` hold
     - SS / FF
     - 707.0 / 431.6
     - 707.0 / 431.6
   * - tile, ``res_data[10]`` clock-to-output, late
     - SS / FF
     - 522.0 / 270.8
     - 522.1 / 271.0
   * - tile, ``res_data[10]`` clock-to-output, early
     - SS / FF
     - 521.4 / 270.1
     - 491.8 / 256.3
   * - tile, ``adc_data[3]`` hold
     - SS / FF
     - 127.5 / 96.2
     - 127.5 / 96.2

Over every port, setup and input hold slack through the views agree with
the routed levels to 0.01 ps at the inputs and 0.3 ps at the outputs. That
residue is the model's table interpolation at 4 fF, and it is about the
same at each corner. Hold at the outputs does not agree::

   views attic_ec ss view: slack through the view differs by 0.20 ps in setup of outputs (res_data[58], limit 1.0 ps)
   views attic_ec ss view: FAIL: slack through the view differs by 40.31 ps in hold of outputs (res_data[97], limit 1.0 ps)
   views attic_ec ff view: FAIL: slack through the view differs by 21.94 ps in hold of outputs (res_data[97], limit 1.0 ps)
   views ec_tile ss view: FAIL: slack through the view differs by 29.58 ps in hold of outputs (res_data[10], limit 1.0 ps)

``write_timing_model`` gives each output one clock-to-output table per edge,
taken from the late path, and the reader uses it for hold as well. On the
routed level the early path is faster at every one of the 208 ``res_``
ports of the top and the 13 of the tile. The worst differences are 40.3,
28.5 and 21.9 ps at SS, TT and FF on the top, and 29.6, 19.9 and 14.4 ps on
the tile. Hold through these views is therefore optimistic at the outputs.
The tile's view can account for the one tile-to-top hold miss that flat
timing sees and the top's sign-off, timed through that view, does not
(``res_data[106]_reg``, -2.4 ps at FF, ``runs/release_runs.rst``).
The check fails on it, and the miss stands in ``signoff/pending``. The
repair in view is an early view of each corner, written from the early
paths, for the hold side of the level above. It is not made.

The negative targets fail as they must (``make LEVEL=<level>
check-views-negative``, both levels)::

   pass: lef_missing: views attic_ec ss view: build/checks/views/attic_ec/negative/none.lef cannot be read: FAIL
   pass: wrong_corner: views attic_ec ss view: FAIL: slack through the view differs by 501.78 ps in setup of outputs (res_data[97], limit 1.0 ps)
   pass: no_supply: views attic_ec ss view: FAIL: VDD has no pin shape on M8

Constraints read back
---------------------

Each written SDC was read back on its routed level at SS, and the worst
slack of the flow's extraction was compared with the level's constraints
read as the final stage reads them:

.. list-table::
   :header-rows: 1

   * - level, mode
     - setup WNS (ps), project / written
     - hold WNS (ps), project / written
   * - tile, func
     - +155.65 / +155.65
     - +37.00 / +37.00
   * - tile, shift
     - +2,087.10 / +2,087.10
     - +44.08 / +44.08
   * - top, func
     - +16.45 / +16.45
     - +27.84 / +27.84
   * - top, shift
     - +476.53 / +476.53
     - +27.84 / +27.84

The written files give the same figures, and the func figures equal the
signed-off setup slack of each level (+155.6 and +16.4 ps). The read-back
was a session made for this record and is not a committed check.

Not compared
------------

- Flat timing with the tiles' netlists. The routed top was timed with the
  tiles' Liberty views, the same source as its own views, so the check
  covers the views and their reading, not the tile views inside the top.
  Sign-off's exported netlists and parasitics, which ``make flat-timing``
  reads, are not in this build folder.
- The GDS, netlists and SPEF of the set are copies of the final stage's
  files and were not read by another tool here.
- The LEFs were read by OpenROAD only.
- The SDC's reference pins are chosen on the flow's extraction. Sign-off
  extracts again and may choose another register near the mean.
