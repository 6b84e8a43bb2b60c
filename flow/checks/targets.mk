# targets that sign-off does not measure, on each level's final database
TARGETS_ODB_ec_tile ?= build/ec_tile/10_final.odb
TARGETS_ODB_attic_ec ?= build/attic_ec/10_final.odb
TARGETS_ODB = $(TARGETS_ODB_$(LEVEL))
CHECK_ROOT ?= build/checks
CHECK_DIR = $(CHECK_ROOT)/$(LEVEL)
CHECK_RUN = LEVEL=$(LEVEL) CHECK_ODB=$(TARGETS_ODB)
TILE_CLOCK = $(CHECK_ROOT)/ec_tile/clock.log

# The top's skew adds each tile's own insertion, which the tile's run gives.
TILE_CLOCK_RUN = $(if $(filter attic_ec,$(LEVEL)),$(UNSET_LEVEL) $(MAKE) LEVEL=ec_tile CHECK_ROOT=$(CHECK_ROOT) check-clock,true)

.PHONY: check-targets check-cells check-layout check-clock
.PHONY: check-targets-negative check-cells-negative check-layout-negative check-clock-negative

check-targets: check-cells check-layout check-clock

check-cells:
	mkdir -p $(CHECK_DIR)
	$(CHECK_RUN) $(OPENROAD) flow/checks/cells.tcl | tee $(CHECK_DIR)/cells.log

check-layout:
	mkdir -p $(CHECK_DIR)
	$(CHECK_RUN) $(OPENROAD) flow/checks/floorplan.tcl | tee $(CHECK_DIR)/layout.log

check-clock:
	mkdir -p $(CHECK_DIR)
	$(TILE_CLOCK_RUN)
	$(CHECK_RUN) CHECK_TILE_CLOCK=$(TILE_CLOCK) $(OPENROAD) flow/checks/clock.tcl | tee $(CHECK_DIR)/clock.log

check-targets-negative: check-cells-negative check-layout-negative check-clock-negative

check-cells-negative check-layout-negative: check-%-negative:
	CHECK_ODB=$(TARGETS_ODB) flow/checks/negative_targets.sh $(LEVEL) $(CHECK_DIR)/negative $*

check-clock-negative:
	$(TILE_CLOCK_RUN)
	CHECK_ODB=$(TARGETS_ODB) CHECK_TILE_CLOCK=$(TILE_CLOCK) flow/checks/negative_targets.sh $(LEVEL) $(CHECK_DIR)/negative clock
