THREADS ?= 4
BUILD ?= build
FLOW_DIR := flow

include tools/tools.mk

PNR_RUN = $(PNR) -no_splash -threads $(THREADS) -exit
OPENROAD ?= openroad -no_splash -threads $(THREADS) -exit

export FLOW_DIR THREADS
export CHANNEL_VIEWS ?= $(BUILD)/cda_channel/views

LAYOUT_DEF_cda_channel ?= $(BUILD)/cda_channel/6_final.def
LAYOUT_DEF_cda_top ?= $(BUILD)/cda_top/6_final.def
LAYOUT_BAD_DEF ?= $(BUILD)/cda_top/3_3_place.def
include mk/layout_checks.mk
include tools/gatesim.mk
include mk/flat_timing.mk
include tools/power.mk

# STAGES
# One checkpoint a stage, as a database and a DEF: the DEF is what the open
# tools read, since they cannot read the router's database.
SDC_cda_channel ?= sdc/cda_channel.sdc
SDC_cda_top ?= sdc/cda_top.sdc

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

# CONTINUOUS INTEGRATION
# Function and coverage of the RTL, both levels laid out to the final database
# with the floorplan, layout and gate-level checks and their failing cases,
# equivalence of the final partition netlist with the RTL, and the early
# constraint checks. Any failing step fails the target. The sign-off runs of
# the two levels take too long for it and run in `make signoff`.
ci-function:
	signoff run signoff/cda_top.toml --only lock,design,bench,mutants,coverage

ci-flow: check-floorplan-cda_channel check-layout-cda_channel check-layout-cda_top
.PHONY: ci-flow

ci-early-cda_channel: $(BUILD)/cda_channel/3_3_place.odb
	signoff run signoff/cda_channel.toml --early $(BUILD)/cda_channel/3_3_place.def

ci-early-cda_top: $(BUILD)/cda_top/1_synth.v cda_channel-views
	signoff run signoff/cda_top.toml --early $(BUILD)/cda_top/1_synth.v

ci: tools-check ci-function ci-flow check-floorplan-bad check-layout-bad gatesim gatesim-bad \
  cda_channel-equiv_flow ci-early-cda_channel ci-early-cda_top
.PHONY: ci ci-function ci-early-cda_channel ci-early-cda_top

# SIGN-OFF
# Both levels from the RTL to GDS, the sign-off command on each, the
# partition first since the top's run needs its verdict, then the project's
# own checks of what the command does not measure. Each step writes its log
# under build/signoff_logs. Every own check runs, and any failure fails the
# target.
SIGNOFF_LOGS := $(BUILD)/signoff_logs
SIGNOFF_JOBS ?= 8
OWN_CHECKS := check-layout-cda_channel check-layout-cda_top check-layout-bad gatesim gatesim-bad \
  flat-timing flat-timing-bad power-idle power-idle-bad check-kit-offgrid check-kit-offgrid-bad

signoff-layouts: cda_channel-gds cda_channel-views cda_top-gds final-images
.PHONY: signoff-layouts

signoff-cda_channel: signoff-layouts
	@mkdir -p $(SIGNOFF_LOGS)
	signoff run signoff/cda_channel.toml -j $(SIGNOFF_JOBS) 2>&1 | tee $(SIGNOFF_LOGS)/cda_channel.log; \
	  test $${PIPESTATUS[0]} -eq 0

signoff-cda_top: signoff-cda_channel
	signoff run signoff/cda_top.toml -j $(SIGNOFF_JOBS) 2>&1 | tee $(SIGNOFF_LOGS)/cda_top.log; \
	  test $${PIPESTATUS[0]} -eq 0

signoff-own: signoff-layouts
	@mkdir -p $(SIGNOFF_LOGS)
	failed=0; for check in $(OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check > $(SIGNOFF_LOGS)/$$check.log 2>&1; then \
	    echo "pass  $$check"; else echo "FAIL  $$check, see $(SIGNOFF_LOGS)/$$check.log"; failed=1; fi; \
	done; exit $$failed

signoff: signoff-cda_top signoff-own
.PHONY: signoff signoff-cda_channel signoff-cda_top signoff-own

# Short excerpts of the reports for the record: each check's verdict line and
# first findings, the figures and the verdict of each level, and the summaries
# of the own checks. SIGNOFF_LOG_<level> names another log of a whole run.
SIGNOFF_LOG_cda_channel ?= $(SIGNOFF_LOGS)/cda_channel.log
SIGNOFF_LOG_cda_top ?= $(SIGNOFF_LOGS)/cda_top.log
define signoff_excerpt
{ echo "Excerpt of a whole sign-off run of $(1), written by make signoff-excerpts"; \
  echo "from $(2) at commit $$(git rev-parse --short HEAD)."; echo; \
  grep -E '^(PASS|FAIL|OPEN|N/A|SIGNOFF|figures)|^        (fail|error) ' $(2) | cut -c1-400; } \
  > runs/signoff/$(1).txt
endef

signoff-excerpts:
	@mkdir -p runs/signoff
	$(call signoff_excerpt,cda_channel,$(SIGNOFF_LOG_cda_channel))
	$(call signoff_excerpt,cda_top,$(SIGNOFF_LOG_cda_top))
	{ echo "Own checks, written by make signoff-excerpts at commit $$(git rev-parse --short HEAD)."; echo; \
	  cat $(BUILD)/layout_checks/cda_channel.rpt $(BUILD)/layout_checks/cda_top.rpt | grep -E '^(pass|FAIL)'; echo; \
	  cat $(BUILD)/layout_checks/kit_offgrid.rpt; echo; \
	  cat $(BUILD)/flat_timing/summary.txt; echo; \
	  grep -hE '^(full load|idle|idle/full|POWER)' $(BUILD)/power/6_final/check/*.log | sort -u; echo; \
	  grep -hE 'GATESIM (PASS|FAIL)' $(filter-out $(BUILD)/gatesim/bad%,$(wildcard $(BUILD)/gatesim/*.log)); \
	} > runs/signoff/own_checks.txt
.PHONY: signoff-excerpts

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
    $(BUILD)/cda_channel/views/cda_channel.lef $(BUILD)/cda_channel/views/cda_channel_slow_1p08V_125C.lib

# The repairs from the clock tree on read the fast view as well.
$(BUILD)/cda_top/4_1_cts.odb: $(BUILD)/cda_channel/views/cda_channel_fast_1p32V_m40C.lib
