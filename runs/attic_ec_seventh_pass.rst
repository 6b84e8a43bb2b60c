Seventh pass: a trunk of its own for the tile clock pins, and limits on the tile pins
====================================================================================

The sixth pass signed the top off, but the project's own checks failed on
two counts that came from the clock tree and from the nets into the tiles.
Across the tile pins the registers spread 133.6 ps from their mean at SS,
against 62.5 (``make check-clock``). The tile clock pins alone spread from
485.3 to 671.4 ps, because the tree builder put them on one macro tree with
the top's 112 clock gates, in clusters of four up to 156 um across. Flat
timing found 631 pins inside the tiles over the 320 ps slew limit, since
the tile's timing view gave its pins no limit and sign-off reads each level
alone. The seventh pass rebuilds the top from its floorplan with the same
netlist (RTL 31f1f01) and the tile's layout unchanged.

Cause and fix
-------------

The tile's timing views now carry the tile's own limits on its pins
(``timing_model.tcl``). An input's transition limit is its loads' 320 ps
less the slew of the tile's own wire (312.8 to 319.9 ps at SS), and an
output's capacitance limit is its driver's less the tile's own load. The
top's repair sees them from placement on.

The tile clock pins leave the ``clk`` net before the tree builder runs, and
get an H-tree of their own over their 4 x 4 grid, with all fifteen buffers
in the channels and the logic strip and every branch of a level the same
length (``tile_clock.tcl``, described in the specification's Clock tree).
The tree builder then builds the register tree of the top's registers and
clock gates alone. Delay buffers at the ``clk`` port hold the top's
registers 340 ps behind the tile pins, the tile's own insertion to its
port registers (``tile_clock_offset.tcl``), once the trunk stands, again
after the port registers have moved, and once more in the routed-database
ECO on the extracted wires. The port register moves now also take the
registers on either side of the tile pins (``PORT_SKEW_TILE_PINS``), 1,029
registers where they took 467.
