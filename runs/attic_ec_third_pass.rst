Third pass of the top: port registers at the mean
=================================================

The third pass rebuilt the top from the second pass's placed database
(RTL 31f1f01, synthesis to placement unchanged) with the clock and hold
steps of commits 1d5b917, 5d81310 and 2e52096, at 8 threads:
``make LEVEL=attic_ec final`` through the tree, global route, detailed
route, extraction, the routed-database ECO and the final stage. The
figures below are from the stage logs and reports in ``build/attic_ec``
(``logs/7_cts.log``, ``logs/7_cts_port_hold.log``, ``logs/8_grt.log``,
``logs/9_route.log``, ``logs/9_eco.log``) and from the probes named with
them.

What the second pass left, and why
----------------------------------

The second pass's sign-off found the port registers up to 168.4 ps from
the mean at SS. Reading the sign-off helper that the constraints source
showed that the port budgets count from the mean arrival of *all* the
clock's registers, with the reference register the one nearest that mean
when the constraints are read. Three faults followed from it:

- The port skew step aimed at the mean of the port registers alone, and
  only delayed early ones; late ones (a register on a chain of wire repair
  buffers, port gates hung on the tiles' delay chain) stayed late.
- Every stage read the constraints before its parasitic estimate, so the
  reference register was chosen on wires without delay. At FF it was then
  137 ps early (a one-corner probe on the tree stage's database), and hold
  repair padded port paths for misses that were not there: one input of
  the second pass carried 20 hold buffers, 560 ps at SS.
- The tree stage's hold repair ran with both corners loaded before the
  constraints were read again.

Steps
-----

- ``flow/scripts/port_skew.tcl`` brings the port registers toward the mean
  of all 2,044 registers on `clk`: registers and the 32 gates ahead of them
  move to clock nets nearby that arrive nearer the mean (never to nets that
  lead to the tiles' clock pins, at most 16 loads a net), late ones with no
  such net tap a far net through a buffer halfway along the wire, early
  ones get a buffer ahead. It runs at the tree stage and again after global
  route on global-route parasitics, where a move that leaves its register
  further off is undone.
- The port paths' hold is repaired at FF in a session of its own at the
  tree stage (``flow/scripts/port_hold.tcl``), which reads the constraints
  on its estimate; at global route and in the ECO the constraints are read
  on the stage's parasitics and hold is repaired on every path.
- The ECO routes again the nets of every cell within 0.5 um of a changed
  one, for the DRT-1231 stop of the second pass.
- repair_design at global route keeps a slew margin of 25%.

Tried and dropped: hold repair that may not break setup (no
``-allow_setup_violations``) inserted 1 hold buffer for 1,340 endpoints at
the tree stage and left hold at -160.8 ps; that run was stopped. The
ECO's undo of port skew moves and the global-route rounds first stopped on
EST-0104 (inconsistent parasitics) in the repairs after them, even after a
whole new global route, so the rounds come after the repairs.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - port registers from the mean (SS)
     - setup WNS (ps)
     - hold WNS (ps)
     - note
   * - tree built, before the step
     - -72.8 to +178.5
     -
     -
     - 321 of 465 more than 20 ps off
   * - after the tree stage's rounds
     - -15.9 to +110.7
     - +20.4 after repair
     - +5.5, both corners
     - 178 moves, 10 buffers, 50 taps; 2,226 hold buffers
   * - port hold at FF
     -
     -
     - -128.7 before, +13.1 after
     - 3,296 hold buffers
   * - global route, after repair
     - -18.1 to +82.9
     - -49.6 before repair
     - -45.2 before repair
     - 371 slew buffers, 183 hold buffers; no overflow, 8.06% used
   * - after the rounds at global route
     - -19.2 to +52.2
     - -94.1
     - -53.6
     - 78 moves, 3 buffers; 29 registers more than 20 ps off
   * - detailed route
     -
     - not timed
     - not timed
     - 4,994, 471, 370, 14, 8, 8 and 0 violations by pass; 42 minutes

The setup miss after global route is on the transmit inputs
(``tx_valid[15]`` to ``pair_tile[15].tile_tx_symbol[2]_reg``, -123.5 ps in
a one-corner SS probe), whose hold buffers the rounds left in place after
moving the register earlier: the same endpoint held by +101.0 ps at FF, so
the ECO's setup repair has room to take buffers out.

ECO
---

The ECO on the routed database read the extracted parasitics (setup
-98.9 ps at SS and hold -48.0 ps, both corners in one session), repaired
11 slew misses (2 buffers), setup on 19 endpoints (61 cells resized, setup
+0.9 ps after) and hold on 91 endpoints (143 buffers), and routed again the
nets of its 500 changed cells and of the 1,895 cells within 0.5 um of them:
2,641 nets. Its detailed route went from 3,205 violations to 732 and then
stopped, 30 minutes in::

   [ERROR DRT-1231] Pin u_hub.pole_table\[170\]_reg/D does not have access point

The rerouted neighbours did not prevent it. The ECO is off at the top
again (``ECO_ENABLE = 0``), and the routed database is the final one, with
the slack and hold that detailed routing left.

Sign-off
--------

``signoff run signoff/attic_ec.toml --record -j 9`` on this layout (the
figures in ``runs/signoff.csv``) ended::

   SIGNOFF OPEN attic_ec (not signed off): 26 passed; open: slack, clocks, electrical

.. list-table::
   :header-rows: 1

   * - check
     - second pass
     - third pass
   * - setup, func, SS
     - -5.2 ps, 2 endpoints
     - -99.5 ps, 19 endpoints (``tx_valid[15]`` to ``pair_tile[15].tile_tx_symbol[2]_reg``)
   * - hold, worst corner
     - -14.1 ps at FF, 12 endpoints
     - -49.8 ps at FF, 27 endpoints (-40.6 at SS, -40.8 at TT), scan inputs of port registers
   * - data slew at SS, pins over 320 ps
     - 133
     - 13 (worst ``place4041/Y`` 362.7 ps)
   * - port registers from the mean, every corner (limit 62.5 ps)
     - 168.4 ps at SS, 55 of 467 over
     - passed at SS, TT and FF
   * - clock pin slew at TT (limit 60 ps)
     - 63.7 ps, 1 pin
     - 256.5 ps, 38 of 2,377 pins (``pair_tile[0].u_port_registers.rst_n_reg/CLK``)
   * - IR, DRC, LVS, routing
     - passed
     - passed (DRC on 304 of 1,517 windows, as before)
   * - workload power at TT
     - 137.81 mW
     - 138.18 mW

The port register items of ``clocks`` pass at every corner for the first
time. What the step cost shows in the other columns: the moves and taps
leave clock wires that no clock net repair shortens afterwards, which is
the likely cause of the clock pin slew (not traced pin by pin here), and
the moves after global route left hold buffers where a register moved
earlier (setup on the transmit inputs) and hold misses where one moved
later, which the ECO was to repair.

``make check-targets`` (``check-clock``, its own measure across the tile
boundary: registers on both sides of the tile pins, the tiles' by their
own insertion) reads 130.5 ps from the mean of 915.5 ps over 3,428
registers, against 62.5 (183.4 ps on the second pass), and fails.
``make scan-shift-top`` passed on this layout: chains 0 to 7 of 3,272 and
3,280 flops, chain 8 of 2,044, chain 9 of 333, 11 passed, 0 failed.

What is left
------------

- The ECO's detailed route must get past DRT-1231; destroying the wires of
  the pin's own net and running it again is the next thing to try, as a
  retry inside the stage.
- A clock net repair after the port skew rounds, for the clock pin slew.
- The port skew rounds at global route belong before the repairs; they
  come after them only because the repairs then stop on EST-0104.

Power
-----

``make power`` on the signed-off tile and this layout (gate-level top bench
on both routed netlists, OpenSTA with their SPEF) passed::

   run          tiles (mW)     top (mW)   total (mW)  of workload   (SS)
   workload        105.117        6.202      111.319       100.0%
   partial          30.426        4.693       35.119        31.5%
   idle              5.394        4.205        9.599         8.6%
   (TT: workload 137.043 mW, partial 29.7%, idle 6.1%)
   power check: PASS
