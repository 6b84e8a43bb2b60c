# hand-off views read and timed as the level above reads them, against the
# routed level with its parasitics
VIEW_DIR ?= build/checks/views/$(LEVEL)
VIEW_CORNERS ?= ss tt ff
VIEW_TOLERANCE_PS ?= 1.0
VIEW_LEF ?= views/$(DESIGN)/$(DESIGN).lef
VIEW_LIB_DIR ?= views/$(DESIGN)

# ports timed, pins by edge and layer, supply pins and obstructed layers
VIEW_INPUTS = adc_* tx_*
VIEW_OUTPUTS = res_*
VIEW_EDGES_ec_tile = $(foreach pattern,$(PINS_SOUTH),south:$(pattern):$(PIN_LAYER_VERTICAL)) \
  $(foreach pattern,$(PINS_NORTH),north:$(pattern):$(PIN_LAYER_VERTICAL)) \
  $(foreach pattern,$(PINS_EAST),east:$(pattern):$(PIN_LAYER_HORIZONTAL)) \
  $(foreach pattern,$(PINS_WEST),west:$(pattern):$(PIN_LAYER_HORIZONTAL))
VIEW_EDGES_attic_ec = south:adc_*:$(PIN_LAYER_VERTICAL) north:tx_*:$(PIN_LAYER_VERTICAL) \
  east:res_*:$(PIN_LAYER_HORIZONTAL) west:ring_*:$(PIN_LAYER_HORIZONTAL)
VIEW_EDGES = $(VIEW_EDGES_$(LEVEL))
VIEW_SUPPLY_ec_tile = VDD:M5 VSS:M5
VIEW_SUPPLY_attic_ec = VDD:M8 VSS:M8 VDD:M9 VSS:M9
VIEW_SUPPLY = $(VIEW_SUPPLY_$(LEVEL))
VIEW_OBSTRUCTION_LAYERS_ec_tile = M1 M2 M3 M4 M5
VIEW_OBSTRUCTION_LAYERS_attic_ec = M1 M2 M3 M4 M5 M6 M7 M8 M9
VIEW_OBSTRUCTION_LAYERS = $(VIEW_OBSTRUCTION_LAYERS_$(LEVEL))

# one session: side, corner, report folder, then any variable to override
view_session = env VIEW_SIDE=$(1) VIEW_CORNER=$(2) VIEW_REPORTS=$(3) \
  VIEW_ODB=$(B)/10_final.odb VIEW_SPEF=$(B)/$(DESIGN).spef \
  VIEW_LEF=$(VIEW_LEF) VIEW_LIB=$(VIEW_LIB_DIR)/$(DESIGN)_$(2).lib VIEW_TOLERANCE_PS=$(VIEW_TOLERANCE_PS) \
  VIEW_INPUTS='$(VIEW_INPUTS)' VIEW_OUTPUTS='$(VIEW_OUTPUTS)' VIEW_EDGES='$(VIEW_EDGES)' \
  VIEW_SUPPLY='$(VIEW_SUPPLY)' VIEW_OBSTRUCTION_LAYERS='$(VIEW_OBSTRUCTION_LAYERS)' $(4) \
  $(OPENROAD) flow/checks/views.tcl

.PHONY: check-views check-views-negative
check-views:
	rm -rf $(VIEW_DIR)
	mkdir -p $(VIEW_DIR)
	status=0; \
	for corner in $(VIEW_CORNERS); do \
	  $(call view_session,source,$$corner,$(VIEW_DIR)) > $(VIEW_DIR)/source_$$corner.log 2>&1 || status=1; \
	  grep '^views ' $(VIEW_DIR)/source_$$corner.log || { echo "views $(DESIGN) $$corner source: no result: FAIL"; status=1; }; \
	  $(call view_session,view,$$corner,$(VIEW_DIR)) > $(VIEW_DIR)/view_$$corner.log 2>&1 || status=1; \
	  grep '^views ' $(VIEW_DIR)/view_$$corner.log || { echo "views $(DESIGN) $$corner view: no result: FAIL"; status=1; }; \
	done; \
	exit $$status

# Each bad input must fail: a missing LEF, the fast corner's Liberty timed
# as the slow one, the timing model without its early arcs, and a LEF
# without the supply shapes of the first layer in VIEW_SUPPLY.
VIEW_NEGATIVE := $(VIEW_DIR)/negative
VIEW_NEGATIVE_LAYER = $(lastword $(subst :, ,$(firstword $(VIEW_SUPPLY))))
check-views-negative:
	rm -rf $(VIEW_NEGATIVE)
	mkdir -p $(VIEW_NEGATIVE)/wrong_corner
	$(call view_session,source,ss,$(VIEW_NEGATIVE)) > $(VIEW_NEGATIVE)/source_ss.log 2>&1 || { tail -20 $(VIEW_NEGATIVE)/source_ss.log; exit 1; }
	cp $(VIEW_LIB_DIR)/$(DESIGN)_ff.lib $(VIEW_NEGATIVE)/wrong_corner/$(DESIGN)_ss.lib
	awk '/^  PIN /{pin=1} /^  OBS/{pin=0} pin && /^      LAYER $(VIEW_NEGATIVE_LAYER) ;/{skip=1; next} skip && /^ +RECT /{next} {skip=0; print}' $(VIEW_LEF) > $(VIEW_NEGATIVE)/no_supply.lef
	! cmp -s $(VIEW_LEF) $(VIEW_NEGATIVE)/no_supply.lef
	failed=0; \
	expect() { \
	  name=$$1 message=$$2; shift 2; \
	  if $(call view_session,view,ss,$(VIEW_NEGATIVE),"$$@") > $(VIEW_NEGATIVE)/$$name.log 2>&1; then \
	    echo "FAIL: $$name: the check passed"; failed=1; \
	  elif ! grep -qE -- "$$message" $(VIEW_NEGATIVE)/$$name.log; then \
	    echo "FAIL: $$name: the check failed without '$$message'"; failed=1; \
	  else \
	    echo "pass: $$name: $$(grep -m1 -E -- "$$message" $(VIEW_NEGATIVE)/$$name.log)"; \
	  fi; \
	}; \
	expect lef_missing "none.lef cannot be read: FAIL$$" VIEW_LEF=$(VIEW_NEGATIVE)/none.lef; \
	expect wrong_corner "FAIL: slack through the view differs by .* in setup of outputs" VIEW_LIB=$(VIEW_NEGATIVE)/wrong_corner/$(DESIGN)_ss.lib; \
	expect late_only "FAIL: slack through the view differs by .* in hold of outputs" VIEW_LIB=$(B)/$(DESIGN)_ss.lib; \
	expect no_supply "FAIL: VDD has no pin shape on $(VIEW_NEGATIVE_LAYER)" VIEW_LEF=$(VIEW_NEGATIVE)/no_supply.lef; \
	exit $$failed
