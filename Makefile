SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

LEVEL ?= ec_tile
THREADS ?= 6
include flow/settings/$(LEVEL).mk

export THREADS
export FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
# The build folder of a level is build/<level>, or BUILD_DIR_<level> when that
# is given; a plain BUILD_DIR would be inherited by a sub-make of the other
# level and send it into this level's folder.
BUILD_DIR := $(or $(BUILD_DIR_$(LEVEL)),build/$(LEVEL))
export BUILD_DIR
export SDC := flow/constraints/$(LEVEL).sdc
export TMPDIR := /tmp

B := $(BUILD_DIR)
KIT := build/kit
PYTHON_EXE ?= /opt/eda/bin/python3
OPENROAD := openroad -no_init -no_splash -threads $(THREADS) -exit

# kit views
# Liberty files are unpacked once into the build, since ABC reads no gzip.
vt_tag = $(patsubst %VT,%,$(1))
kit_libs = $(foreach vt,$(1),$(foreach group,AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120 SEQ_220123,\
  $(KIT)/asap7sc7p5t_$(word 1,$(subst _, ,$(group)))_$(vt)_$(2)_nldm_$(word 2,$(subst _, ,$(group))).lib))
kit_lefs = $(foreach vt,$(1),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef)

export SYNTH_LIBS := $(call kit_libs,$(SYNTH_VT) $(filter-out $(SYNTH_VT),$(FLOP_VT)),SS)
export FLOP_LIB := $(KIT)/asap7sc7p5t_SEQ_$(FLOP_VT)_SS_nldm_220123.lib
export LIBS_SS := $(call kit_libs,$(REPAIR_VT),SS) $(MACRO_LIBS_SS)
export LIBS_FF := $(call kit_libs,$(REPAIR_VT),FF) $(MACRO_LIBS_FF)
export LIBS_TT := $(call kit_libs,$(REPAIR_VT),TT) $(MACRO_LIBS_TT)
# The hand-off views of a level are its timing models with the early
# clock-to-output arcs added (early_arcs.tcl). The top's stages from its
# sixth ECO round on read the tile's hand-off views (MACRO_VIEW_LIBS_*),
# and the earlier ones the timing models that they were built with.
VIEW_LIBS_SS := $(call kit_libs,$(REPAIR_VT),SS) $(MACRO_VIEW_LIBS_SS)
VIEW_LIBS_FF := $(call kit_libs,$(REPAIR_VT),FF) $(MACRO_VIEW_LIBS_FF)
VIEW_LIBS_TT := $(call kit_libs,$(REPAIR_VT),TT) $(MACRO_VIEW_LIBS_TT)
export TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export CELL_LEFS := $(call kit_lefs,$(REPAIR_VT))
export DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*
CELL_GDS := $(foreach vt,$(REPAIR_VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call vt_tag,$(vt))_220121a.gds)

# A make of the other level must not inherit this level's settings from the
# environment, where that level's own file leaves them unset (the top's
# MACRO_LEFS and PORT_HOLD_CORNER would reach the tile's stages).
UNSET_LEVEL := env $(addprefix -u ,$(shell sed -n 's/^export \([A-Z0-9_]*\) .*/\1/p' flow/settings/$(LEVEL).mk))

RTL := $(shell grep -o '"rtl/[^"]*"' designs/$(LEVEL).json | tr -d '"') designs/$(LEVEL).json
MACRO_LEFS ?=
MACRO_VIEWS ?=
export MACRO_LEFS

.PHONY: all synth floorplan pdn scan gplace place cts grt route final abstract early check clean-level
all: place

# input records
# A rule depends on a record of its inputs rather than on their dates, so a
# fresh checkout or a touched source reruns nothing. The record holds the
# recipe's own settings, the values of the environment variables that its
# scripts read and a checksum of every input file, and flow/record.sh
# rewrites it only when that content changes.
# Under make -n the records are compared while the Makefile is read, and
# never written. A rule whose record would change, or cannot be compared,
# depends on FORCE there, and every rule also depends on the dates of its
# inputs in the build, since a record cannot see the database that an
# earlier step would write. That lists every step that would run, and at
# times one more.
# 1: record, 2: input files, 3: settings
DRY_RUN := $(findstring n,$(firstword -$(MAKEFLAGS)))
ifeq ($(DRY_RUN),)
define record_rule
$(1): private export RECORD_FILES = $(2)
$(1): private export RECORD_SETTINGS = $(3)
$(1): $(2) FORCE
	@flow/record.sh $$@
endef
inputs = $(eval $(call record_rule,$(1),$(2),$(3)))$(1)
else
inputs = $(eval $(1):)$(1) $(filter $(B)/% build/%,$(2)) \
  $(if $(shell RECORD_FILES='$(2)' RECORD_SETTINGS='$(3)' flow/record.sh --changed $(1) || echo failed),FORCE)
endif
RECORDS := $(B)/records

# CI unpacks a file for both levels at once, so each writes its own temporary
# file.
$(KIT)/%.lib:
	mkdir -p $(KIT)
	source=$(PLATFORM_DIR)/lib/NLDM/$*.lib; \
	temporary=$$(mktemp $@.XXXXXX); \
	if [ -f $$source.gz ]; then zcat $$source.gz > $$temporary; else cp $$source $$temporary; fi; \
	mv $$temporary $@

$(B)/logs $(B)/reports:
	mkdir -p $@

# synthesis
synth: $(B)/1_synth.v
$(B)/1_synth.v: $(call inputs,$(RECORDS)/1_synth,$(RTL) flow/scripts/synth.tcl $(SYNTH_LIBS)) | $(B)/logs $(B)/reports
	yosys -c flow/scripts/synth.tcl -l $(B)/logs/1_synth.log > /dev/null || { tail -20 $(B)/logs/1_synth.log; exit 1; }

# stages
# Each stage reads the checkpoint of the one before and writes its own.
# 1: stage, 2: checkpoint before, 3: script, 4: more inputs, 5: settings,
# 6: VIEW_ where the stage reads the hand-off views
define stage
$(B)/$(1).odb: $(call inputs,$(RECORDS)/$(1),$(2) flow/scripts/$(3).tcl flow/scripts/open.tcl $(4) $(SDC) $($(6)LIBS_SS),$(5)) | $(B)/logs $(B)/reports
	$$(OPENROAD) flow/scripts/$(3).tcl > $(B)/logs/$(1).log 2>&1 || { tail -20 $(B)/logs/$(1).log; exit 1; }
	$$(RUN_PORT_HOLD)
endef

$(eval $(call stage,2_floorplan,$(B)/1_synth.v $(MACRO_VIEWS),$(FLOORPLAN_SCRIPT),flow/scripts/$(PINS_SCRIPT).tcl $(PINS_FIXED)))
$(eval $(call stage,3_pdn,$(B)/2_floorplan.odb,$(PDN_SCRIPT)))
$(eval $(call stage,4_scan,$(B)/3_pdn.odb,scan_replace))
$(eval $(call stage,5_gplace,$(B)/4_scan.odb,global_place,flow/scripts/$(PINS_SCRIPT).tcl $(PINS_FIXED) flow/scripts/scan_stitch.tcl flow/scripts/flow_checks.tcl))
$(eval $(call stage,6_place,$(B)/5_gplace.odb,detail_place))
# The tree stage runs a second session for the port paths' hold where the
# level sets PORT_HOLD_CORNER. The setting is private to the tree stage: a
# target's variable is otherwise inherited by its prerequisites, and the
# stages before the tree ran the session too (ORD-0007 on a build from the
# RTL, since 7_cts.odb did not exist yet).
$(eval $(call stage,7_cts,$(B)/6_place.odb,clock_tree,$(LIBS_FF) flow/scripts/port_skew.tcl flow/scripts/port_hold.tcl))
ifdef PORT_HOLD_CORNER
$(B)/7_cts.odb: private RUN_PORT_HOLD = $(OPENROAD) flow/scripts/port_hold.tcl > $(B)/logs/7_cts_port_hold.log 2>&1 || { tail -20 $(B)/logs/7_cts_port_hold.log; exit 1; }
endif
$(eval $(call stage,8_grt,$(B)/7_cts.odb,global_route,$(LIBS_FF) flow/scripts/port_skew.tcl))
# The detailed route runs at ROUTE_THREADS where the level sets it, since a
# route repeats exactly only at the same count.
$(eval $(call stage,9_route,$(B)/8_grt.odb,detail_route,,$(if $(ROUTE_THREADS),ROUTE_THREADS=$(ROUTE_THREADS))))
ifdef ROUTE_THREADS
$(B)/9_route.odb: private OPENROAD = THREADS=$(ROUTE_THREADS) openroad -no_init -no_splash -threads $(ROUTE_THREADS) -exit
endif
$(B)/9_route.spef: $(call inputs,$(RECORDS)/9_route_extract,$(B)/9_route.odb flow/scripts/extract.tcl $(SDC) $(LIBS_SS))
	$(OPENROAD) flow/scripts/extract.tcl > $(B)/logs/9_extract.log 2>&1 || { tail -20 $(B)/logs/9_extract.log; exit 1; }
# The ECO repairs and places in one session (<round>_place) and routes in
# another. A detailed route that stops on DRT-1231 (a pin without an access
# point) runs again, up to ECO_ROUTE_RETRIES times, with the wires of the
# stopped pin's instance destroyed as well (eco_route.tcl); the pins in
# ECO_ROUTE_UNROUTE are treated so from the start. ECO_ROUNDS = 2 runs a
# second round on the first one's routed and extracted database, with the
# level's ECO2_ENV settings, and ECO_ROUNDS = 3 a third on the second's,
# with ECO3_ENV, and so on to ECO_ROUNDS = 6 with ECO6_ENV. ECO_ROUNDS = 0
# takes the routed database to the final stage as it is.
ECO_ROUTE_RETRIES ?= 3
# The ECO rounds' detailed routes run at ECO_ROUTE_THREADS (the level's
# setting, else THREADS); a route repeats exactly only at the same count.
ECO_ROUTE_THREADS ?= $(THREADS)
ECO_ROUNDS ?= 1
ECO_LAST := $(if $(filter 0,$(ECO_ROUNDS)),9_route,$(if $(filter 6,$(ECO_ROUNDS)),9_eco6,$(if $(filter 5,$(ECO_ROUNDS)),9_eco5,$(if $(filter 4,$(ECO_ROUNDS)),9_eco4,$(if $(filter 3,$(ECO_ROUNDS)),9_eco3,$(if $(filter 2,$(ECO_ROUNDS)),9_eco2,9_eco))))))
# 1: round, 2: database it starts from, 3: settings of the round, 4: a
# script that the round runs after eco.tcl, in a session of its own, 5:
# VIEW_ where the round reads the hand-off views
define eco_round
$(B)/$(1)_place.odb: $(call inputs,$(RECORDS)/$(1)_place,$(B)/$(2).odb $(B)/$(2).spef flow/scripts/eco.tcl flow/scripts/open.tcl $($(5)LIBS_FF) $(SDC) $($(5)LIBS_SS)$(if $(4), $(4)),ECO_IN=$(2) ECO_OUT=$(1) $(3)) | $(B)/logs $(B)/reports
	env ECO_IN=$(2) ECO_OUT=$(1) $(3) $(OPENROAD) flow/scripts/eco.tcl > $(B)/logs/$(1)_place.log 2>&1 || { tail -20 $(B)/logs/$(1)_place.log; exit 1; }
	$(if $(4),env ECO_OUT=$(1) $(OPENROAD) $(4) > $(B)/logs/$(1)_unrouted.log 2>&1 || { tail -20 $(B)/logs/$(1)_unrouted.log; exit 1; })
$(B)/$(1).odb: $(call inputs,$(RECORDS)/$(1)_route,$(B)/$(1)_place.odb flow/scripts/eco_route.tcl $(SDC) $($(5)LIBS_SS),ECO_OUT=$(1) THREADS=$(ECO_ROUTE_THREADS) ECO_ROUTE_RETRIES=$(ECO_ROUTE_RETRIES) ECO_ROUTE_UNROUTE $(ECO_ROUTE_UNROUTE))
	rm -f $(B)/$(1)_retry.txt
	for pin in $$(ECO_ROUTE_UNROUTE); do echo "$$$$pin" >> $(B)/$(1)_retry.txt; done
	n=0; while :; do \
	  if env ECO_OUT=$(1) THREADS=$(ECO_ROUTE_THREADS) openroad -no_init -no_splash -threads $(ECO_ROUTE_THREADS) -exit flow/scripts/eco_route.tcl > $(B)/logs/$(1)_route.log 2>&1; then break; fi; \
	  cp $(B)/logs/$(1)_route.log $(B)/logs/$(1)_route_stop$$$$n.log; \
	  pin=$$$$(sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $(B)/logs/$(1)_route.log | head -1); \
	  if [ -z "$$$$pin" ] || [ $$$$n -ge $(ECO_ROUTE_RETRIES) ]; then tail -20 $(B)/logs/$(1)_route.log; exit 1; fi; \
	  echo "eco route: DRT-1231 on $$$$pin, routing again"; \
	  echo "$$$$pin" >> $(B)/$(1)_retry.txt; n=$$$$((n+1)); \
	done
endef
$(eval $(call eco_round,9_eco,9_route,))
$(B)/9_eco.spef: $(call inputs,$(RECORDS)/9_eco_extract,$(B)/9_eco.odb flow/scripts/extract.tcl $(SDC) $(LIBS_SS),EXTRACT_STAGE=9_eco)
	EXTRACT_STAGE=9_eco $(OPENROAD) flow/scripts/extract.tcl > $(B)/logs/9_eco_extract.log 2>&1 || { tail -20 $(B)/logs/9_eco_extract.log; exit 1; }
$(eval $(call eco_round,9_eco2,9_eco,$(ECO2_ENV),flow/scripts/eco_unrouted.tcl))
$(B)/9_eco2.spef: $(call inputs,$(RECORDS)/9_eco2_extract,$(B)/9_eco2.odb flow/scripts/extract.tcl $(SDC) $(LIBS_SS),EXTRACT_STAGE=9_eco2)
	EXTRACT_STAGE=9_eco2 $(OPENROAD) flow/scripts/extract.tcl > $(B)/logs/9_eco2_extract.log 2>&1 || { tail -20 $(B)/logs/9_eco2_extract.log; exit 1; }
$(eval $(call eco_round,9_eco3,9_eco2,$(ECO3_ENV),flow/scripts/eco_remake.tcl))
$(B)/9_eco3.spef: $(call inputs,$(RECORDS)/9_eco3_extract,$(B)/9_eco3.odb flow/scripts/extract.tcl $(SDC) $(LIBS_SS),EXTRACT_STAGE=9_eco3)
	EXTRACT_STAGE=9_eco3 $(OPENROAD) flow/scripts/extract.tcl > $(B)/logs/9_eco3_extract.log 2>&1 || { tail -20 $(B)/logs/9_eco3_extract.log; exit 1; }
# The fourth to sixth rounds start with a clock session (eco_clock.tcl,
# and eco_clock_lift.tcl in the sixth) on the round before's extracted
# database. Their repair then reads the round before's parasitics, which
# lack only the nets that the clock session changed.
# 1: round, 2: round before, 3: the round's settings, 4: the session's
# script, 5: VIEW_ where the session reads the hand-off views
define eco_clock_session
$(B)/$(1)_pre.odb: $(call inputs,$(RECORDS)/$(1)_pre,$(B)/$(2).odb $(B)/$(2).spef $(or $(4),flow/scripts/eco_clock.tcl) flow/scripts/open.tcl $(SDC) $($(5)LIBS_SS),ECO_IN=$(2) ECO_OUT=$(1)_pre $(3)) | $(B)/logs $(B)/reports
	env ECO_IN=$(2) ECO_OUT=$(1)_pre $(3) $(OPENROAD) $(or $(4),flow/scripts/eco_clock.tcl) > $(B)/logs/$(1)_pre.log 2>&1 || { tail -20 $(B)/logs/$(1)_pre.log; exit 1; }
$(B)/$(1)_pre.spef: $(B)/$(2).spef
	cp $$< $$@
endef
$(eval $(call eco_clock_session,9_eco4,9_eco3,$(ECO4_ENV)))
$(eval $(call eco_round,9_eco4,9_eco4_pre,$(ECO4_ENV),flow/scripts/eco_remake.tcl))
$(B)/9_eco4.spef: $(call inputs,$(RECORDS)/9_eco4_extract,$(B)/9_eco4.odb flow/scripts/extract.tcl $(SDC) $(LIBS_SS),EXTRACT_STAGE=9_eco4)
	EXTRACT_STAGE=9_eco4 $(OPENROAD) flow/scripts/extract.tcl > $(B)/logs/9_eco4_extract.log 2>&1 || { tail -20 $(B)/logs/9_eco4_extract.log; exit 1; }
$(eval $(call eco_clock_session,9_eco5,9_eco4,$(ECO5_ENV)))
$(eval $(call eco_round,9_eco5,9_eco5_pre,$(ECO5_ENV),flow/scripts/eco_remake.tcl))
$(B)/9_eco5.spef: $(call inputs,$(RECORDS)/9_eco5_extract,$(B)/9_eco5.odb flow/scripts/extract.tcl $(SDC) $(LIBS_SS),EXTRACT_STAGE=9_eco5)
	EXTRACT_STAGE=9_eco5 $(OPENROAD) flow/scripts/extract.tcl > $(B)/logs/9_eco5_extract.log 2>&1 || { tail -20 $(B)/logs/9_eco5_extract.log; exit 1; }
$(eval $(call eco_clock_session,9_eco6,9_eco5,$(ECO6_ENV),flow/scripts/eco_clock_lift.tcl,VIEW_))
$(eval $(call eco_round,9_eco6,9_eco6_pre,$(ECO6_ENV),flow/scripts/eco_remake.tcl,VIEW_))
$(B)/9_eco6_pre.odb $(B)/9_eco6_place.odb $(B)/9_eco6.odb: private export LIBS_SS = $(VIEW_LIBS_SS)
$(B)/9_eco6_pre.odb $(B)/9_eco6_place.odb $(B)/9_eco6.odb: private export LIBS_FF = $(VIEW_LIBS_FF)
$(B)/9_eco6_pre.odb $(B)/9_eco6_place.odb $(B)/9_eco6.odb: private export LIBS_TT = $(VIEW_LIBS_TT)
$(eval $(call stage,10_final,$(B)/$(ECO_LAST).odb,final,$(VIEW_LIBS_FF),FINAL_INPUT=$(ECO_LAST),VIEW_))
$(B)/10_final.odb: export FINAL_INPUT = $(ECO_LAST)
$(B)/10_final.odb: private export LIBS_SS = $(VIEW_LIBS_SS)
$(B)/10_final.odb: private export LIBS_FF = $(VIEW_LIBS_FF)
$(B)/10_final.odb: private export LIBS_TT = $(VIEW_LIBS_TT)

floorplan: $(B)/2_floorplan.odb
pdn: $(B)/3_pdn.odb
scan: $(B)/4_scan.odb
gplace: $(B)/5_gplace.odb
place: $(B)/6_place.odb
cts: $(B)/7_cts.odb
grt: $(B)/8_grt.odb
route: $(B)/9_route.odb
final: $(B)/10_final.odb $(B)/10_final.gds

# GDS from the final DEF and the cells' layouts
# KLayout finds the LEF files relative to the DEF, so the technology file is
# written into the build beside it.
KLAYOUT_LEFS = $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)
$(B)/klayout.lyt: $(call inputs,$(RECORDS)/klayout,$(PLATFORM_DIR)/KLayout/asap7.lyt $(KLAYOUT_LEFS))
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt --output $@ \
	  --lef-files $(KLAYOUT_LEFS) --reference-dir $(B) --map-files
$(B)/10_final.gds: $(call inputs,$(RECORDS)/10_gds,$(B)/10_final.odb $(B)/klayout.lyt $(CELL_GDS) $(MACRO_GDS),DESIGN=$(DESIGN))
	klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(B)/10_final.def \
	  -rd in_files="$(CELL_GDS) $(MACRO_GDS)" -rd seal_file="" -rd out_file=$@ \
	  -rd tech_file=$(B)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(B)/logs/10_gds.log 2>&1 || { tail -20 $(B)/logs/10_gds.log; exit 1; }

# views of the routed block for the level above
abstract: $(B)/$(DESIGN).lef $(foreach corner,ss ff tt,$(B)/views/$(DESIGN)_$(corner).lib)
$(B)/$(DESIGN).lef: $(call inputs,$(RECORDS)/abstract_lef,$(B)/10_final.odb flow/scripts/abstract_lef.tcl)
	$(OPENROAD) flow/scripts/abstract_lef.tcl > $(B)/logs/abstract_lef.log 2>&1 || { tail -20 $(B)/logs/abstract_lef.log; exit 1; }
# The corners share one record, since only CORNER, which names the file,
# differs between them.
$(B)/$(DESIGN)_%.lib: $(call inputs,$(RECORDS)/timing_model,$(B)/10_final.odb flow/scripts/timing_model.tcl flow/scripts/open.tcl $(SDC) $(VIEW_LIBS_SS) $(VIEW_LIBS_FF) $(VIEW_LIBS_TT))
	CORNER=$* $(OPENROAD) flow/scripts/timing_model.tcl > $(B)/logs/timing_model_$*.log 2>&1 || { tail -20 $(B)/logs/timing_model_$*.log; exit 1; }
$(B)/$(DESIGN)_%.lib $(B)/views/$(DESIGN)_%.lib $(B)/$(DESIGN)_%.sdc: private export LIBS_SS = $(VIEW_LIBS_SS)
$(B)/$(DESIGN)_%.lib $(B)/views/$(DESIGN)_%.lib $(B)/$(DESIGN)_%.sdc: private export LIBS_FF = $(VIEW_LIBS_FF)
$(B)/$(DESIGN)_%.lib $(B)/views/$(DESIGN)_%.lib $(B)/$(DESIGN)_%.sdc: private export LIBS_TT = $(VIEW_LIBS_TT)
# The hand-off view of a corner is its timing model with the early
# clock-to-output arcs, measured on the routed level.
define early_arcs
$(B)/views/$(DESIGN)_$(1).lib: $(call inputs,$(RECORDS)/early_arcs_$(1),$(B)/$(DESIGN)_$(1).lib $(B)/10_final.odb $(B)/$(DESIGN).spef flow/scripts/early_arcs.tcl flow/scripts/open.tcl $(SDC) $(VIEW_LIBS_$(2)),CORNER=$(1))
	mkdir -p $(B)/views
	CORNER=$(1) EARLY_ARCS_LIB=$$@ $(OPENROAD) flow/scripts/early_arcs.tcl > $(B)/logs/early_arcs_$(1).log 2>&1 || { tail -20 $(B)/logs/early_arcs_$(1).log; exit 1; }
endef
$(eval $(call early_arcs,ss,SS))
$(eval $(call early_arcs,ff,FF))
$(eval $(call early_arcs,tt,TT))
$(B)/$(DESIGN)_%.sdc: $(B)/10_final.odb flow/scripts/mode_sdc.tcl flow/scripts/open.tcl $(SDC) $(LIBS_SS)
	SDC_MODE=$* MODE_SDC=$@ $(OPENROAD) flow/scripts/mode_sdc.tcl > $(B)/logs/mode_sdc_$*.log 2>&1 || { tail -20 $(B)/logs/mode_sdc_$*.log; exit 1; }
# The final stage writes the netlists and parasitics beside its database.
$(B)/$(DESIGN).v $(B)/$(DESIGN)_pg.v $(B)/$(DESIGN).spef: $(B)/10_final.odb

# The hand-off set of each level goes to build/handoff/<level>, and its LEF
# and Liberty are also committed under views/<level>. Each carries its
# generator's line, and sign-off's [[rebuilt]] check compares the committed
# ones with each build's.
.PHONY: handoff handoff-set
handoff:
	$(MAKE) LEVEL=ec_tile handoff-set
	$(MAKE) LEVEL=attic_ec handoff-set

HANDOFF_SET := build/handoff/$(LEVEL)
HANDOFF_MODES := func shift
HANDOFF_VIEWS := $(DESIGN).lef $(foreach corner,ss tt ff,$(DESIGN)_$(corner).lib)
HANDOFF_FILES := $(HANDOFF_VIEWS) $(DESIGN).gds $(DESIGN).v $(DESIGN)_pg.v $(DESIGN).spef $(foreach mode,$(HANDOFF_MODES),$(DESIGN)_$(mode).sdc)
handoff-set: $(addprefix $(HANDOFF_SET)/,$(HANDOFF_FILES)) $(addprefix views/$(DESIGN)/,$(HANDOFF_VIEWS))
$(HANDOFF_SET)/%.lib: $(B)/views/%.lib
	mkdir -p $(@D)
	cp $< $@
views/$(DESIGN)/%.lib: $(B)/views/%.lib
	mkdir -p $(@D)
	cp $< $@
.SECONDARY: $(foreach mode,$(HANDOFF_MODES),$(B)/$(DESIGN)_$(mode).sdc)
$(HANDOFF_SET)/$(DESIGN).gds: $(B)/10_final.gds
	mkdir -p $(@D)
	cp $< $@
$(HANDOFF_SET)/%: $(B)/%
	mkdir -p $(@D)
	cp $< $@
views/$(DESIGN)/%: $(B)/%
	mkdir -p $(@D)
	cp $< $@

# sign-off's power sources at the top's bumps
.PHONY: bumps
bumps: signoff/attic_ec.bumps.toml
signoff/attic_ec.bumps.toml: $(call inputs,build/attic_ec/records/bumps,build/attic_ec/3_pdn.odb flow/scripts/bump_sources.tcl)
	$(UNSET_LEVEL) $(MAKE) LEVEL=attic_ec bump-sources
.PHONY: bump-sources
bump-sources:
	BUMP_SOURCES=signoff/attic_ec.bumps.toml $(OPENROAD) flow/scripts/bump_sources.tcl > $(B)/logs/bumps.log 2>&1 || { tail -20 $(B)/logs/bumps.log; exit 1; }

# the tile's views, built by its own level at the tile's own thread count
# (TILE_THREADS), since its records name the count its build was made at
ifneq ($(LEVEL),ec_tile)
build/ec_tile/ec_tile.lef: FORCE
	$(UNSET_LEVEL) $(MAKE) LEVEL=ec_tile THREADS=$(TILE_THREADS) $@
build/ec_tile/ec_tile_%.lib: FORCE
	$(UNSET_LEVEL) $(MAKE) LEVEL=ec_tile THREADS=$(TILE_THREADS) $@
build/ec_tile/views/ec_tile_%.lib: FORCE
	$(UNSET_LEVEL) $(MAKE) LEVEL=ec_tile THREADS=$(TILE_THREADS) $@
endif
.PHONY: FORCE
FORCE:

# checks
SIGNOFF_JOBS ?= $(THREADS)
SIGNOFF := signoff run -j $(SIGNOFF_JOBS)
early: $(B)/$(EARLY_INPUT)
	$(SIGNOFF) signoff/$(LEVEL).toml --early $(B)/$(EARLY_INPUT) --out build/signoff/$(LEVEL).early.ci

check: $(B)/6_place.odb flow/checks/floorplan.tcl
	LEVEL=$(LEVEL) $(OPENROAD) flow/checks/floorplan.tcl

check-negative: $(B)/6_place.odb flow/checks/floorplan.tcl flow/checks/negative.sh
	flow/checks/negative.sh $(LEVEL)

# No step of a built level may run with every tracked source newer than the
# build. The negative target adds a placement rule that depends on its
# script's date.
REBUILD_TARGET ?= place
.PHONY: rebuild-check rebuild-check-negative
rebuild-check:
	flow/checks/rebuild.sh $(LEVEL) $(REBUILD_TARGET)

rebuild-check-negative:
	flow/checks/rebuild_negative.sh $(LEVEL) $(REBUILD_TARGET)

clean-level:
	rm -rf $(B)

# an OpenROAD script of one's own, in the level's environment
.PHONY: run-tcl
run-tcl:
	$(OPENROAD) $(SCRIPT)

# both levels
.PHONY: tile top
tile:
	$(MAKE) LEVEL=ec_tile place

top:
	$(MAKE) LEVEL=attic_ec place

# CI
# The top's sign-off run, mostly its mutants (about 15 minutes at 12 jobs),
# goes beside two lanes that hold the rest and take few cores; the tile's
# flow keeps its pinned thread count. Each lane's output is printed whole
# when it ends. A lane calls make once for each goal, since steps such as a
# check and its negative target share files and must not run at once.
CI_LANES := ci-top-signoff ci-tile-flow ci-checks
CI_LANE_JOBS ?= 3
CI_ONLY := lock,design,bench,mutants,coverage
CI_FLAGS := --no-print-directory SIGNOFF_JOBS=$(CI_LANE_JOBS)
.PHONY: ci $(CI_LANES)
ci:
	$(MAKE) --no-print-directory -j $(words $(CI_LANES)) --output-sync=recurse $(CI_LANES)

ci-top-signoff:
	@date '+%T $@ started'
	$(SIGNOFF) signoff/attic_ec.toml --only $(CI_ONLY) --out build/signoff/attic_ec.ci
	@date '+%T $@ ended'

ci-tile-flow:
	@date '+%T $@ started'
	$(UNSET_LEVEL) $(MAKE) $(CI_FLAGS) LEVEL=ec_tile place
	$(UNSET_LEVEL) $(MAKE) $(CI_FLAGS) LEVEL=ec_tile early
	$(UNSET_LEVEL) $(MAKE) $(CI_FLAGS) LEVEL=ec_tile check
	$(UNSET_LEVEL) $(MAKE) $(CI_FLAGS) LEVEL=ec_tile check-negative
	$(UNSET_LEVEL) $(MAKE) $(CI_FLAGS) LEVEL=ec_tile rebuild-check
	$(UNSET_LEVEL) $(MAKE) $(CI_FLAGS) LEVEL=ec_tile rebuild-check-negative
	$(MAKE) $(CI_FLAGS) scan-shift-tile SCAN_STAGE=6_place
	$(MAKE) $(CI_FLAGS) scan-shift-negative SCAN_STAGE=6_place
	@date '+%T $@ ended'

ci-checks:
	@date '+%T $@ started'
	signoff run -j $(CI_LANE_JOBS) signoff/ec_tile.toml --only $(CI_ONLY) --out build/signoff/ec_tile.ci
	python3 -m pytest -q model
	$(MAKE) $(CI_FLAGS) reset-x
	$(MAKE) $(CI_FLAGS) reset-x-negative
	$(UNSET_LEVEL) $(MAKE) $(CI_FLAGS) LEVEL=attic_ec synth
	$(UNSET_LEVEL) $(MAKE) $(CI_FLAGS) LEVEL=attic_ec early
	@date '+%T $@ ended'

# layout picture of the placed level
.PHONY: picture
picture: $(B)/10_final.png
$(B)/%.png: $(B)/%.odb $(call inputs,$(RECORDS)/picture,flow/scripts/layout_picture.tcl flow/scripts/layout_picture.py) | $(B)/logs
	PICTURE_INPUT=$(B)/$*.odb PICTURE_TEXT=$(B)/$*.layout.txt \
	  $(OPENROAD) flow/scripts/layout_picture.tcl > $(B)/logs/layout_picture.log 2>&1 || { tail -20 $(B)/logs/layout_picture.log; exit 1; }
	$(PYTHON_EXE) flow/scripts/layout_picture.py $(B)/$*.layout.txt $@

# the project's own checks of the targets that sign-off does not measure
include flow/checks/targets.mk
include flow/checks/reset_x.mk

# both levels from the RTL to GDS, their whole sign-off runs and the
# project's own checks
.PHONY: signoff
signoff:
	flow/signoff.sh
include flow/checks/flat_timing.mk
include flow/checks/scan_shift.mk
include flow/checks/power.mk
include flow/checks/views.mk

# The checks of the routed level, and sessions of its own, read the tile's
# hand-off views.
ROUTED_CHECKS := check-cells check-layout check-clock check-clock-negative check-views check-views-negative run-tcl
$(ROUTED_CHECKS): private export LIBS_SS = $(VIEW_LIBS_SS)
$(ROUTED_CHECKS): private export LIBS_FF = $(VIEW_LIBS_FF)
$(ROUTED_CHECKS): private export LIBS_TT = $(VIEW_LIBS_TT)
