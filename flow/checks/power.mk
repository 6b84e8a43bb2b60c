# power of the workload, partial and idle runs on the netlists of both levels
POWER_STAGE ?= final
POWER_DIR ?= build/checks/power/$(POWER_STAGE)
POWER_RUNS ?= workload partial idle
POWER_CORNERS ?= SS TT
POWER_IDLE_MAX ?= 0.15
POWER_PARTIAL_MAX ?= 0.40
POWER_UNANNOTATED_MAX ?= 0
POWER_JOBS ?= 2

# A routed level brings its own parasitics. A placed one gets them estimated.
ifeq ($(POWER_STAGE),final)
POWER_TILE_ODB ?= build/ec_tile/10_final.odb
POWER_TOP_ODB ?= build/attic_ec/10_final.odb
POWER_TILE_SPEF ?= build/ec_tile/ec_tile.spef
POWER_TOP_SPEF ?= build/attic_ec/attic_ec.spef
else
POWER_TILE_ODB ?= build/ec_tile/$(POWER_STAGE).odb
POWER_TOP_ODB ?= build/attic_ec/$(POWER_STAGE).odb
POWER_TILE_SPEF ?= estimate
POWER_TOP_SPEF ?= estimate
endif

# kit libraries of every Vt that either level maps to
POWER_VT := $(sort $(foreach level,ec_tile attic_ec,$(shell sed -n 's/^export \(SYNTH\|FLOP\|REPAIR\)_VT = //p' flow/settings/$(level).mk)))
power_libs = $(call kit_libs,$(POWER_VT),$(1))

POWER_VIEWS := $(POWER_DIR)/views
POWER_ACTIVITY := $(POWER_DIR)/activity
POWER_BENCH := $(shell sed -n '/"bench"/,/\]/p' designs/attic_ec.json | grep -o '"tb/[^"]*"' | tr -d '"')
POWER_RTL := $(shell grep -o '"rtl/[^"]*"' designs/attic_ec.json | tr -d '"')
POWER_MODELS := $(addprefix $(PLATFORM_DIR)/verilog/stdcell/,asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v)
POWER_VERILATOR := verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-SPECIFYIGN -j $(POWER_JOBS)

.PHONY: power power-views power-reports power-negative

# The figures are made afresh, so that a failed step never leaves the last
# run's figures to be checked.
power:
	rm -f $(POWER_DIR)/figures_*.txt $(POWER_DIR)/power.rpt
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) power-views
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) -k power-reports || true
	POWER_FIGURES="$(foreach corner,$(POWER_CORNERS),$(POWER_DIR)/figures_$(corner).txt)" POWER_REPORT=$(POWER_DIR)/power.rpt \
	  POWER_RUNS="$(POWER_RUNS)" POWER_IDLE_MAX=$(POWER_IDLE_MAX) POWER_PARTIAL_MAX=$(POWER_PARTIAL_MAX) \
	  POWER_UNANNOTATED_MAX=$(POWER_UNANNOTATED_MAX) tclsh flow/scripts/power_check.tcl

# views
# Each level's netlists, and its estimated parasitics, replace the ones kept
# only where their content changed, so that an unchanged layout is not
# simulated again.
power_views = POWER_ODB=$(2) POWER_NETLIST=$(POWER_VIEWS)/new/$(1).v POWER_SIM_NETLIST=$(POWER_VIEWS)/new/$(1).sim.v \
  POWER_SPEF=$(if $(filter estimate,$(3)),$(POWER_VIEWS)/new/$(1).spef) POWER_LIBS="$(call power_libs,SS)" \
  POWER_SDC=flow/constraints/$(1).sdc $(OPENROAD) flow/scripts/power_views.tcl > $(POWER_VIEWS)/$(1).log 2>&1 \
  || { tail -20 $(POWER_VIEWS)/$(1).log; exit 1; }

# The layouts' checksums are kept with the views, and each power session
# checks them before and after, so that a level rebuilt meanwhile is never
# measured with the netlist of the one before.
POWER_SOURCES := $(POWER_TILE_ODB) $(POWER_TOP_ODB) $(filter-out estimate,$(POWER_TILE_SPEF) $(POWER_TOP_SPEF))
power_sources_unchanged = md5sum --quiet -c $(1) || { echo "ERROR: a layout changed since its views were written"; exit 1; }

power-views: $(call power_libs,SS) flow/scripts/power_views.tcl
	rm -rf $(POWER_VIEWS)/new
	mkdir -p $(POWER_VIEWS)/new
	for file in $(POWER_SOURCES); do test -f $$file || { echo "ERROR: $$file is missing"; exit 1; }; done
	md5sum $(POWER_SOURCES) > $(POWER_VIEWS)/new/sources.md5
	$(call power_views,ec_tile,$(POWER_TILE_ODB),$(POWER_TILE_SPEF))
	$(call power_views,attic_ec,$(POWER_TOP_ODB),$(POWER_TOP_SPEF))
	for file in $(POWER_VIEWS)/new/*; do \
	  cmp -s $$file $(POWER_VIEWS)/$${file##*/} || mv $$file $(POWER_VIEWS)/; \
	done
	rm -rf $(POWER_VIEWS)/new

# steady windows
# Each run's window is taken from its figures on the RTL, where the bench
# must pass. The netlists run cycle for cycle as the RTL does.
$(POWER_DIR)/rtl/bench: $(call inputs,$(POWER_DIR)/records/rtl,$(POWER_RTL) $(POWER_BENCH),$(filter-out -j $(POWER_JOBS),$(POWER_VERILATOR)))
	rm -rf $(POWER_DIR)/rtl
	$(POWER_VERILATOR) --Mdir $(POWER_DIR)/rtl --top-module attic_ec_tb -o bench $(POWER_MODELS) $(POWER_RTL) $(POWER_BENCH) \
	  > $(POWER_DIR)/rtl.log 2>&1 || { tail -20 $(POWER_DIR)/rtl.log; exit 1; }

.PRECIOUS: $(POWER_ACTIVITY)/%.window $(POWER_ACTIVITY)/%.vcd
$(POWER_ACTIVITY)/%.window: $(POWER_DIR)/rtl/bench
	mkdir -p $(POWER_ACTIVITY)
	$(POWER_DIR)/rtl/bench +test=$* > $(POWER_ACTIVITY)/$*.rtl.log 2>&1 || true
	[ "$$(grep '^BENCH' $(POWER_ACTIVITY)/$*.rtl.log | tail -1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(POWER_ACTIVITY)/$*.rtl.log \
	  || { echo "ERROR: run $* fails on the RTL"; tail -5 $(POWER_ACTIVITY)/$*.rtl.log; exit 1; }
	from=$$(sed -n 's/^FIGURE steady_start_ns //p' $(POWER_ACTIVITY)/$*.rtl.log); \
	to=$$(sed -n 's/^FIGURE steady_end_ns //p' $(POWER_ACTIVITY)/$*.rtl.log); \
	[ -n "$$from" ] && [ -n "$$to" ] || { echo "ERROR: run $* prints no steady window"; exit 1; }; \
	echo "$$from $$to" > $@

# gate-level simulation of both levels together
# The model's run-once code, most of about 600 MB of C++, is compiled
# without optimization.
$(POWER_DIR)/gate/power_sim: $(call inputs,$(POWER_DIR)/records/gate,$(POWER_VIEWS)/ec_tile.sim.v $(POWER_VIEWS)/attic_ec.sim.v \
    $(POWER_MODELS) $(POWER_BENCH) tb/power/power_tb.sv tb/power/power.vlt,$(filter-out -j $(POWER_JOBS),$(POWER_VERILATOR)))
	rm -rf $(POWER_DIR)/gate
	$(POWER_VERILATOR) --trace-vcd --trace-underscore -MAKEFLAGS OPT_SLOW=-O0 --Mdir $(POWER_DIR)/gate --top-module power_tb -o power_sim \
	  tb/power/power.vlt $(POWER_MODELS) $(POWER_VIEWS)/ec_tile.sim.v $(POWER_VIEWS)/attic_ec.sim.v $(POWER_BENCH) tb/power/power_tb.sv \
	  > $(POWER_DIR)/gate.log 2>&1 || { tail -20 $(POWER_DIR)/gate.log; exit 1; }

$(POWER_ACTIVITY)/%.vcd: $(POWER_DIR)/gate/power_sim $(POWER_ACTIVITY)/%.window
	read from to < $(POWER_ACTIVITY)/$*.window; \
	$(POWER_DIR)/gate/power_sim +test=$* +power_from_ns=$$from +power_to_ns=$$to +power_vcd=$@.tmp \
	  > $(POWER_ACTIVITY)/$*.gate.log 2>&1 || true
	! grep -q 'BENCH FAIL\|POWER FAIL' $(POWER_ACTIVITY)/$*.gate.log || { echo "ERROR: run $* fails on the netlists"; grep -m5 FAIL $(POWER_ACTIVITY)/$*.gate.log; exit 1; }
	grep -q '^POWER WINDOW TO' $(POWER_ACTIVITY)/$*.gate.log || { echo "ERROR: run $* ended before its window closed"; tail -5 $(POWER_ACTIVITY)/$*.gate.log; exit 1; }
	mv $@.tmp $@

# power at each corner
# The tile's Liberty view would stand in for its netlist, so only the kit's
# libraries are read.
power_report = POWER_CORNER=$(1) POWER_LIBS="$(call power_libs,$(1))" POWER_FIGURES=$(2) POWER_ACTIVITY=$(3) \
  POWER_RUNS="$(POWER_RUNS)" POWER_VIEWS=$(POWER_VIEWS) POWER_SDC=flow/constraints/attic_ec.sdc \
  POWER_TILE_SPEF=$(if $(filter estimate,$(POWER_TILE_SPEF)),$(POWER_VIEWS)/ec_tile.spef,$(POWER_TILE_SPEF)) \
  POWER_TOP_SPEF=$(if $(filter estimate,$(POWER_TOP_SPEF)),$(POWER_VIEWS)/attic_ec.spef,$(POWER_TOP_SPEF)) \
  POWER_ROUTED=$(if $(filter final,$(POWER_STAGE)),1,0) POWER_TILE_ODB=$(POWER_TILE_ODB) POWER_TOP_ODB=$(POWER_TOP_ODB) \
  sta -no_init -no_splash -threads $(POWER_JOBS) -exit flow/scripts/power_report.tcl

power-reports: $(foreach corner,$(POWER_CORNERS),$(POWER_DIR)/figures_$(corner).txt)

$(POWER_DIR)/figures_%.txt: $(call inputs,$(POWER_DIR)/records/report,$(foreach run,$(POWER_RUNS),$(POWER_ACTIVITY)/$(run).vcd) \
    $(POWER_VIEWS)/ec_tile.v $(POWER_VIEWS)/attic_ec.v flow/scripts/power_report.tcl $(call power_libs,SS) $(call power_libs,TT))
	rm -f $@
	$(call power_sources_unchanged,$(POWER_VIEWS)/sources.md5)
	$(call power_report,$*,$@.tmp,$(POWER_ACTIVITY)) > $(POWER_DIR)/power_$*.log 2>&1 || { tail -20 $(POWER_DIR)/power_$*.log; exit 1; }
	$(call power_sources_unchanged,$(POWER_VIEWS)/sources.md5)
	mv $@.tmp $@

# Each bad input must fail the check: limits tightened below the measured
# ratios, the workload's activity given to the idle run, and a figures file
# with a line that the check cannot read.
POWER_NEGATIVE := $(POWER_DIR)/negative
power-negative: $(POWER_DIR)/figures_SS.txt $(call power_libs,SS)
	rm -rf $(POWER_NEGATIVE)
	mkdir -p $(POWER_NEGATIVE)/activity
	for run in $(POWER_RUNS); do ln -s $(abspath $(POWER_ACTIVITY))/$$run.vcd $(POWER_NEGATIVE)/activity/$$run.vcd; done
	ln -sf $(abspath $(POWER_ACTIVITY))/workload.vcd $(POWER_NEGATIVE)/activity/idle.vcd
	$(call power_report,SS,$(POWER_NEGATIVE)/swapped.txt,$(POWER_NEGATIVE)/activity) > $(POWER_NEGATIVE)/swapped.log 2>&1
	sed '0,/^run /s/^run /rnu /' $(POWER_DIR)/figures_SS.txt > $(POWER_NEGATIVE)/garbled.txt
	failed=0; \
	expect() { \
	  name=$$1 message=$$2; shift 2; \
	  if env POWER_RUNS="$(POWER_RUNS)" POWER_IDLE_MAX=$(POWER_IDLE_MAX) POWER_PARTIAL_MAX=$(POWER_PARTIAL_MAX) \
	      POWER_UNANNOTATED_MAX=$(POWER_UNANNOTATED_MAX) \
	      POWER_REPORT=$(POWER_NEGATIVE)/$$name.rpt "$$@" tclsh flow/scripts/power_check.tcl > $(POWER_NEGATIVE)/$$name.log 2>&1; then \
	    echo "FAIL: $$name: the check passed"; failed=1; \
	  elif ! grep -qF -- "$$message" $(POWER_NEGATIVE)/$$name.log; then \
	    echo "FAIL: $$name: the check failed without '$$message'"; failed=1; \
	  else \
	    echo "pass: $$name: $$(grep -m1 -F -- "$$message" $(POWER_NEGATIVE)/$$name.log)"; \
	  fi; \
	}; \
	expect idle_limit "FAIL: idle" POWER_FIGURES=$(POWER_DIR)/figures_SS.txt POWER_IDLE_MAX=0.001; \
	expect partial_limit "FAIL: partial" POWER_FIGURES=$(POWER_DIR)/figures_SS.txt POWER_PARTIAL_MAX=0.001; \
	expect swapped_activity "FAIL: idle" POWER_FIGURES=$(POWER_NEGATIVE)/swapped.txt; \
	expect garbled_figures "unread line" POWER_FIGURES=$(POWER_NEGATIVE)/garbled.txt; \
	expect missing_figures "is missing" POWER_FIGURES=$(POWER_NEGATIVE)/none.txt; \
	exit $$failed
