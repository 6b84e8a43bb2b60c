Rebuilds on input content, and CI in lanes
==========================================

Every stage rule used to depend on the dates of its sources, so a build
folder that came back beside a fresh checkout was rebuilt whole, since the
checkout's files were newer than every database. The copy of the hand-off
views in the release runs remade the tile's ECO round, final stage and
views for that reason alone (``runs/release_runs.rst``).

Each stage now depends on a record of its inputs under
``build/<level>/records/`` instead of on the inputs themselves. This covers
synthesis, floorplan to detailed route, the extractions, both sessions of
every ECO round, the final stage, GDS and its technology file, the LEF and
timing views, the bump sources, the layout picture, and the power check's
simulation builds and reports. ``flow/record.sh`` rewrites a record only when
its content changes. A record holds the settings that the recipe passes
itself, the value of each environment variable that the stage's scripts
read, and a checksum of every input file, among them the database of the
stage before and, at the top, the tile's views. The variables are found in
the scripts themselves (``env(NAME)``, and ``eco_setting NAME`` in the ECO
script), together with the scripts that they source, so the tree stage's
record holds ``CTS_CLUSTER_SIZE`` and the placement stage's does not. Under
``make -n`` the records are compared while the Makefile is read and never
written.

A dry run at the top showed a fault that dates had hidden. The sub-make that
builds the tile's views for the top inherited the top's exported settings
wherever the tile's own file leaves them unset (``MACRO_LEFS``,
``PORT_HOLD_CORNER`` and the ``PORT_SKEW_`` settings). With records, every
tile stage would have rerun under the top, and a tile stage rebuilt there
would have run the port hold session as well. A make of the other level
now unsets the calling level's settings first (``UNSET_LEVEL``). Since
``make signoff`` builds the tile on its own before the top, its layouts
should not have been affected, which was not checked. On the demonstration's tile below, built to global
route, ``make -n LEVEL=attic_ec floorplan`` now lists the tile's stages
from detailed route on, for the views that it lacks, and none of the built
ones.

Demonstration on the tile
-------------------------

At edd0c1f, in an empty build folder, with ``THREADS=6`` on a shared
machine (load average about 14 from other runs during the tree and route
steps):

.. list-table::
   :header-rows: 1

   * - step
     - commands
     - stages that ran
     - time
   * - build
     - ``make LEVEL=ec_tile grt``
     - synthesis to global route
     - 12 min 4 s
   * - nothing changed
     - ``make -n LEVEL=ec_tile grt``, then ``make``
     - none (``Nothing to be done for 'grt'``)
     - 2.1 s and 0.6 s
   * - every tracked source touched (127 files)
     - ``git ls-files | xargs touch``, then ``make -n`` and ``make``
     - none; no database or record changed its date
     - 2.3 s and 0.8 s
   * - rerun check
     - ``make LEVEL=ec_tile REBUILD_TARGET=grt rebuild-check rebuild-check-negative``
     - none; the check passed and so did its negative target
     - 6.8 s
   * - ``CTS_CLUSTER_SIZE`` 20 to 16 in ``flow/settings/ec_tile.mk``
     - ``make -n``, then ``make``
     - ``7_cts`` and ``8_grt``; synthesis to ``6_place`` did not run
     - 6 min 47 s
   * - setting reverted
     - ``git checkout flow/settings/ec_tile.mk``, ``make -n``, then ``make``
     - ``7_cts`` and ``8_grt``; every database equal to the first build's by ``md5sum``
     - 6 min 21 s
   * - build dates reversed
     - ``touch`` on the databases from ``8_grt`` back to ``1_synth``, then ``make``
     - none
     - 0.9 s

``make -n`` listed exactly the two stages before the setting change was
built. The build's log then gave the reason for each::

   inputs of 7_cts changed:
     env CTS_CLUSTER_SIZE=16
   openroad -no_init -no_splash -threads 6 -exit flow/scripts/clock_tree.tcl > build/ec_tile/logs/7_cts.log 2>&1 ...
   inputs of 8_grt changed:
     fd80144aea64280ff17781dee7a1e076  build/ec_tile/7_cts.odb
   openroad -no_init -no_splash -threads 6 -exit flow/scripts/global_route.tcl > build/ec_tile/logs/8_grt.log 2>&1 ...

With the dates of the databases reversed, ``make`` ran nothing, since each
stage compares the checksum of the database before it. ``make -n`` listed
seven stages there, because under ``-n`` a stage also depends on the
dates of its inputs in the build. It errs toward listing too much, and
only where the build's own dates are out of order.

The rerun check's negative target adds a rule that makes ``6_place.odb``
depend on ``flow/scripts/detail_place.tcl`` by date, as every stage did
before. On the touched checkout the check failed on it before any ``-W``,
listing the placement, tree and route stages. In CI, on an untouched
clone, it failed in the ``-W`` step.

CI
--

``make ci`` ran its steps one after another, 1,594 s on the last clean run
before this change. The tile's sign-off run took about 60 s of that, the
top's about 925 s (its mutants item 923 s at 12 jobs), and the model's
checks, the four-state reset run, the tile's flow with its checks and the
top's synthesis about 610 s. The steps now run in three lanes side
by side, so the top's sign-off run sets the time. The tile's flow keeps its
6 threads, and the tile's own sign-off run and the early runs beside it take
3 jobs. No check was dropped, and the rerun check and its negative target
were added.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - exit code
     - time
   * - ``.ci/run`` on a clean clone, steps in sequence
     - 69e46a7
     - 0
     - 1,594 s
   * - ``.ci/run`` on a clean clone, three lanes
     - 44ee9dd
     - 0
     - 931 s (top's mutants 928 s)
   * - ``.ci/run`` on a clean clone, three lanes
     - fdaa646
     - 0
     - 1,359 s (top's mutants 1,356 s)

Each clean run used ``env -i`` with only the system paths, ``FLOW_HOME``,
``PYTHON_EXE`` and an empty ``HOME``. The machine was shared in both. At
44ee9dd the tile's 6-thread build for the demonstration ran beside the CI
for its first 15 minutes. At fdaa646 a 12-thread detailed route of another
build ran throughout (load average 15 to 20), and the top's mutants took
1,356 s against 923 s to 928 s in the other runs, so the lanes' own time is
nearer the first figure. The lanes at fdaa646 took::

   01:57:21 ci-checks started      02:05:25 ci-checks ended
   01:57:21 ci-tile-flow started   02:14:45 ci-tile-flow ended
   01:57:21 ci-top-signoff started 02:19:59 ci-top-signoff ended

and every check passed there, the rerun check among them::

   pass: with all 128 tracked sources newer, no step of ec_tile place runs
   pass: dated_stage: FAIL: with every tracked source newer, make would run 1 lines of ec_tile place

Not checked
-----------

- The records of the ECO rounds, final stage, GDS, views, bump sources,
  picture and power steps, and every record at the top, were read by
  ``make -n`` on both levels but not built in this change.
- A build folder made before the records has none, so its first ``make``
  reruns every stage that it reaches once.
- Files that a setting names (the kit's LEF files in ``CELL_LEFS``, the
  kit's Tcl files under ``PLATFORM_DIR``) and the tools' versions are
  recorded by name only.
- The top's mutants item sets the CI time, and no way to split it across
  runs of sign-off was sought. The 20-minute aim was met at 44ee9dd
  (931 s) and missed at fdaa646 (1,359 s) under the other build's load;
  the lanes were not timed again on a quiet machine.
