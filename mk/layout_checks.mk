# LAYOUT CHECKS
# Utilization, channels, spares, decap and pins on a level's layout. The DEF
# defaults to the placed one until the final layout exists.
LAYOUT_DEF_cda_channel ?= $(BUILD)/cda_channel/3_3_place.def
LAYOUT_DEF_cda_top ?= $(BUILD)/cda_top/3_3_place.def
LAYOUT_CHECKS := $(BUILD)/layout_checks

define layout_check
check-layout-$(1): $(LAYOUT_DEF_$(1))
	@mkdir -p $(LAYOUT_CHECKS)
	FLOW_DIR=$(FLOW_DIR) DESIGN=$(1) SDC=$(SDC_$(1)) DEF=$(LAYOUT_DEF_$(1)) $(OPENROAD) scripts/check_layout.tcl \
	  2>&1 | tee $(LAYOUT_CHECKS)/$(1).rpt; test $$$${PIPESTATUS[0]} -eq 0
.PHONY: check-layout-$(1)
endef
$(eval $(call layout_check,cda_channel))
$(eval $(call layout_check,cda_top))

# Each case copies the base layout with one fault. The base is the top's
# layout with spare groups and decap added, and must pass the item that its
# case then fails, or the case proves nothing.
LAYOUT_BAD_DEF ?= $(LAYOUT_DEF_cda_top)
LAYOUT_BAD := $(LAYOUT_CHECKS)/bad
LAYOUT_BAD_ITEMS := utilization channels spares decap pins
LAYOUT_BAD_ENV = FLOW_DIR=$(FLOW_DIR) DESIGN=cda_top SDC=$(SDC_cda_top)

check-layout-bad: $(LAYOUT_BAD_DEF)
	@mkdir -p $(LAYOUT_BAD)
	$(LAYOUT_BAD_ENV) DEF=$(LAYOUT_BAD_DEF) BAD_DEF=$(LAYOUT_BAD)/base.def \
	  $(OPENROAD) tests/cases/layout_bad_base.tcl > $(LAYOUT_BAD)/base.log 2>&1
	$(LAYOUT_BAD_ENV) DEF=$(LAYOUT_BAD)/base.def $(OPENROAD) scripts/check_layout.tcl \
	  > $(LAYOUT_BAD)/base.rpt 2>&1 || true
	for item in $(LAYOUT_BAD_ITEMS); do \
	  $(LAYOUT_BAD_ENV) DEF=$(LAYOUT_BAD)/base.def BAD_DEF=$(LAYOUT_BAD)/$$item.def \
	    $(OPENROAD) tests/cases/layout_bad_$$item.tcl > $(LAYOUT_BAD)/$$item.log 2>&1 || exit 1; \
	  ! $(LAYOUT_BAD_ENV) DEF=$(LAYOUT_BAD)/$$item.def $(OPENROAD) scripts/check_layout.tcl \
	    > $(LAYOUT_BAD)/$$item.rpt 2>&1 || exit 1; \
	  grep -E "^(pass|FAIL)  $$item:" $(LAYOUT_BAD)/base.rpt $(LAYOUT_BAD)/$$item.rpt; \
	  grep -q "^pass  $$item:" $(LAYOUT_BAD)/base.rpt || exit 1; \
	  grep -q "^FAIL  $$item:" $(LAYOUT_BAD)/$$item.rpt || exit 1; \
	done
	grep -qE "^FAIL  pins: .* 1 off their edge.* 1 on a wrong layer.* 1 within .* 1 off the" $(LAYOUT_BAD)/pins.rpt
	$(MAKE) --no-print-directory check-layout-bad-rootgates
	$(MAKE) --no-print-directory check-layout-bad-used-spares
.PHONY: check-layout-bad

# The root gates are the partition's, so their case starts from its final
# layout and reads its parasitics, which still fit since no net changes.
LAYOUT_ROOT_ENV = FLOW_DIR=$(FLOW_DIR) DESIGN=cda_channel SDC=$(SDC_cda_channel) \
  SPEF=$(basename $(LAYOUT_DEF_cda_channel)).spef

check-layout-bad-rootgates: $(LAYOUT_DEF_cda_channel)
	@mkdir -p $(LAYOUT_BAD)
	$(LAYOUT_ROOT_ENV) DEF=$(LAYOUT_DEF_cda_channel) $(OPENROAD) scripts/check_layout.tcl \
	  > $(LAYOUT_BAD)/rootgates_base.rpt 2>&1 || true
	$(LAYOUT_ROOT_ENV) DEF=$(LAYOUT_DEF_cda_channel) BAD_DEF=$(LAYOUT_BAD)/rootgates.def \
	  $(OPENROAD) tests/cases/layout_bad_rootgates.tcl > $(LAYOUT_BAD)/rootgates.log 2>&1
	! $(LAYOUT_ROOT_ENV) DEF=$(LAYOUT_BAD)/rootgates.def $(OPENROAD) scripts/check_layout.tcl \
	  > $(LAYOUT_BAD)/rootgates.rpt 2>&1
	grep -E "^(pass|FAIL)  root-gates:" $(LAYOUT_BAD)/rootgates_base.rpt $(LAYOUT_BAD)/rootgates.rpt
	grep -q "^pass  root-gates:" $(LAYOUT_BAD)/rootgates_base.rpt
	grep -qE "^FAIL  root-gates: .* 1 beyond the distance" $(LAYOUT_BAD)/rootgates.rpt
	test "$$(grep -c '^FAIL' $(LAYOUT_BAD)/rootgates.rpt)" -eq 1
.PHONY: check-layout-bad-rootgates

# The top's root gates, where its settings name them (the 125 MHz grade). The
# gate is moved onto a spine cell 100 to 200 um from the clock pin, so that
# only the distance fails.
LAYOUT_TOP_ROOT_ENV = FLOW_DIR=$(FLOW_DIR) DESIGN=cda_top SDC=$(SDC_cda_top) \
  SPEF=$(basename $(LAYOUT_DEF_cda_top)).spef

check-layout-bad-rootgates-top: $(LAYOUT_DEF_cda_top)
	@mkdir -p $(LAYOUT_BAD)
	$(LAYOUT_TOP_ROOT_ENV) DEF=$(LAYOUT_DEF_cda_top) $(OPENROAD) scripts/check_layout.tcl \
	  > $(LAYOUT_BAD)/rootgates_top_base.rpt 2>&1 || true
	$(LAYOUT_TOP_ROOT_ENV) DEF=$(LAYOUT_DEF_cda_top) BAD_DEF=$(LAYOUT_BAD)/rootgates_top.def GATE_DISTANCE=100 \
	  $(OPENROAD) tests/cases/layout_bad_rootgates.tcl > $(LAYOUT_BAD)/rootgates_top.log 2>&1
	tail -2 $(LAYOUT_BAD)/rootgates_top.log
	! $(LAYOUT_TOP_ROOT_ENV) DEF=$(LAYOUT_BAD)/rootgates_top.def $(OPENROAD) scripts/check_layout.tcl \
	  > $(LAYOUT_BAD)/rootgates_top.rpt 2>&1
	grep -E "^(pass|FAIL)  root-gates:" $(LAYOUT_BAD)/rootgates_top_base.rpt $(LAYOUT_BAD)/rootgates_top.rpt
	grep -q "^pass  root-gates:" $(LAYOUT_BAD)/rootgates_top_base.rpt
	grep -qE "^FAIL  root-gates: .* 1 beyond the distance" $(LAYOUT_BAD)/rootgates_top.rpt
	test "$$(grep -c '^FAIL' $(LAYOUT_BAD)/rootgates_top.rpt)" -eq 1
.PHONY: check-layout-bad-rootgates-top

# Spares that an ECO wires in no longer count, so their case starts from the
# top's final layout, where the flow's groups stand on their tie nets. It uses
# up the gates of the group whose loss leaves a cell farthest from the next.
check-layout-bad-used-spares: $(LAYOUT_DEF_cda_top)
	@mkdir -p $(LAYOUT_BAD)
	$(LAYOUT_BAD_ENV) DEF=$(LAYOUT_DEF_cda_top) $(OPENROAD) scripts/check_layout.tcl \
	  > $(LAYOUT_BAD)/used_spares_base.rpt 2>&1 || true
	$(LAYOUT_BAD_ENV) DEF=$(LAYOUT_DEF_cda_top) BAD_DEF=$(LAYOUT_BAD)/used_spares.def \
	  $(OPENROAD) tests/cases/layout_bad_used_spares.tcl > $(LAYOUT_BAD)/used_spares.log 2>&1
	tail -1 $(LAYOUT_BAD)/used_spares.log
	! $(LAYOUT_BAD_ENV) DEF=$(LAYOUT_BAD)/used_spares.def $(OPENROAD) scripts/check_layout.tcl \
	  > $(LAYOUT_BAD)/used_spares.rpt 2>&1
	grep -E "^(pass|FAIL)  spares:" $(LAYOUT_BAD)/used_spares_base.rpt $(LAYOUT_BAD)/used_spares.rpt
	grep -q "^pass  spares:" $(LAYOUT_BAD)/used_spares_base.rpt
	grep -qE "^FAIL  spares: .* [1-9][0-9]* cells beyond, .* 0 without a flop or a gate.* 1 groups used up" \
	  $(LAYOUT_BAD)/used_spares.rpt
	test "$$(grep -c '^FAIL' $(LAYOUT_BAD)/used_spares.rpt)" -eq 1
.PHONY: check-layout-bad-used-spares

# CLOCK SLEW
# The slew at every pin of every clock tree on the final layout, in one
# session a mode and corner, against the max transition that the mode's
# constraints set. Each corner reads sign-off's extraction where sign-off ran
# on this layout (it keeps the DEF that it read), else the flow's with the
# capacitance scaled as sign-off reads that corner. A session that stops
# leaves a FAIL line of its own, so the others still run and the summary
# judges them all.
CLOCK_SLEW := $(LAYOUT_CHECKS)/clock_slew
CLOCK_SLEW_MODES := func shift mbist
CLOCK_SLEW_CORNERS := slow typ fast
CLOCK_SLEW_SIGNOFF_cda_channel ?= $(BUILD)/signoff/cda_channel
CLOCK_SLEW_SIGNOFF_cda_top ?= $(BUILD)/signoff/cda_top

# $(1) level, $(2) layout DEF, $(3) constraints, $(4) sign-off run, $(5) result
# folder, $(6) modes, $(7) corners
define clock_slew_sessions
	@mkdir -p $(strip $(5))
	for entry in $(foreach corner,$(strip $(7)),$(corner):$(CORNER_NAME_$(corner)):$(CAP_SCALE_$(corner))); do \
	  IFS=: read corner name scale <<< "$$entry"; \
	  signoff_spef=$(strip $(4))/parasitics/$$name.spef; \
	  if test -f $$signoff_spef && cmp -s $(strip $(4))/layout/final.def $(strip $(2)); then \
	    spef=$$signoff_spef; \
	  else \
	    spef=$(strip $(5))/$(strip $(1))_$$name.spef; \
	    $(PYTHON_EXE) scripts/spef_scale.py $(basename $(strip $(2))).spef $$scale $$spef > /dev/null 2>&1 || rm -f $$spef; \
	  fi; \
	  for mode in $(strip $(6)); do \
	    stem=$(strip $(5))/$(strip $(1))_$${mode}_$$name; \
	    rm -f $$stem.rpt; \
	    FLOW_DIR=$(FLOW_DIR) DESIGN=$(strip $(1)) CORNER=$$corner SIGNOFF_MODE=$$mode SDC=$(strip $(3)) LAYOUT=$(strip $(2)) \
	      SPEF=$$spef REPORT=$$stem.rpt $(PNR_RUN) scripts/check_clock_slew.tcl > $$stem.log 2>&1 \
	      || echo "FAIL  $(strip $(1)) $$mode $$name: session stopped, $$(grep -m1 '^Error' $$stem.log)" > $$stem.rpt; \
	    test -s $$stem.rpt || echo "FAIL  $(strip $(1)) $$mode $$name: no result" > $$stem.rpt; \
	    head -1 $$stem.rpt | tee -a $(strip $(5))/summary.txt; \
	  done; \
	  test $$spef = $$signoff_spef || rm -f $$spef; \
	done
endef

CLOCK_SLEW_SESSIONS := $(words $(foreach mode,$(CLOCK_SLEW_MODES),$(CLOCK_SLEW_CORNERS)))

define clock_slew_check
check-clock-slew-$(1): $(LAYOUT_DEF_$(1)) scripts/check_clock_slew.tcl
	rm -rf $(CLOCK_SLEW)/$(1)
	$$(call clock_slew_sessions,$(1),$(LAYOUT_DEF_$(1)),$(SDC_$(1)),$(CLOCK_SLEW_SIGNOFF_$(1)),$(CLOCK_SLEW)/$(1),\
	  $(CLOCK_SLEW_MODES),$(CLOCK_SLEW_CORNERS))
	awk '/^(PASS|FAIL)/ { sessions++ } /^FAIL/ { failed++ } /^PASS/ { pins += $$$$5 } \
	  END { printf "clock slew $(1): %d pins checked in %d sessions, %d failed\n", pins, sessions, failed; \
	        exit !(sessions == $(CLOCK_SLEW_SESSIONS) && failed == 0) }' $(CLOCK_SLEW)/$(1)/summary.txt \
	  > $(CLOCK_SLEW)/$(1)/total.txt; status=$$$$?; \
	  { cat $(CLOCK_SLEW)/$(1)/summary.txt $(CLOCK_SLEW)/$(1)/total.txt; \
	    for report in $(CLOCK_SLEW)/$(1)/$(1)_*.rpt; do echo; cat $$$$report; done; } > $(CLOCK_SLEW)/$(1).rpt; \
	  cat $(CLOCK_SLEW)/$(1)/total.txt; exit $$$$status
.PHONY: check-clock-slew-$(1)
endef
$(eval $(call clock_slew_check,cda_channel))
$(eval $(call clock_slew_check,cda_top))

# Two cases on the partition in func at the slow corner: its constraints with
# a max transition of 0.05 ns appended must fail on the pins over it, and a
# layout without parasitics must stop the session with a FAIL line.
CLOCK_SLEW_BAD := $(LAYOUT_BAD)/clock_slew

check-clock-slew-bad: $(LAYOUT_DEF_cda_channel) scripts/check_clock_slew.tcl
	rm -rf $(CLOCK_SLEW_BAD) && mkdir -p $(CLOCK_SLEW_BAD)
	{ cat $(SDC_cda_channel); echo 'set_max_transition 0.05 [current_design]'; } > $(CLOCK_SLEW_BAD)/limit.sdc
	$(call clock_slew_sessions,cda_channel,$(LAYOUT_DEF_cda_channel),$(CLOCK_SLEW_BAD)/limit.sdc,\
	  $(CLOCK_SLEW_SIGNOFF_cda_channel),$(CLOCK_SLEW_BAD)/limit,func,slow)
	grep -qE '^FAIL  cda_channel func $(CORNER_NAME_slow): [0-9]+ pins, .* limit 0\.050 ns, [1-9][0-9]* over$$' \
	  $(CLOCK_SLEW_BAD)/limit/summary.txt
	ln -sf $(abspath $(LAYOUT_DEF_cda_channel)) $(CLOCK_SLEW_BAD)/unextracted.def
	$(call clock_slew_sessions,cda_channel,$(CLOCK_SLEW_BAD)/unextracted.def,$(SDC_cda_channel),\
	  $(CLOCK_SLEW_BAD)/absent,$(CLOCK_SLEW_BAD)/missing,func,slow)
	grep -qE '^FAIL  cda_channel func $(CORNER_NAME_slow): session stopped, Error: .*cannot read' \
	  $(CLOCK_SLEW_BAD)/missing/summary.txt
	@echo "check-clock-slew-bad: both bad inputs failed as they must"
.PHONY: check-clock-slew-bad

# KIT LAYOUT OFF THE GRID
# Stands in for sign-off's drc item metal1_pin_Offgrid at the top, which
# marks the kit's own SRAM layout inside the partitions: every vertex off the
# 5 nm grid in the top's GDS must be one that the kit's layouts hold in the
# same cell. The failing case adds one box of our own off the grid to the
# partition's GDS.
KIT_GDS := $(foreach macro,$(SRAM_MACROS),$(KIT_REF)/sg13g2_sram/gds/$(macro).gds) \
  $(KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds
KIT_OFFGRID = $(PYTHON_EXE) scripts/check_kit_offgrid.py $(1) $(foreach gds,$(KIT_GDS),--kit $(gds))

KIT_OFFGRID_GDS ?= $(BUILD)/cda_top/6_final.gds

check-kit-offgrid: $(KIT_OFFGRID_GDS)
	@mkdir -p $(LAYOUT_CHECKS)
	$(call KIT_OFFGRID,$<) 2>&1 | grep -v '^Warning' | tee $(LAYOUT_CHECKS)/kit_offgrid.rpt; \
	  test $${PIPESTATUS[0]} -eq 0

check-kit-offgrid-bad: $(BUILD)/cda_channel/6_final.gds
	@mkdir -p $(LAYOUT_BAD)
	$(PYTHON_EXE) tests/cases/offgrid_bad.py $< $(LAYOUT_BAD)/offgrid.gds
	! $(call KIT_OFFGRID,$(LAYOUT_BAD)/offgrid.gds) > $(LAYOUT_BAD)/offgrid.rpt 2>&1
	grep -E '^FAIL  cda_channel:' $(LAYOUT_BAD)/offgrid.rpt
.PHONY: check-kit-offgrid check-kit-offgrid-bad

# STRICT ANTENNA CHECK
# The kit's deck with a diode counted only where it joins the net, on the
# top's merged GDS (partitions inside) and on the partition's. About half an
# hour for the top on four threads; not part of make signoff. The failing case
# is the top's GDS without the antenna diodes of its top cell.
ANTENNA_STRICT := $(LAYOUT_CHECKS)/antenna_strict

antenna-strict: $(BUILD)/cda_top/6_final.gds $(BUILD)/cda_channel/6_final.gds
	@mkdir -p $(ANTENNA_STRICT)
	$(PYTHON_EXE) scripts/check_antenna_strict.py $(BUILD)/cda_channel/6_final.gds cda_channel \
	  --out $(ANTENNA_STRICT) --threads $(THREADS) | tee $(ANTENNA_STRICT)/cda_channel.rpt; test $${PIPESTATUS[0]} -eq 0
	$(PYTHON_EXE) scripts/check_antenna_strict.py $(BUILD)/cda_top/6_final.gds cda_top \
	  --out $(ANTENNA_STRICT) --threads $(THREADS) | tee $(ANTENNA_STRICT)/cda_top.rpt; test $${PIPESTATUS[0]} -eq 0

antenna-strict-bad: $(BUILD)/cda_top/6_final.gds
	@mkdir -p $(LAYOUT_BAD)/antenna
	$(PYTHON_EXE) tests/cases/gds_no_diodes.py $< $(LAYOUT_BAD)/antenna/cda_top.gds cda_top
	! $(PYTHON_EXE) scripts/check_antenna_strict.py $(LAYOUT_BAD)/antenna/cda_top.gds cda_top \
	  --out $(LAYOUT_BAD)/antenna --threads $(THREADS) > $(LAYOUT_BAD)/antenna/cda_top.rpt 2>&1
	cat $(LAYOUT_BAD)/antenna/cda_top.rpt
	grep -E '^FAIL  cda_top: antenna violations' $(LAYOUT_BAD)/antenna/cda_top.rpt
.PHONY: antenna-strict antenna-strict-bad
