THREADS ?= 4
BUILD ?= build
FLOW_DIR := flow

# Constraints of each level, which synthesis reads as well
SDC_cda_channel ?= sdc/cda_channel.sdc
SDC_cda_top ?= sdc/cda_top.sdc

# The top keeps the layout of its release. make lays it out against the
# partition's views of that release, and sign-off and the own checks time it
# with the partition built here.
export CHANNEL_VIEWS ?= views/top_layout

include tools/tools.mk

PNR_RUN = $(PNR) -no_splash -threads $(THREADS) -exit
OPENROAD ?= openroad -no_splash -threads $(THREADS) -exit

export FLOW_DIR THREADS

LAYOUT_DEF_cda_channel ?= $(BUILD)/cda_channel/6_final.def
LAYOUT_DEF_cda_top ?= $(BUILD)/cda_top/6_final.def
LAYOUT_BAD_DEF ?= $(BUILD)/cda_top/3_3_place.def
include mk/layout_checks.mk
include tools/gatesim.mk
include tools/bench.mk
include mk/flat_timing.mk
include tools/power.mk
include mk/eco.mk
include mk/g125.mk
include mk/g125_checks.mk

# STAGES
# One checkpoint a stage, as a database and a DEF: the DEF is what the open
# tools read, since they cannot read the router's database.

define stage_env
DESIGN=$(1) RESULTS=$(BUILD)/$(1) REPORTS=$(BUILD)/$(1)/reports \
NETLIST=$(BUILD)/$(1)/1_synth.v SDC=$(SDC_$(1))
endef

define run_stage
@mkdir -p $(BUILD)/$(1)/reports $(BUILD)/$(1)/logs
$(call stage_env,$(1)) $(4) $(PNR_RUN) $(3) 2>&1 | tee $(BUILD)/$(1)/logs/$(2).log; \
  test $${PIPESTATUS[0]} -eq 0
endef
SHELL := /bin/bash

.SECONDEXPANSION:
$(BUILD)/%/2_1_floorplan.odb: $(BUILD)/%/1_synth.v $$(SDC_$$*) $(FLOW_DIR)/%/floorplan.tcl $(FLOW_DIR)/%/settings.tcl \
    $(FLOW_DIR)/platform.tcl $(FLOW_DIR)/common.tcl $(FLOW_DIR)/tracks.tcl
	$(call run_stage,$*,2_1_floorplan,$(FLOW_DIR)/$*/floorplan.tcl)

$(BUILD)/%/2_2_scan_swap.odb: $(BUILD)/%/2_1_floorplan.odb $(FLOW_DIR)/scan_swap.tcl
	$(call run_stage,$*,2_2_scan_swap,$(FLOW_DIR)/scan_swap.tcl)

$(BUILD)/%/2_3_pdn.odb: $(BUILD)/%/2_2_scan_swap.odb $(FLOW_DIR)/%/pdn.tcl
	$(call run_stage,$*,2_3_pdn,$(FLOW_DIR)/$*/pdn.tcl)

$(BUILD)/%/3_1_global_place.odb: $(BUILD)/%/2_3_pdn.odb $(FLOW_DIR)/global_place.tcl
	$(call run_stage,$*,3_1_global_place,$(FLOW_DIR)/global_place.tcl)

$(BUILD)/%/3_2_scan_stitch.odb: $(BUILD)/%/3_1_global_place.odb $(FLOW_DIR)/scan_stitch.tcl
	$(call run_stage,$*,3_2_scan_stitch,$(FLOW_DIR)/scan_stitch.tcl)

$(BUILD)/%/3_3_place.odb: $(BUILD)/%/3_2_scan_stitch.odb $(FLOW_DIR)/place.tcl
	$(call run_stage,$*,3_3_place,$(FLOW_DIR)/place.tcl)

# Repairs from the clock tree on see the slow and the fast corner at once.
$(BUILD)/%/4_1_cts.odb: $(BUILD)/%/3_3_place.odb $(FLOW_DIR)/cts.tcl
	$(call run_stage,$*,4_1_cts,$(FLOW_DIR)/cts.tcl,CORNER=both)

$(BUILD)/%/5_1_global_route.odb: $(BUILD)/%/4_1_cts.odb $(FLOW_DIR)/global_route.tcl
	$(call run_stage,$*,5_1_global_route,$(FLOW_DIR)/global_route.tcl,CORNER=both)

$(BUILD)/%/5_2_route.odb: $(BUILD)/%/5_1_global_route.odb $(FLOW_DIR)/route.tcl
	$(call run_stage,$*,5_2_route,$(FLOW_DIR)/route.tcl)

$(BUILD)/%/5_3_eco.odb: $(BUILD)/%/5_2_route.odb $(FLOW_DIR)/eco.tcl scripts/spef_scale.py
	$(call run_stage,$*,5_3_eco,$(FLOW_DIR)/eco.tcl,CORNER=both)

$(BUILD)/%/6_final.odb: $(BUILD)/%/5_3_eco.odb $(FLOW_DIR)/final.tcl $(FLOW_DIR)/%/fill.json
	$(call run_stage,$*,6_final,$(FLOW_DIR)/final.tcl)

# The final DEF, netlist and parasitics come with the final database.
$(BUILD)/%/6_final.def $(BUILD)/%/6_final.v $(BUILD)/%/6_final.spef: $(BUILD)/%/6_final.odb
	@test -f $@

.PRECIOUS: $(BUILD)/%.odb $(BUILD)/%.def $(BUILD)/%.v $(BUILD)/%.spef

# GDS
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_REF ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
PYTHON_EXE ?= python3
MACROS_cda_channel := RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
MACROS_cda_top := RM_IHPSG13_1P_512x64_c2_bm_bist
PARTITIONS_cda_top := cda_channel
gds_inputs = --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  --gds $(KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
  $(foreach macro,$(MACROS_$(1)),--lef $(KIT_REF)/sg13g2_sram/lef/$(macro).lef --gds $(KIT_REF)/sg13g2_sram/gds/$(macro).gds) \
  $(foreach block,$(PARTITIONS_$(1)),--lef $(BUILD)/$(block)/views/$(block).lef --gds $(BUILD)/$(block)/6_final.gds)

$(BUILD)/%/6_final.gds: $(BUILD)/%/6_final.odb scripts/gds_merge.py $$(foreach block,$$(PARTITIONS_$$*),$(BUILD)/$$(block)/6_final.gds)
	$(PYTHON_EXE) scripts/gds_merge.py --def $(BUILD)/$*/6_final.def $(call gds_inputs,$*) \
	  --map $(PLATFORM_DIR)/sg13g2.map --top $* --out $@ > $(BUILD)/$*/logs/6_gds.log 2>&1 \
	  || (tail -5 $(BUILD)/$*/logs/6_gds.log; false)
	tail -1 $(BUILD)/$*/logs/6_gds.log

# PER-STAGE TARGETS
define level_targets
$(1)-floorplan: $(BUILD)/$(1)/2_1_floorplan.odb
$(1)-scan_swap: $(BUILD)/$(1)/2_2_scan_swap.odb
$(1)-pdn: $(BUILD)/$(1)/2_3_pdn.odb
$(1)-global_place: $(BUILD)/$(1)/3_1_global_place.odb
$(1)-scan_stitch: $(BUILD)/$(1)/3_2_scan_stitch.odb
$(1)-place: $(BUILD)/$(1)/3_3_place.odb
$(1)-cts: $(BUILD)/$(1)/4_1_cts.odb
$(1)-global_route: $(BUILD)/$(1)/5_1_global_route.odb
$(1)-route: $(BUILD)/$(1)/5_2_route.odb
$(1)-eco: $(BUILD)/$(1)/5_3_eco.odb
$(1)-final: $(BUILD)/$(1)/6_final.odb
$(1)-gds: $(BUILD)/$(1)/6_final.gds
.PHONY: $(1)-floorplan $(1)-scan_swap $(1)-pdn $(1)-global_place $(1)-scan_stitch $(1)-place \
  $(1)-cts $(1)-global_route $(1)-route $(1)-eco $(1)-final $(1)-gds
endef
$(eval $(call level_targets,cda_channel))
$(eval $(call level_targets,cda_top))

# FLOORPLAN CHECK
CHECK_ENV = FLOW_DIR=$(FLOW_DIR) DESIGN=$(1) DEF=$(2)

check-floorplan-%: $(BUILD)/%/3_3_place.odb
	$(call CHECK_ENV,$*,$(BUILD)/$*/3_3_place.def) $(OPENROAD) scripts/check_floorplan.tcl \
	  2>&1 | tee $(BUILD)/$*/reports/check_floorplan.rpt; test $${PIPESTATUS[0]} -eq 0

# The check must reject a layout with one fault of each kind.
check-floorplan-bad: $(BUILD)/cda_channel/3_3_place.odb
	$(call CHECK_ENV,cda_channel,$(BUILD)/cda_channel/3_3_place.def) BAD_DEF=$(BUILD)/cda_channel/bad.def \
	  $(OPENROAD) tests/cases/floorplan_bad.tcl
	! $(call CHECK_ENV,cda_channel,$(BUILD)/cda_channel/bad.def) $(OPENROAD) scripts/check_floorplan.tcl \
	  > $(BUILD)/cda_channel/reports/check_floorplan_bad.rpt 2>&1
	cat $(BUILD)/cda_channel/reports/check_floorplan_bad.rpt | grep -E '^(pass|FAIL)'
	for item in keep-outs macros pin-sides scan-chains; do \
	  grep -q "^FAIL  $$item:" $(BUILD)/cda_channel/reports/check_floorplan_bad.rpt || exit 1; \
	done

.PHONY: check-floorplan-bad

# PICTURES
runs/%_placed.png: $(BUILD)/%/3_3_place.odb $(FLOW_DIR)/image.tcl
	FLOW_DIR=$(FLOW_DIR) DESIGN=$* DEF=$(BUILD)/$*/3_3_place.def IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) $(FLOW_DIR)/image.tcl

images: runs/cda_channel_placed.png runs/cda_top_placed.png
.PHONY: images

# PICTURES OF THE FINAL LAYOUTS
runs/%_final.png: $(BUILD)/%/6_final.odb $(FLOW_DIR)/image.tcl
	FLOW_DIR=$(FLOW_DIR) DESIGN=$* DEF=$(BUILD)/$*/6_final.def IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) $(FLOW_DIR)/image.tcl

# The south-west corner of u_chan1 over the spine: the TopMetal1 bridges from
# the spine's straps to the partition's supply pins.
runs/cda_top_bridges.png: $(BUILD)/cda_top/6_final.odb $(FLOW_DIR)/image.tcl
	FLOW_DIR=$(FLOW_DIR) DESIGN=cda_top DEF=$(BUILD)/cda_top/6_final.def IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  IMAGE_AREA="1190 310 1350 400" $(OPENROAD) $(FLOW_DIR)/image.tcl

# The partition's grid where the logic meets the code SRAM, drawn from the grid
# stage so that no signal wire hides it: the logic's Metal5 straps, the SRAM's
# own Metal5 grid and the TopMetal1 straps over both.
runs/cda_channel_grid.png: $(BUILD)/cda_channel/2_3_pdn.odb $(FLOW_DIR)/image.tcl
	FLOW_DIR=$(FLOW_DIR) DESIGN=cda_channel DEF=$(BUILD)/cda_channel/2_3_pdn.def IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  IMAGE_AREA="640 1180 900 1340" $(OPENROAD) $(FLOW_DIR)/image.tcl

final-images: runs/cda_channel_final.png runs/cda_top_final.png runs/cda_top_bridges.png runs/cda_channel_grid.png
.PHONY: final-images

# The release 1.1 ECO's area of the spine with only the wires of the nets
# that the ECO routed anew, over the cells.
runs/cda_top_eco_area.png: $(ECO_LEVEL)/6_final.def $(ECO_LEVEL)/eco_merged.def scripts/def_select_nets.py $(FLOW_DIR)/image.tcl
	python3 scripts/def_select_nets.py $(ECO_LEVEL)/6_final.def --nets $(ECO_LEVEL)/eco_new_wires.txt \
	  --out $(ECO_LEVEL)/eco_area.def
	FLOW_DIR=$(FLOW_DIR) DESIGN=cda_top DEF=$(ECO_LEVEL)/eco_area.def IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  IMAGE_AREA="1040 150 2000 330" $(OPENROAD) $(FLOW_DIR)/image.tcl

# CONTINUOUS INTEGRATION
# Function and coverage of the RTL, both levels laid out to the final database
# with the floorplan, layout and gate-level checks and their failing cases,
# equivalence of the final partition netlist with the RTL, and the early
# constraint checks. Any failing step fails the target. The sign-off runs of
# the two levels take too long for it and run in `make signoff`.
ci-function:
	signoff run signoff/cda_top.toml --only lock,design,bench,mutants,coverage

# The bench, mutants and coverage of release 1.1's patched RTL, bench and model.
ci-function-eco: $(BUILD)/eco/design.json
	signoff run signoff/cda_top_eco.toml --only lock,design,bench,mutants,coverage

# The partition's configuration at 115 MHz: lock, design and the bench
ci-function-channel:
	signoff run signoff/cda_channel.toml --only lock,design,bench --out $(BUILD)/ci_channel

# The 125 MHz grade's configurations: lock, design and the bench at the
# grade's clock
ci-function-g125: g125-src
	signoff run signoff/cda_channel_g125.toml --only lock,design,bench --out $(BUILD)/ci_g125/cda_channel
	signoff run signoff/cda_top_g125.toml --only lock,design,bench --out $(BUILD)/ci_g125/cda_top

ci-flow: check-floorplan-cda_channel check-layout-cda_channel check-layout-cda_top
.PHONY: ci-flow

ci-early-cda_channel: $(BUILD)/cda_channel/3_3_place.odb
	signoff run signoff/cda_channel.toml --early $(BUILD)/cda_channel/3_3_place.def

ci-early-cda_top: $(BUILD)/cda_top/1_synth.v cda_channel-views
	signoff run signoff/cda_top.toml --early $(BUILD)/cda_top/1_synth.v

ci: tools-check ci-function ci-function-eco ci-function-channel ci-function-g125 bench-partition ci-flow check-floorplan-bad check-layout-bad gatesim gatesim-bad \
  cda_channel-equiv_flow ci-early-cda_channel ci-early-cda_top
.PHONY: ci ci-function ci-function-eco ci-function-channel ci-function-g125 ci-early-cda_channel ci-early-cda_top

# SIGN-OFF
# Both levels from the RTL to GDS, the sign-off command on each, the
# partition first since the top's run needs its verdict, then the project's
# own checks of what the command does not measure. Each step writes its log
# under build/signoff_logs. Every own check runs, and any failure fails the
# target.
SIGNOFF_LOGS := $(BUILD)/signoff_logs
SIGNOFF_JOBS ?= 8
SIGNOFF_FLAGS ?=
OWN_CHECKS := check-layout-cda_channel check-layout-cda_top check-layout-bad gatesim gatesim-bad \
  flat-timing flat-timing-bad power-idle power-idle-bad check-kit-offgrid check-kit-offgrid-bad

# The released databases of both levels from the RTL, and the release 1.1
# ECO on the top's.
signoff-layouts: cda_channel-gds cda_channel-views cda_top-gds eco-layout eco-synth final-images \
    runs/cda_top_eco_area.png views-built
.PHONY: signoff-layouts

signoff-cda_channel: signoff-layouts
	@mkdir -p $(SIGNOFF_LOGS)
	signoff run signoff/cda_channel.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) 2>&1 | tee $(SIGNOFF_LOGS)/cda_channel.log; \
	  test $${PIPESTATUS[0]} -eq 0

# The top of release 1.0, as released, by a target of its own.
signoff-cda_top: signoff-cda_channel
	signoff run signoff/cda_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) 2>&1 | tee $(SIGNOFF_LOGS)/cda_top.log; \
	  test $${PIPESTATUS[0]} -eq 0

signoff-cda_top_eco: signoff-cda_channel
	signoff run signoff/cda_top_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) 2>&1 | tee $(SIGNOFF_LOGS)/cda_top_eco.log; \
	  test $${PIPESTATUS[0]} -eq 0

signoff-own: signoff-layouts
	@mkdir -p $(SIGNOFF_LOGS)
	failed=0; for check in $(OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check > $(SIGNOFF_LOGS)/$$check.log 2>&1; then \
	    echo "pass  $$check"; else echo "FAIL  $$check, see $(SIGNOFF_LOGS)/$$check.log"; failed=1; fi; \
	done; exit $$failed

# The same checks on the release 1.1 ECO layout of the top, with the partition
# as released. A metal ECO keeps the top's placement and scan chains, so the
# chains and the placed top of the layout's failing cases are still read from
# cda_top. The results go to a folder of their own, which keeps the release
# 1.0 results and their dates apart.
ECO_CHECKS := $(BUILD)/eco_checks
ECO_SIGNOFF ?= $(BUILD)/signoff/cda_top_eco
OWN_CHECKS_ECO := $(OWN_CHECKS)
ECO_OWN_INPUTS := $(addprefix $(ECO_LEVEL)/6_final.,def v spef gds)
ECO_OWN_SETTINGS := LAYOUT_DEF_cda_top=$(ECO_LEVEL)/6_final.def LAYOUT_CHECKS=$(ECO_CHECKS)/layout_checks \
  GATESIM_TOP_NETLIST=$(ECO_LEVEL)/6_final.v GATESIM_DIR=$(ECO_CHECKS)/gatesim \
  FLAT_TOP_NETLIST=$(ECO_LEVEL)/6_final.v FLAT_TOP_FLOW_SPEF=$(ECO_LEVEL)/6_final.spef \
  FLAT_TOP_SIGNOFF=$(ECO_SIGNOFF) FLAT_TIMING=$(ECO_CHECKS)/flat_timing \
  POWER_TOP_NETLIST=$(ECO_LEVEL)/6_final.v POWER_TOP_DEF=$(ECO_LEVEL)/6_final.def \
  POWER_TOP_SPEF=$(ECO_LEVEL)/6_final.spef POWER_DIR=$(ECO_CHECKS)/power \
  KIT_OFFGRID_GDS=$(ECO_LEVEL)/6_final.gds

signoff-own-eco: cda_channel-gds cda_channel-views cda_top-gds $(ECO_OWN_INPUTS)
	@mkdir -p $(SIGNOFF_LOGS)/eco
	failed=0; for check in $(OWN_CHECKS_ECO); do \
	  start=$$SECONDS; \
	  if $(MAKE) --no-print-directory $$check $(ECO_OWN_SETTINGS) > $(SIGNOFF_LOGS)/eco/$$check.log 2>&1; then \
	    echo "pass  $$check, $$((SECONDS - start)) s"; \
	  else echo "FAIL  $$check, see $(SIGNOFF_LOGS)/eco/$$check.log"; failed=1; fi; \
	done; exit $$failed
.PHONY: signoff-own-eco

# Release 1.1: the partition and the ECO top, then every own check on the
# ECO layout.
signoff: signoff-cda_top_eco
	$(MAKE) --no-print-directory signoff-own-eco
.PHONY: signoff signoff-cda_channel signoff-cda_top signoff-cda_top_eco signoff-own

# Short excerpts of the reports for the record: each check's verdict line and
# first findings, the figures and the verdict of each level, and the summaries
# of the own checks. The logs are read from build/signoff_logs, <level>.log
# for the whole run of make signoff and <level>_release.log for a release run,
# and each excerpt names its log by that place in the build folder. A log
# written elsewhere is copied there first. EXCERPT_COMMIT names the commit
# that an older build was made from.
EXCERPT_COMMIT ?= $$(git rev-parse --short HEAD)
define signoff_excerpt
test -f $(SIGNOFF_LOGS)/$(2).log
{ echo "Excerpt of a whole sign-off run of $(1), written by make signoff-excerpts"; \
  echo "from build/signoff_logs/$(2).log at commit $(EXCERPT_COMMIT)."; echo; \
  grep -E '^(PASS|FAIL|OPEN|N/A|SIGNOFF|figures)|^        (fail|error) ' $(SIGNOFF_LOGS)/$(2).log | cut -c1-400; } \
  > runs/signoff/$(2).txt
endef

signoff-excerpts:
	@mkdir -p runs/signoff
	$(call signoff_excerpt,cda_channel,cda_channel)
	$(call signoff_excerpt,cda_top,cda_top)
	{ echo "Own checks, written by make signoff-excerpts at commit $(EXCERPT_COMMIT)."; echo; \
	  cat $(BUILD)/layout_checks/cda_channel.rpt $(BUILD)/layout_checks/cda_top.rpt | grep -E '^(pass|FAIL)'; echo; \
	  cat $(BUILD)/layout_checks/kit_offgrid.rpt; echo; \
	  cat $(BUILD)/flat_timing/summary.txt; echo; \
	  grep -hE '^(full load|idle|idle/full|POWER)' $(BUILD)/power/6_final/check/*.log | sort -u; echo; \
	  grep -hE 'GATESIM (PASS|FAIL)' $(filter-out $(BUILD)/gatesim/bad%,$(wildcard $(BUILD)/gatesim/*.log)); \
	} > runs/signoff/own_checks.txt

signoff-excerpts-release:
	@mkdir -p runs/signoff
	$(call signoff_excerpt,cda_channel,cda_channel_release)
	$(call signoff_excerpt,cda_top,cda_top_release)

# Release 1.1: the ECO's whole run and release run, and the own checks on the
# ECO layout.
signoff-excerpts-eco:
	@mkdir -p runs/signoff
	$(call signoff_excerpt,cda_channel,cda_channel)
	$(call signoff_excerpt,cda_top_eco,cda_top_eco)
	$(if $(wildcard $(SIGNOFF_LOGS)/cda_channel_release.log),$(call signoff_excerpt,cda_channel,cda_channel_release))
	$(if $(wildcard $(SIGNOFF_LOGS)/cda_top_eco_release.log),$(call signoff_excerpt,cda_top_eco,cda_top_eco_release))
	{ echo "Own checks on the release 1.1 ECO layout, written by make signoff-excerpts-eco at commit $(EXCERPT_COMMIT)."; echo; \
	  cat $(ECO_CHECKS)/layout_checks/cda_channel.rpt $(ECO_CHECKS)/layout_checks/cda_top.rpt | grep -E '^(pass|FAIL)'; echo; \
	  cat $(ECO_CHECKS)/layout_checks/kit_offgrid.rpt; echo; \
	  cat $(ECO_CHECKS)/flat_timing/summary.txt; echo; \
	  grep -hE '^(full load|idle|idle/full|POWER)' $(ECO_CHECKS)/power/check/*.log | sort -u; echo; \
	  grep -hE 'GATESIM (PASS|FAIL)' $(filter-out $(ECO_CHECKS)/gatesim/bad%,$(wildcard $(ECO_CHECKS)/gatesim/*.log)); \
	} > runs/signoff/own_checks_eco.txt
.PHONY: signoff-excerpts signoff-excerpts-release signoff-excerpts-eco

# HAND-OFF VIEWS
# What chip integration reads, for both levels, into build/handoff/<level>:
# the filled GDS, the abstract with its read-back check, the timing views, the
# netlists, the parasitics and constraints, the timing reports of every mode
# and corner, and the drop, fill, spare and decap reports. Every step reads
# only the level's final layout, its views and the sign-off's drop results.
HANDOFF := $(BUILD)/handoff
HANDOFF_LEVELS := cda_channel cda_top
HANDOFF_MODES := func shift mbist
HANDOFF_CORNERS := slow typ fast
comma := ,
CORNER_NAME_slow := slow_1p08V_125C
CORNER_NAME_typ := typ_1p20V_25C
CORNER_NAME_fast := fast_1p32V_m40C
CAP_SCALE_slow := 1.12
CAP_SCALE_typ := 1.0
CAP_SCALE_fast := 0.88

# The layout that each level's views are built from, and sign-off's whole run
# of it: for the top, the release 1.1 ECO. The released 1.0 top is
# HANDOFF_FROM_cda_top=build/cda_top SIGNOFF_RUN_cda_top=build/signoff/cda_top.
HANDOFF_FROM_cda_channel ?= $(BUILD)/cda_channel
HANDOFF_FROM_cda_top ?= $(ECO_LEVEL)
SIGNOFF_RUN_cda_channel ?= $(BUILD)/signoff/cda_channel
SIGNOFF_RUN_cda_top ?= $(BUILD)/signoff/cda_top_eco

handoff_env = FLOW_DIR=$(FLOW_DIR) DESIGN=$(1) RESULTS=$(HANDOFF_FROM_$(1))

# The tools' own first line gives way to one that names the project's
# generator, in the format's comment syntax.
define with_header
{ echo '$(3)'; sed '1{/generated-by/d}' $(1); } > $(2)
endef

# Sign-off's extraction of the level at the corner where sign-off ran on this
# layout, else the flow's own extraction with the capacitance scaled as
# sign-off reads that corner.
handoff_signoff_spef = $(SIGNOFF_RUN_$(1))/parasitics/$(CORNER_NAME_$(2)).spef
handoff_same_layout = cmp -s $(SIGNOFF_RUN_$(1))/layout/final.def $(HANDOFF_FROM_$(1))/6_final.def

define handoff_level
$(HANDOFF)/$(1)/gds/$(1).gds: $(HANDOFF_FROM_$(1))/6_final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/netlist/$(1).v $(HANDOFF)/$(1)/netlist/$(1)_pg.v &: $(HANDOFF_FROM_$(1))/6_final.odb $(FLOW_DIR)/handoff_views.tcl
	@mkdir -p $$(@D) $(HANDOFF_FROM_$(1))/logs
	$(call handoff_env,$(1)) VIEW=netlist TARGET=$(HANDOFF)/$(1)/netlist/$(1).v \
	  TARGET_PG=$(HANDOFF)/$(1)/netlist/$(1)_pg.v $(PNR_RUN) $(FLOW_DIR)/handoff_views.tcl \
	  > $(HANDOFF_FROM_$(1))/logs/handoff_netlist.log 2>&1 || (tail -20 $(HANDOFF_FROM_$(1))/logs/handoff_netlist.log; false)

$(HANDOFF)/$(1)/lef/$(1).lef: $(HANDOFF_FROM_$(1))/views/$(1).lef
	@mkdir -p $$(@D)
	$$(call with_header,$$<,$$@,# $(1) abstract from $(HANDOFF_FROM_$(1))/6_final.odb$$(comma) written by make handoff)

$(HANDOFF)/$(1)/reports/$(1)_lef_check.rpt: $(HANDOFF)/$(1)/lef/$(1).lef $(HANDOFF_FROM_$(1))/6_final.def scripts/handoff_lef_check.tcl
	@mkdir -p $$(@D)
	FLOW_DIR=$(FLOW_DIR) DESIGN=$(1) LEF=$$< DEF=$(HANDOFF_FROM_$(1))/6_final.def REPORT=$$@.tmp \
	  $(OPENROAD) scripts/handoff_lef_check.tcl > $$@.tmp 2>&1 || (cat $$@.tmp; false)
	grep -E '^(pass|FAIL|LEF check)' $$@.tmp > $$@
	mv $$@_test.v $(HANDOFF)/$(1)/reports/$(1)_lef_check_test.v
	rm $$@.tmp
	cat $$@

$(HANDOFF)/$(1)/reports/$(1)_spares.rpt $(HANDOFF)/$(1)/reports/$(1)_decap.rpt &: $(HANDOFF_FROM_$(1))/6_final.def \
    scripts/handoff_layout.tcl
	@mkdir -p $$(@D) $(HANDOFF_FROM_$(1))/logs
	FLOW_DIR=$(FLOW_DIR) DESIGN=$(1) DEF=$(HANDOFF_FROM_$(1))/6_final.def SPARE_REPORT=$(HANDOFF)/$(1)/reports/$(1)_spares.rpt \
	  DECAP_REPORT=$(HANDOFF)/$(1)/reports/$(1)_decap.rpt $(OPENROAD) scripts/handoff_layout.tcl \
	  > $(HANDOFF_FROM_$(1))/logs/handoff_layout.log 2>&1 || (tail -20 $(HANDOFF_FROM_$(1))/logs/handoff_layout.log; false)
	head -2 $(HANDOFF)/$(1)/reports/$(1)_spares.rpt | tail -1
	sed -n 2p $(HANDOFF)/$(1)/reports/$(1)_decap.rpt

$(HANDOFF)/$(1)/reports/$(1)_fill.rpt: $(HANDOFF)/$(1)/gds/$(1).gds scripts/handoff_fill.py
	@mkdir -p $$(@D)
	$(PYTHON_EXE) scripts/handoff_fill.py $$< --report $$@ --threads $(THREADS) > /dev/null
	tail -1 $$@

# The drop results must be of this layout: sign-off keeps the DEF that it read.
$(HANDOFF)/$(1)/reports/$(1)_ir_summary.txt: $(SIGNOFF_RUN_$(1))/ir/VDD.voltage.csv \
    $(SIGNOFF_RUN_$(1))/ir/VSS.voltage.csv $(HANDOFF_FROM_$(1))/6_final.def scripts/handoff_ir.py
	@mkdir -p $$(@D)
	$(call handoff_same_layout,$(1)) || { echo "$(1): sign-off's drop was run on another layout"; exit 1; }
	for net in VDD VSS; do cp $(SIGNOFF_RUN_$(1))/ir/$$$$net.log $(HANDOFF)/$(1)/reports/$(1)_$$$$net.log; done
	QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) scripts/handoff_ir.py $(SIGNOFF_RUN_$(1))/ir --design $(1) \
	  --out $(HANDOFF)/$(1)/reports > /dev/null
	grep -E '^V(DD|SS): solver' $$@

HANDOFF_FILES_$(1) := $(HANDOFF)/$(1)/gds/$(1).gds $(HANDOFF)/$(1)/netlist/$(1).v $(HANDOFF)/$(1)/netlist/$(1)_pg.v \
  $(HANDOFF)/$(1)/lef/$(1).lef $(HANDOFF)/$(1)/reports/$(1)_lef_check.rpt \
  $(HANDOFF)/$(1)/reports/$(1)_spares.rpt $(HANDOFF)/$(1)/reports/$(1)_decap.rpt \
  $(HANDOFF)/$(1)/reports/$(1)_fill.rpt $(HANDOFF)/$(1)/reports/$(1)_ir_summary.txt
endef

define handoff_corner
$(HANDOFF)/$(1)/spef/$(1)_$(CORNER_NAME_$(2)).spef: $(HANDOFF_FROM_$(1))/6_final.spef $(HANDOFF_FROM_$(1))/6_final.def \
    $(wildcard $(call handoff_signoff_spef,$(1),$(2))) scripts/spef_scale.py
	@mkdir -p $$(@D)
	if test -f $(call handoff_signoff_spef,$(1),$(2)) && $(call handoff_same_layout,$(1)); then \
	  cp $(call handoff_signoff_spef,$(1),$(2)) $$@; \
	  echo "$$(@F): sign-off's extraction ($(call handoff_signoff_spef,$(1),$(2)))" > $$(basename $$@).source.txt; \
	else \
	  $(PYTHON_EXE) scripts/spef_scale.py $(HANDOFF_FROM_$(1))/6_final.spef $(CAP_SCALE_$(2)) $$@; \
	  echo "$$(@F): the flow's extraction ($(HANDOFF_FROM_$(1))/6_final.spef), capacitance times $(CAP_SCALE_$(2))" \
	    > $$(basename $$@).source.txt; \
	fi
	cat $$(basename $$@).source.txt

HANDOFF_FILES_$(1) += $(HANDOFF)/$(1)/spef/$(1)_$(CORNER_NAME_$(2)).spef \
  $(HANDOFF)/$(1)/lib/$(1)_$(CORNER_NAME_$(2)).lib
endef

# The flow's extraction with the capacitance scaled as sign-off reads each
# corner, for what is built ahead of sign-off.
define flow_spef
$(HANDOFF_FROM_$(1))/views/$(1)_$(CORNER_NAME_$(2)).spef: $(HANDOFF_FROM_$(1))/6_final.spef scripts/spef_scale.py
	@mkdir -p $$(@D)
	$(PYTHON_EXE) scripts/spef_scale.py $$< $(CAP_SCALE_$(2)) $$@
endef

# Each mode's constraints as plain SDC, written by the timer after it read the
# project's constraints with the mode set, so every port delay names its
# reference register. The session reads the flow's extraction at the slow and
# fast corners, not sign-off's, so that the file is the same before and after
# a sign-off run and can be held equal to the committed copy.
define handoff_mode
$(HANDOFF)/$(1)/sdc/$(1)_$(2).sdc: $(HANDOFF_FROM_$(1))/6_final.odb $(SDC_$(1)) $(FLOW_DIR)/handoff_sdc.tcl \
    $(HANDOFF_FROM_$(1))/views/$(1)_$(CORNER_NAME_slow).spef $(HANDOFF_FROM_$(1))/views/$(1)_$(CORNER_NAME_fast).spef \
    $(if $(filter cda_top,$(1)),$(foreach corner,slow fast,$(HANDOFF_FROM_cda_channel)/views/cda_channel_$(CORNER_NAME_$(corner)).lib))
	@mkdir -p $$(@D) $(HANDOFF_FROM_$(1))/logs
	$(call handoff_env,$(1)) SIGNOFF_MODE=$(2) CORNER=both SDC=$(SDC_$(1)) \
	  SPEF_SLOW=$(HANDOFF_FROM_$(1))/views/$(1)_$(CORNER_NAME_slow).spef \
	  SPEF_FAST=$(HANDOFF_FROM_$(1))/views/$(1)_$(CORNER_NAME_fast).spef \
	  TARGET=$$@.tmp $(PNR_RUN) $(FLOW_DIR)/handoff_sdc.tcl \
	  > $(HANDOFF_FROM_$(1))/logs/handoff_sdc_$(2).log 2>&1 || (tail -20 $(HANDOFF_FROM_$(1))/logs/handoff_sdc_$(2).log; false)
	$$(call with_header,$$@.tmp,$$@,# $(1) constraints of mode $(2) from $(SDC_$(1)) on $(HANDOFF_FROM_$(1))/6_final.odb$$(comma) written by make handoff)
	rm $$@.tmp

HANDOFF_FILES_$(1) += $(HANDOFF)/$(1)/sdc/$(1)_$(2).sdc
endef

# One session a mode and corner, with that corner's parasitics and the
# project's constraints read as sign-off reads them.
define handoff_timing
$(HANDOFF)/$(1)/timing/$(2)_$(CORNER_NAME_$(3)).summary.rpt: $(HANDOFF_FROM_$(1))/6_final.odb \
    $(SDC_$(1)) $(HANDOFF)/$(1)/spef/$(1)_$(CORNER_NAME_$(3)).spef $(FLOW_DIR)/handoff_timing.tcl \
    $(if $(filter cda_top,$(1)),$(HANDOFF_FROM_cda_channel)/views/cda_channel_$(CORNER_NAME_$(3)).lib)
	@mkdir -p $$(@D) $(HANDOFF_FROM_$(1))/logs
	$(call handoff_env,$(1)) SIGNOFF_MODE=$(2) CORNER=$(3) SDC=$(SDC_$(1)) \
	  SPEF=$(HANDOFF)/$(1)/spef/$(1)_$(CORNER_NAME_$(3)).spef REPORT_DIR=$$(@D) $(PNR_RUN) $(FLOW_DIR)/handoff_timing.tcl \
	  > $(HANDOFF_FROM_$(1))/logs/handoff_$(2)_$(3).log 2>&1 || (tail -20 $(HANDOFF_FROM_$(1))/logs/handoff_$(2)_$(3).log; false)
	grep -E '^worst slack' $$@ | paste -sd' ' | sed 's/^/$(1) $(2) $(3): /'

HANDOFF_FILES_$(1) += $(HANDOFF)/$(1)/timing/$(2)_$(CORNER_NAME_$(3)).summary.rpt
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))
$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_corner,$(level),$(corner)))))
$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call flow_spef,$(level),$(corner)))))
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_mode,$(level),$(mode)))))
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_timing,$(level),$(mode),$(corner))))))

# The partition's views are those that the top was built and signed with.
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(HANDOFF)/cda_channel/lib/cda_channel_$(CORNER_NAME_$(corner)).lib: \
  $(HANDOFF_FROM_cda_channel)/views/cda_channel_$(CORNER_NAME_$(corner)).lib ; \
  @mkdir -p $$(@D) && $$(call with_header,$$<,$$@,/* cda_channel timing view at $(CORNER_NAME_$(corner)) from \
$(HANDOFF_FROM_cda_channel)/6_final.odb$$(comma) written by flow/views.tcl and make handoff */)))

# The top's abstract and timing views, written as the partition's are, one
# corner a session. Each corner's view takes the flow's extraction with the
# capacitance scaled as sign-off reads that corner, not sign-off's own
# extraction: the views are built ahead of sign-off, which holds the committed
# copies equal to them.
$(HANDOFF_FROM_cda_top)/views/cda_top.lef: $(HANDOFF_FROM_cda_top)/6_final.odb $(FLOW_DIR)/handoff_views.tcl
	@mkdir -p $(@D) $(HANDOFF_FROM_cda_top)/logs
	$(call handoff_env,cda_top) VIEW=lef TARGET=$@ $(PNR_RUN) $(FLOW_DIR)/handoff_views.tcl \
	  > $(HANDOFF_FROM_cda_top)/logs/views_lef.log 2>&1 || (tail -20 $(HANDOFF_FROM_cda_top)/logs/views_lef.log; false)

define top_view
$(HANDOFF_FROM_cda_top)/views/cda_top_$(CORNER_NAME_$(1)).lib: $(HANDOFF_FROM_cda_top)/6_final.odb $(SDC_cda_top) \
    $(HANDOFF_FROM_cda_top)/views/cda_top_$(CORNER_NAME_$(1)).spef \
    $(HANDOFF_FROM_cda_channel)/views/cda_channel_$(CORNER_NAME_$(1)).lib $(FLOW_DIR)/handoff_views.tcl
	@mkdir -p $$(@D) $(HANDOFF_FROM_cda_top)/logs
	$(call handoff_env,cda_top) VIEW=lib CORNER=$(1) SDC=$(SDC_cda_top) \
	  SPEF=$(HANDOFF_FROM_cda_top)/views/cda_top_$(CORNER_NAME_$(1)).spef TARGET=$$@ $(PNR_RUN) $(FLOW_DIR)/handoff_views.tcl \
	  > $(HANDOFF_FROM_cda_top)/logs/views_$(1).log 2>&1 || (tail -20 $(HANDOFF_FROM_cda_top)/logs/views_$(1).log; false)

$(HANDOFF)/cda_top/lib/cda_top_$(CORNER_NAME_$(1)).lib: $(HANDOFF_FROM_cda_top)/views/cda_top_$(CORNER_NAME_$(1)).lib
	@mkdir -p $$(@D)
	$$(call with_header,$$<,$$@,/* cda_top timing view at $(CORNER_NAME_$(1)) from $(HANDOFF_FROM_cda_top)/6_final.odb$$(comma) \
written by flow/handoff_views.tcl and make handoff */)
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call top_view,$(corner))))

HANDOFF_FILES := $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_FILES_$(level)))

$(HANDOFF)/MANIFEST.txt: $(HANDOFF_FILES) scripts/handoff_manifest.py
	$(PYTHON_EXE) scripts/handoff_manifest.py $(HANDOFF) --commit $$(git rev-parse --short HEAD) --expect $(HANDOFF_FILES)

handoff: $(HANDOFF)/MANIFEST.txt
.PHONY: handoff

# Each damaged input must fail its check: an abstract with one fault of each
# kind, a GDS without its Metal3 fill, and a manifest missing one file.
HANDOFF_BAD := $(HANDOFF)_bad
HANDOFF_LEF_FAULTS := pins outline obstructions supplies

handoff-bad: $(HANDOFF)/cda_top/lef/cda_top.lef $(HANDOFF)/cda_channel/gds/cda_channel.gds $(HANDOFF)/MANIFEST.txt
	@mkdir -p $(HANDOFF_BAD)
	$(PYTHON_EXE) tests/cases/lef_bad.py $(HANDOFF)/cda_top/lef/cda_top.lef $(HANDOFF_BAD)
	for item in $(HANDOFF_LEF_FAULTS); do \
	  ! FLOW_DIR=$(FLOW_DIR) DESIGN=cda_top LEF=$(HANDOFF_BAD)/$$item.lef DEF=$(HANDOFF_FROM_cda_top)/6_final.def \
	    REPORT=$(HANDOFF_BAD)/$$item.rpt $(OPENROAD) scripts/handoff_lef_check.tcl > $(HANDOFF_BAD)/$$item.rpt 2>&1 || exit 1; \
	  grep -E "^FAIL  $$item:" $(HANDOFF_BAD)/$$item.rpt || exit 1; \
	done
	$(PYTHON_EXE) tests/cases/fill_bad.py $(HANDOFF)/cda_channel/gds/cda_channel.gds $(HANDOFF_BAD)/cda_channel.gds
	$(PYTHON_EXE) scripts/handoff_fill.py $(HANDOFF_BAD)/cda_channel.gds --report $(HANDOFF_BAD)/fill.rpt \
	  --threads $(THREADS) > /dev/null
	grep -E '^Metal3 .* FAIL$$' $(HANDOFF_BAD)/fill.rpt
	grep -E '^density of cda_channel: FAIL' $(HANDOFF_BAD)/fill.rpt
	rm -rf $(HANDOFF_BAD)/manifest && cp -r $(HANDOFF)/cda_channel/reports $(HANDOFF_BAD)/manifest
	! $(PYTHON_EXE) scripts/handoff_manifest.py $(HANDOFF_BAD)/manifest \
	  --expect $(HANDOFF_BAD)/manifest/cda_channel_fill.rpt $(HANDOFF_BAD)/manifest/cda_channel_absent.rpt \
	  > $(HANDOFF_BAD)/manifest.log 2>&1
	grep -E '^FAIL  missing or empty: .*cda_channel_absent.rpt' $(HANDOFF_BAD)/manifest.log
.PHONY: handoff-bad

# CONSTRAINT READ-BACK
# Each mode's plain constraints are read into a fresh session of the timer
# that sign-off uses, with the hand-off netlist, parasitics and timing views,
# as chip integration reads them, at the slow and the fast corner. The worst
# setup and hold slack must come within 5 ps of those of sign-off's whole run
# of the layout. A session that stops, a line that does not read and a missing
# figure fail.
STA ?= sta -no_splash -threads $(THREADS) -exit
SIGNOFF_REPORT_cda_channel ?= $(SIGNOFF_RUN_cda_channel)/report.json
SIGNOFF_REPORT_cda_top ?= $(SIGNOFF_RUN_cda_top)/report.json
SDC_CHECK := $(BUILD)/handoff_sdc_check
SDC_CHECK_BAD := $(BUILD)/handoff_sdc_check_bad
SDC_CHECK_CORNERS := slow fast
SDC_CHECK_TOLERANCE_PS := 5
# The kit's fast SRAM views are characterized at -55 C.
SRAM_CORNER_NAME_slow := slow_1p08V_125C
SRAM_CORNER_NAME_fast := fast_1p32V_m55C

define newline


endef

sdc_check_libs = $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(CORNER_NAME_$(2)).lib \
  $(foreach macro,$(MACROS_$(1)),$(KIT_REF)/sg13g2_sram/lib/$(macro)_$(SRAM_CORNER_NAME_$(2)).lib) \
  $(foreach block,$(PARTITIONS_$(1)),$(HANDOFF)/$(block)/lib/$(block)_$(CORNER_NAME_$(2)).lib)
sdc_check_inputs = $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF)/$(level)/netlist/$(level).v \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(level)/sdc/$(level)_$(mode).sdc) \
  $(foreach corner,$(SDC_CHECK_CORNERS),$(HANDOFF)/$(level)/spef/$(level)_$(CORNER_NAME_$(corner)).spef \
    $(HANDOFF)/$(level)/lib/$(level)_$(CORNER_NAME_$(corner)).lib))
sdc_check_reports = $(foreach level,$(HANDOFF_LEVELS),--report $(level)=$(SIGNOFF_REPORT_$(level)))

# One session: level, mode, corner, constraints, results folder. A session
# that stops leaves no figures, which the comparison then fails.
define sdc_readback
DESIGN=$(1) MODE=$(2) CORNER=$(CORNER_NAME_$(3)) LIBS="$(strip $(call sdc_check_libs,$(1),$(3)))" \
  NETLIST=$(HANDOFF)/$(1)/netlist/$(1).v SPEF=$(HANDOFF)/$(1)/spef/$(1)_$(CORNER_NAME_$(3)).spef SDC=$(4) \
  RESULT=$(5)/$(1)_$(2)_$(CORNER_NAME_$(3)).txt $(STA) scripts/handoff_sdc_check.tcl \
  > $(5)/$(1)_$(2)_$(CORNER_NAME_$(3)).log 2>&1 || tail -3 $(5)/$(1)_$(2)_$(CORNER_NAME_$(3)).log
endef

handoff-sdc-check: $(sdc_check_inputs) scripts/handoff_sdc_check.tcl scripts/handoff_sdc_compare.py
	rm -rf $(SDC_CHECK) && mkdir -p $(SDC_CHECK)
	$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(SDC_CHECK_CORNERS),\
	  $(call sdc_readback,$(level),$(mode),$(corner),$(HANDOFF)/$(level)/sdc/$(level)_$(mode).sdc,$(SDC_CHECK))$(newline))))
	$(PYTHON_EXE) scripts/handoff_sdc_compare.py $(SDC_CHECK) --tolerance-ps $(SDC_CHECK_TOLERANCE_PS) \
	  $(sdc_check_reports) $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),\
	  $(foreach corner,$(SDC_CHECK_CORNERS),--case $(level):$(mode):$(CORNER_NAME_$(corner))))) \
	  | tee $(SDC_CHECK)/summary.txt; test $${PIPESTATUS[0]} -eq 0

# Two damaged constraints must fail: the partition's func with the clk period
# 1 ns longer, and the top's shift with an input delay on a port that does not
# exist.
HANDOFF_CLK_PERIOD ?= 8.6950
HANDOFF_BAD_PERIOD ?= 9.6950
handoff-sdc-check-bad: $(sdc_check_inputs) scripts/handoff_sdc_check.tcl scripts/handoff_sdc_compare.py
	rm -rf $(SDC_CHECK_BAD) && mkdir -p $(SDC_CHECK_BAD)
	sed 's/^create_clock -name clk -period $(HANDOFF_CLK_PERIOD) /create_clock -name clk -period $(HANDOFF_BAD_PERIOD) /' \
	  $(HANDOFF)/cda_channel/sdc/cda_channel_func.sdc > $(SDC_CHECK_BAD)/period.sdc
	grep -q '^create_clock -name clk -period $(HANDOFF_BAD_PERIOD) ' $(SDC_CHECK_BAD)/period.sdc
	{ cat $(HANDOFF)/cda_top/sdc/cda_top_shift.sdc; \
	  echo 'set_input_delay 1.0 -clock [get_clocks {clk}] [get_ports {smp_ready}]'; } > $(SDC_CHECK_BAD)/unmatched.sdc
	$(call sdc_readback,cda_channel,func,slow,$(SDC_CHECK_BAD)/period.sdc,$(SDC_CHECK_BAD))
	$(call sdc_readback,cda_top,shift,fast,$(SDC_CHECK_BAD)/unmatched.sdc,$(SDC_CHECK_BAD))
	! $(PYTHON_EXE) scripts/handoff_sdc_compare.py $(SDC_CHECK_BAD) --tolerance-ps $(SDC_CHECK_TOLERANCE_PS) \
	  $(sdc_check_reports) --case cda_channel:func:$(CORNER_NAME_slow) --case cda_top:shift:$(CORNER_NAME_fast) \
	  > $(SDC_CHECK_BAD)/summary.txt
	cat $(SDC_CHECK_BAD)/summary.txt
	grep -qE '^FAIL  cda_channel +func +$(CORNER_NAME_slow) ' $(SDC_CHECK_BAD)/summary.txt
	grep -qE '^FAIL  cda_top +shift +$(CORNER_NAME_fast) +: no read-back figures' $(SDC_CHECK_BAD)/summary.txt

.PHONY: handoff-sdc-check handoff-sdc-check-bad

# COMMITTED VIEWS
# The abstracts, timing views and constraints of both levels, as make handoff
# wrote them with their header lines, for a checkout that has no build.
VIEWS_DIR ?= views
HANDOFF_VIEWS := $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF)/$(level)/lef/$(level).lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(level)/lib/$(level)_$(CORNER_NAME_$(corner)).lib) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(level)/sdc/$(level)_$(mode).sdc))

# Sign-off holds the committed copies equal to these ([[rebuilt]] in both
# configurations), so make signoff builds them ahead of its runs.
views-built: $(HANDOFF_VIEWS)
.PHONY: views-built

handoff-views: $(HANDOFF_VIEWS)
	@mkdir -p $(VIEWS_DIR)
	cp $(HANDOFF_VIEWS) $(VIEWS_DIR)/
	head -qn1 $(addprefix $(VIEWS_DIR)/,$(notdir $(HANDOFF_VIEWS)))
.PHONY: handoff-views

# PARTITION VIEWS
# Each corner's timing view is written in a session of its own, since with both
# corners loaded the fast view would take the slow clock-to-output times.
VIEW_STAGE ?= 6_final

$(BUILD)/cda_channel/views/cda_channel.lef $(BUILD)/cda_channel/views/cda_channel_slow_1p08V_125C.lib &: \
    $(BUILD)/cda_channel/$(VIEW_STAGE).odb $(FLOW_DIR)/views.tcl
	@mkdir -p $(BUILD)/cda_channel/views
	$(call stage_env,cda_channel) VIEW_STAGE=$(VIEW_STAGE) CORNER=slow $(PNR_RUN) $(FLOW_DIR)/views.tcl \
	  > $(BUILD)/cda_channel/logs/views_slow.log 2>&1 || (tail -20 $(BUILD)/cda_channel/logs/views_slow.log; false)

$(BUILD)/cda_channel/views/cda_channel_fast_1p32V_m40C.lib: $(BUILD)/cda_channel/$(VIEW_STAGE).odb $(FLOW_DIR)/views.tcl
	@mkdir -p $(BUILD)/cda_channel/views
	$(call stage_env,cda_channel) VIEW_STAGE=$(VIEW_STAGE) CORNER=fast $(PNR_RUN) $(FLOW_DIR)/views.tcl \
	  > $(BUILD)/cda_channel/logs/views_fast.log 2>&1 || (tail -20 $(BUILD)/cda_channel/logs/views_fast.log; false)

$(BUILD)/cda_channel/views/cda_channel_typ_1p20V_25C.lib: $(BUILD)/cda_channel/$(VIEW_STAGE).odb $(FLOW_DIR)/views.tcl
	@mkdir -p $(BUILD)/cda_channel/views
	$(call stage_env,cda_channel) VIEW_STAGE=$(VIEW_STAGE) CORNER=typ $(PNR_RUN) $(FLOW_DIR)/views.tcl \
	  > $(BUILD)/cda_channel/logs/views_typ.log 2>&1 || (tail -20 $(BUILD)/cda_channel/logs/views_typ.log; false)

cda_channel-views: $(BUILD)/cda_channel/views/cda_channel.lef $(BUILD)/cda_channel/views/cda_channel_typ_1p20V_25C.lib \
    $(BUILD)/cda_channel/views/cda_channel_fast_1p32V_m40C.lib
.PHONY: cda_channel-views

$(BUILD)/cda_top/1_synth.v $(BUILD)/cda_top/2_1_floorplan.odb: \
    $(CHANNEL_VIEWS)/cda_channel.lef $(CHANNEL_VIEWS)/cda_channel_slow_1p08V_125C.lib

# The repairs from the clock tree on read the fast view as well.
$(BUILD)/cda_top/4_1_cts.odb: $(CHANNEL_VIEWS)/cda_channel_fast_1p32V_m40C.lib
