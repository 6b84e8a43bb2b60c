# flat timing of the top with every tile's netlist and parasitics
FLAT_TILE_OUT ?= build/signoff/ec_tile
FLAT_TOP_OUT ?= build/signoff/attic_ec
FLAT_SDC ?= flow/constraints/attic_ec.sdc
FLAT_DIR ?= build/checks/flat_timing
FLAT_MODES ?= func shift
FLAT_CORNERS ?= SS FF
FLAT_TILES ?= 16
FLAT_PATHS ?= 20
FLAT_UNANNOTATED_MAX ?= 0
FLAT_THREADS ?= $(THREADS)

# kit libraries of every Vt that either level maps to
FLAT_VT := $(sort $(foreach level,ec_tile attic_ec,$(shell sed -n 's/^export \(SYNTH\|FLOP\|REPAIR\)_VT = //p' flow/settings/$(level).mk)))
FLAT_LIBERTY ?= build/checks/flat_timing_liberty
flat_libs = $(foreach lib,$(call kit_libs,$(FLAT_VT),$(1)),$(if $(findstring _SEQ_,$(lib)),$(FLAT_LIBERTY)/$(notdir $(lib)),$(lib)))
FLAT_SESSIONS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),flat-timing-$(mode)-$(corner)))

# ICG clock arcs
# OpenSTA reads the condition on an ICG's clock-to-GCLK arc as false once
# scan_en holds the test enable at 1, so in shift mode every gated register
# goes unclocked. The sessions read copies of the sequential libraries
# without that condition, which the gate meets in both modes.
$(FLAT_LIBERTY)/%.lib: $(KIT)/%.lib
	mkdir -p $(FLAT_LIBERTY)
	sed '/timing_type : combinational_fall;/{n;/when : "(ENA) + (!ENA \* SE)";/d;}' $< > $@.tmp
	! cmp -s $< $@.tmp
	mv $@.tmp $@

# one session: mode, corner, report folder, then any variable to override
flat_session = env FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_REPORTS=$(3) FLAT_LIBS="$(call flat_libs,$(2))" \
  FLAT_TILE_OUT=$(FLAT_TILE_OUT) FLAT_TOP_OUT=$(FLAT_TOP_OUT) FLAT_SDC=$(FLAT_SDC) \
  FLAT_TILE_CELL=ec_tile FLAT_TOP=attic_ec FLAT_TILES=$(FLAT_TILES) FLAT_PATHS=$(FLAT_PATHS) \
  FLAT_UNANNOTATED_MAX=$(FLAT_UNANNOTATED_MAX) $(4) \
  sta -no_init -no_splash -threads $(FLAT_THREADS) -exit flow/checks/flat_timing.tcl

.PHONY: flat-timing flat-timing-negative $(FLAT_SESSIONS)

# Each session holds about 6 GB, so they run one after another unless make
# is given -j.
flat-timing:
	rm -rf $(FLAT_DIR)
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) -k $(FLAT_SESSIONS) || true
	status=0; \
	for session in $(FLAT_SESSIONS); do \
	  name=$${session#flat-timing-}; \
	  file=$(FLAT_DIR)/$$name/summary.txt; \
	  if [ -s $$file ]; then line=$$(cat $$file); else line="$$name: no result: FAIL"; fi; \
	  echo "flat_timing $$line" | tee -a $(FLAT_DIR)/summary.txt; \
	  case $$line in *FAIL*) status=1;; esac; \
	done; \
	exit $$status

$(FLAT_SESSIONS): flat-timing-%: $(call flat_libs,SS) $(call flat_libs,FF)
	rm -rf $(FLAT_DIR)/$*
	mkdir -p $(FLAT_DIR)/$*
	$(call flat_session,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*)),$(FLAT_DIR)/$*) 2>&1 | tee $(FLAT_DIR)/$*/flat_timing.log

# Each bad input must fail: a tile without its parasitics file, a tile
# folder that holds the top's netlist, a top parasitics file cut after its
# first net, and constraints with a hold uncertainty of 300 ps, which must
# fail hold inside the tiles too.
FLAT_NEGATIVE := $(FLAT_DIR)/negative
flat-timing-negative: $(call flat_libs,FF)
	rm -rf $(FLAT_NEGATIVE)
	mkdir -p $(foreach folder,no_spef wrong_netlist one_net,$(FLAT_NEGATIVE)/$(folder)/layout $(FLAT_NEGATIVE)/$(folder)/parasitics)
	ln -s $(abspath $(FLAT_TILE_OUT)/layout/final.v) $(FLAT_NEGATIVE)/no_spef/layout/final.v
	ln -s $(abspath $(FLAT_TOP_OUT)/layout/final.v) $(FLAT_NEGATIVE)/wrong_netlist/layout/final.v
	ln -s $(abspath $(FLAT_TILE_OUT)/parasitics/FF.spef) $(FLAT_NEGATIVE)/wrong_netlist/parasitics/FF.spef
	ln -s $(abspath $(FLAT_TOP_OUT)/layout/final.v) $(FLAT_NEGATIVE)/one_net/layout/final.v
	awk '/^\*D_NET/ { nets++ } nets < 2' $(FLAT_TOP_OUT)/parasitics/FF.spef > $(FLAT_NEGATIVE)/one_net/parasitics/FF.spef
	sed 's/-hold 10 \[get_clocks clk\]/-hold 300 [get_clocks clk]/' $(FLAT_SDC) > $(FLAT_NEGATIVE)/hold.sdc
	grep -q -- '-hold 300 \[get_clocks clk\]' $(FLAT_NEGATIVE)/hold.sdc
	failed=0; \
	expect() { \
	  name=$$1 message=$$2; shift 2; \
	  if $(call flat_session,func,FF,$(FLAT_NEGATIVE)/$$name,"$$@") > $(FLAT_NEGATIVE)/$$name.log 2>&1; then \
	    echo "FAIL: $$name: the check passed"; failed=1; \
	  elif ! grep -qE -- "$$message" $(FLAT_NEGATIVE)/$$name.log; then \
	    echo "FAIL: $$name: the check failed without '$$message'"; failed=1; \
	  else \
	    echo "pass: $$name: $$(grep -m1 -E -- "$$message" $(FLAT_NEGATIVE)/$$name.log)"; \
	  fi; \
	}; \
	expect tile_spef_missing "FF.spef cannot be read: FAIL$$" FLAT_TILE_OUT=$(FLAT_NEGATIVE)/no_spef; \
	expect tile_netlist_wrong "did not link cleanly.*: FAIL$$" FLAT_TILE_OUT=$(FLAT_NEGATIVE)/wrong_netlist; \
	expect top_spef_one_net "FAIL \(.*parasitics.*\)$$" FLAT_TOP_OUT=$(FLAT_NEGATIVE)/one_net; \
	expect hold_uncertainty "FAIL \(.*hold in .*inside tile.*\)$$" FLAT_SDC=$(FLAT_NEGATIVE)/hold.sdc; \
	exit $$failed
