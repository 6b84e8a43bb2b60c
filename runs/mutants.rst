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
few tiles only, so the benches are being widened to every tile. The tile's
own bench catches 30 of 30 and 20 of 20 at its level.
