# power of the workload, partial, idle and shift runs on the netlists of both
# levels
POWER_STAGE ?= final
POWER_DIR ?= build/checks/power/$(POWER_STAGE)
POWER_RUNS ?= workload partial idle shift
POWER_CORNERS ?= SS TT
POWER_IR_CORNER ?= TT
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

power_check = POWER_RUNS="$(POWER_RUNS)" POWER_IDLE_MAX=$(POWER_IDLE_MAX) POWER_PARTIAL_MAX=$(POWER_PARTIAL_MAX) \
  POWER_UNANNOTATED_MAX=$(POWER_UNANNOTATED_MAX) POWER_IR_CORNER=$(POWER_IR_CORNER)

# The figures are made afresh, so that a failed step never leaves the last
# run's figures to be checked. The check fails where shift draws more than
# the workload, since sign-off judges static drop at the workload's power.
power:
	rm -f $(POWER_DIR)/figures_*.txt $(POWER_DIR)/power.rpt
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) power-views
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) -k power-reports || true
	$(power_check) POWER_FIGURES="$(foreach corner,$(POWER_CORNERS),$(POWER_DIR)/figures_$(corner).txt)" \
	  POWER_REPORT=$(POWER_DIR)/power.rpt tclsh flow/scripts/power_check.tcl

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

# scan shift
# Both clocks run at 5 ns. The window opens once POWER_SHIFT_FILL edges have
# filled the longest chain, and closes POWER_SHIFT_EDGES edges later.
POWER_SHIFT_FILL ?= 4000
POWER_SHIFT_EDGES ?= 2000
$(POWER_ACTIVITY)/shift.window: $(call inputs,$(POWER_DIR)/records/shift_window,tb/power/shift_bench.sv,POWER_SHIFT_FILL=$(POWER_SHIFT_FILL) POWER_SHIFT_EDGES=$(POWER_SHIFT_EDGES))
	mkdir -p $(POWER_ACTIVITY)
	echo "$$(( $(POWER_SHIFT_FILL) * 5 )) $$(( ($(POWER_SHIFT_FILL) + $(POWER_SHIFT_EDGES)) * 5 ))" > $@

# flops of both netlists, every tile instance counted
power_flops = count() { grep -cE '^ *(SDF|DFF)[A-Za-z0-9]*_ASAP7_75t_' $$1 || true; }; \
  tiles=$$(grep -cE '^ *ec_tile ' $(POWER_VIEWS)/attic_ec.v || true); \
  flops=$$(( $$(count $(POWER_VIEWS)/attic_ec.v) + tiles * $$(count $(POWER_VIEWS)/ec_tile.v) ))

# gate-level simulation of both levels together
# The functional runs come from the top bench and the shift run from its own,
# each in a model of its own. The model's run-once code, most of about 600 MB
# of C++, is compiled without optimization.
# 1: model, 2: bench files, 3: defines
define power_model
$(POWER_DIR)/$(1)/power_sim: $(call inputs,$(POWER_DIR)/records/$(1),$(POWER_VIEWS)/ec_tile.sim.v $(POWER_VIEWS)/attic_ec.sim.v \
    $(POWER_MODELS) tb/power/power_scan_flop.v $(2) tb/power/power_tb.sv tb/power/power.vlt,$(filter-out -j $(POWER_JOBS),$(POWER_VERILATOR)) $(3))
	rm -rf $(POWER_DIR)/$(1)
	$(POWER_VERILATOR) $(3) --trace-vcd --trace-underscore -MAKEFLAGS OPT_SLOW=-O0 --Mdir $(POWER_DIR)/$(1) --top-module power_tb -o power_sim \
	  tb/power/power.vlt $(POWER_MODELS) tb/power/power_scan_flop.v $(POWER_VIEWS)/ec_tile.sim.v $(POWER_VIEWS)/attic_ec.sim.v $(2) tb/power/power_tb.sv \
	  > $(POWER_DIR)/$(1).log 2>&1 || { tail -20 $(POWER_DIR)/$(1).log; exit 1; }
endef
$(eval $(call power_model,gate,$(POWER_BENCH)))
$(eval $(call power_model,gate_shift,tb/power/shift_bench.sv,-DSHIFT))

# 1: run, 2: model, 3: plusargs, 4: more checks of the log
define power_activity
read from to < $(POWER_ACTIVITY)/$(1).window; \
$(POWER_DIR)/$(2)/power_sim $(3) +power_from_ns=$$from +power_to_ns=$$to +power_vcd=$@.tmp \
  > $(POWER_ACTIVITY)/$(1).gate.log 2>&1 || true
! grep -q 'BENCH FAIL\|POWER FAIL' $(POWER_ACTIVITY)/$(1).gate.log || { echo "ERROR: run $(1) fails on the netlists"; grep -m5 FAIL $(POWER_ACTIVITY)/$(1).gate.log; exit 1; }
grep -q '^POWER WINDOW TO' $(POWER_ACTIVITY)/$(1).gate.log || { echo "ERROR: run $(1) ended before its window closed"; tail -5 $(POWER_ACTIVITY)/$(1).gate.log; exit 1; }
$(4)
mv $@.tmp $@
endef

$(POWER_ACTIVITY)/%.vcd: $(POWER_DIR)/gate/power_sim $(POWER_ACTIVITY)/%.window
	$(call power_activity,$*,gate,+test=$*)

$(POWER_ACTIVITY)/shift.vcd: $(POWER_DIR)/gate_shift/power_sim $(POWER_ACTIVITY)/shift.window
	$(power_flops); $(call power_activity,shift,gate_shift,+flops=$$flops,grep -q '^POWER SHIFT PASS' $(POWER_ACTIVITY)/shift.gate.log || { echo "ERROR: run shift shows no passing chain check"; exit 1; })

# power at each corner
# The tile's Liberty view would stand in for its netlist, so only the kit's
# libraries are read.
power_spef = $(if $(filter estimate,$(2)),$(POWER_VIEWS)/$(1).spef,$(2))
power_report = POWER_CORNER=$(1) POWER_LIBS="$(call power_libs,$(1))" POWER_FIGURES=$(2) POWER_ACTIVITY=$(3) \
  POWER_RUNS="$(POWER_RUNS)" POWER_VIEWS=$(POWER_VIEWS) POWER_SDC=flow/constraints/attic_ec.sdc \
  POWER_TILE_SPEF=$(call power_spef,ec_tile,$(POWER_TILE_SPEF)) POWER_TOP_SPEF=$(call power_spef,attic_ec,$(POWER_TOP_SPEF)) \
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

# Each bad input must fail its check: limits tightened below the measured
# ratios, the workload's activity given to the idle run, figures files with a
# line that the check cannot read, without the shift run or with a shift run
# above the workload, a shift window that opens before the chains are full,
# and a wrong flop count.
POWER_NEGATIVE := $(POWER_DIR)/negative
POWER_FIGURES_ALL := $(foreach corner,$(POWER_CORNERS),$(POWER_DIR)/figures_$(corner).txt)
power-negative: $(POWER_FIGURES_ALL) $(POWER_ACTIVITY)/shift.vcd $(call power_libs,SS)
	rm -rf $(POWER_NEGATIVE)
	mkdir -p $(POWER_NEGATIVE)/activity
	for run in $(POWER_RUNS); do ln -s $(abspath $(POWER_ACTIVITY))/$$run.vcd $(POWER_NEGATIVE)/activity/$$run.vcd; done
	ln -sf $(abspath $(POWER_ACTIVITY))/workload.vcd $(POWER_NEGATIVE)/activity/idle.vcd
	$(call power_report,SS,$(POWER_NEGATIVE)/swapped.txt,$(POWER_NEGATIVE)/activity) > $(POWER_NEGATIVE)/swapped.log 2>&1
	sed '0,/^run /s/^run /rnu /' $(POWER_DIR)/figures_SS.txt > $(POWER_NEGATIVE)/garbled.txt
	sed 's/^run shift total /run shift totl /' $(POWER_DIR)/figures_SS.txt > $(POWER_NEGATIVE)/garbled_shift.txt
	grep -v '^\(run\|tile\) shift ' $(POWER_DIR)/figures_SS.txt > $(POWER_NEGATIVE)/no_shift.txt
	awk '$$1 == "run" && $$2 == "workload" { print "run shift total " 2 * $$4 " tiles " 2 * $$6 " top " 2 * $$8 " annotated " $$10 " drivers " $$12; next } \
	  $$1 == "run" && $$2 == "shift" { next } { print }' $(POWER_DIR)/figures_$(POWER_IR_CORNER).txt > $(POWER_NEGATIVE)/shift_over.txt
	grep '^run workload ' $(POWER_DIR)/figures_$(POWER_IR_CORNER).txt >> $(POWER_NEGATIVE)/shift_over.txt
	failed=0; \
	expect() { \
	  name=$$1 message=$$2; shift 2; \
	  if "$$@" > $(POWER_NEGATIVE)/$$name.log 2>&1; then \
	    echo "FAIL: $$name: the check passed"; failed=1; \
	  elif ! grep -qF -- "$$message" $(POWER_NEGATIVE)/$$name.log; then \
	    echo "FAIL: $$name: the check failed without '$$message'"; failed=1; \
	  else \
	    echo "pass: $$name: $$(grep -m1 -F -- "$$message" $(POWER_NEGATIVE)/$$name.log)"; \
	  fi; \
	}; \
	check() { \
	  env $(power_check) POWER_FIGURES="$(POWER_FIGURES_ALL)" \
	    POWER_REPORT=$(POWER_NEGATIVE)/$$name.rpt "$$@" tclsh flow/scripts/power_check.tcl; \
	}; \
	shift_run() { \
	  $(power_flops); flops=$$(( flops + $$1 )); shift; \
	  output=$$($(POWER_DIR)/gate_shift/power_sim +flops=$$flops "$$@" +power_to_ns=$$(( ($(POWER_SHIFT_FILL) + 300) * 5 )) \
	    +power_vcd=/dev/null 2>&1); \
	  echo "$$output"; \
	  ! echo "$$output" | grep -q 'POWER FAIL' && echo "$$output" | grep -q '^POWER SHIFT PASS'; \
	}; \
	expect idle_limit "FAIL: idle" check POWER_IDLE_MAX=0.001; \
	expect partial_limit "FAIL: partial" check POWER_PARTIAL_MAX=0.001; \
	expect swapped_activity "FAIL: idle" check POWER_FIGURES=$(POWER_NEGATIVE)/swapped.txt; \
	expect garbled_figures "unread line" check POWER_FIGURES=$(POWER_NEGATIVE)/garbled.txt; \
	expect missing_figures "is missing" check POWER_FIGURES=$(POWER_NEGATIVE)/none.txt; \
	expect garbled_shift "unread line 'run shift totl" check POWER_FIGURES=$(POWER_NEGATIVE)/garbled_shift.txt; \
	expect missing_shift "FAIL: SS: no shift run" check POWER_FIGURES=$(POWER_NEGATIVE)/no_shift.txt; \
	expect runs_without_shift "leave out shift" check POWER_RUNS="workload partial idle"; \
	expect shift_early_window "is not full when the window opens" shift_run 0 +power_from_ns=1000; \
	expect shift_flop_count "FAIL shift: the chains hold" shift_run 1 +power_from_ns=$$(( $(POWER_SHIFT_FILL) * 5 )); \
	expect shift_over_workload "shift draws more than the workload at attic_ec" \
	  check POWER_FIGURES=$(POWER_NEGATIVE)/shift_over.txt; \
	exit $$failed
