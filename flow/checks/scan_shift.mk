# scan shift simulation on the gate-level netlists
# The inputs are databases (.odb) or netlists (.v). The top's run plugs the
# tile's scan path into all sixteen macros, since the tile's own run covers
# its full netlist. SCAN_SHIFT_TILE=full plugs in the whole tile netlist,
# which takes well over an hour on one core.
SCAN_STAGE ?= 10_final
SCAN_TILE_INPUT ?= build/ec_tile/$(SCAN_STAGE).odb
SCAN_TOP_INPUT ?= build/attic_ec/$(SCAN_STAGE).odb
export SCAN_SHIFT_TILE ?= scan_path
export SCAN_SHIFT_BUILD ?= build/checks/scan_shift

.PHONY: scan-shift scan-shift-tile scan-shift-top scan-shift-negative
scan-shift: scan-shift-tile scan-shift-top

scan-shift-tile:
	tb/scan_shift/run.sh ec_tile $(SCAN_TILE_INPUT)

scan-shift-top:
	tb/scan_shift/run.sh attic_ec $(SCAN_TOP_INPUT) $(SCAN_TILE_INPUT)

scan-shift-negative:
	tb/scan_shift/negative.sh $(SCAN_TILE_INPUT)
