Mutants at the top
==================

``signoff run signoff/attic_ec.toml --only mutants -j 4`` was first run at
commit 86ea74a. The run with no mutant on failed on the RTL as Yosys reads
it:

.. code-block:: text

   error run: with no mutant on, run test=workload of attic_ec_tb does not pass
   on the RTL as Yosys reads it: BENCH FAIL pair 4 at res_ pins in cycle 3018
   (t=3772.500 ns): res_valid/res_data expected 1/0ec seen 0/000

The MODE request fields were written by a variable part-select on the left
of an assignment. Yosys writes that out as a select of the write data at a
negative offset, which Verilator takes as out of range, so writes to
MODE[1] to MODE[3] were lost and ports 1 to 3 never woke. Verilator's own
reading of the RTL passed every run. The fields are now written by constant
index in a generate loop.

The second run, at commit abca6d8, took 29.6 minutes:

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 1770 s
         fail all: 80 % (at least 85), 24 of 30 caught (1 others proved
         equivalent, 2 set aside)

.. list-table::
   :header-rows: 1

   * - draw
     - caught
     - bar
   * - all modules
     - 24 of 30
     - 26
   * - control logic
     - passed
     - 14 of 20

The six survivors of the first draw and the two of the control draw all lie
in tiles, spread over pairs 1, 2, 9, 12 and 15: carry-save bits of the tail
recursion, a tail rounding register not cleared on wake, the FIR sum's clear
value, the tail state's saturation, and the coefficient bank's enable. The
top bench then exercised tail sections with rich poles and numerators on a
few tiles only.

The bench was then widened (run ``tails``): every tile gets its own poles
in both sections, numerators and coefficients, writes reach idle and frozen
tiles, and the first cycles after each wake are compared. In ``make ci`` at
commit e0b92cf (18.6 minutes for this check, 12 cores) the draw still
caught 24 of 30:

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 1117 s
         fail all: 80 % (at least 85), 24 of 30 caught (2 others proved
         equivalent, 2 set aside)

The survivors are single carry-save bits of the FIR and tail trees in tiles
1, 3, 9 and 12, the FIR sum's clear value in tile 2, the tail state's top
bit in its saturation in tile 1, and, in the control draw, the reset term of
the coefficient bank's enable in tile 15. Why each carry-save bit escapes
the widened bench has not been analysed yet. Saturation of the tail state
should not occur at the top, where every pole is projected to
|a| <= 1 - 2^-8 and the state stays below 3,841, but no tool has proved it
unreachable. The
survivors stay listed in signoff/pending. The tile's own bench catches
30 of 30 and 20 of 20 at its level.
