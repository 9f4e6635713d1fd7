# 125 MHZ GRADE
# Release 1.2 builds both levels again at 8.000 ns from the release 1.1 RTL
# (rtl/ with the patches in eco/) and the grade's own patches in g125/, in a
# build folder of its own. The stage rules are those of the 115 MHz flow, run
# by a second make with the grade's folder, constraints and design
# descriptions. GRADE names the settings file that each level's settings
# read last (flow/<level>/g125.tcl).
G125 := $(BUILD)/g125
G125_SRC := $(G125)/src
G125_PATCHES := $(sort $(wildcard g125/*.patch))
G125_PERIOD := 8.0

$(G125_SRC)/applied.txt: $(ECO_PATCHES) $(G125_PATCHES) $(shell find rtl tb model -type f)
	rm -rf $(G125_SRC)
	mkdir -p $(G125_SRC)
	touch $@.part
	cp -r rtl tb model $(G125_SRC)/
	for patch in $(ECO_PATCHES) $(G125_PATCHES); do \
	  patch -d $(G125_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; \
	  echo $$patch >> $@.part; \
	done
	mv $@.part $@

$(G125)/design.json: design.json scripts/eco_design.py $(G125_SRC)/applied.txt
	python3 scripts/eco_design.py design.json --source $(G125_SRC) $(foreach test,$(ECO_TESTS),--test $(test)) \
	  --period clk=$(G125_PERIOD) --sdc sdc/g125/cda_top.sdc --out $@

$(G125)/cda_channel.json: designs/cda_channel.json scripts/eco_design.py $(G125_SRC)/applied.txt
	python3 scripts/eco_design.py designs/cda_channel.json --source $(G125_SRC) \
	  --period clk=$(G125_PERIOD) --sdc sdc/g125/cda_channel.sdc --out $@

g125-src: $(G125)/design.json $(G125)/cda_channel.json
.PHONY: g125-src

# Any target of this Makefile, built for the grade: make g125 G125_GOAL=cda_top-gds
G125_MAKE = GRADE=g125 $(MAKE) --no-print-directory BUILD=$(G125) CLK_PERIOD_NS=$(G125_PERIOD) \
  SDC_cda_channel=sdc/g125/cda_channel.sdc SDC_cda_top=sdc/g125/cda_top.sdc \
  DESIGN_JSON_cda_channel=$(G125)/cda_channel.json DESIGN_JSON_cda_top=$(G125)/design.json \
  CHANNEL_VIEWS=views/g125/top_layout HANDOFF_FROM_cda_top=$(G125)/cda_top \
  SIGNOFF_RUN_cda_channel=$(BUILD)/signoff/cda_channel_g125 SIGNOFF_RUN_cda_top=$(BUILD)/signoff/cda_top_g125 \
  HANDOFF_CLK_PERIOD=8.0000 HANDOFF_BAD_PERIOD=9.0000

G125_GOAL ?= cda_top-gds
g125: g125-src
	$(G125_MAKE) $(G125_GOAL)
.PHONY: g125

# Both levels to GDS with the partition's views
g125-layouts: g125-src
	$(G125_MAKE) cda_channel-gds cda_channel-views cda_top-gds
.PHONY: g125-layouts

# The grade's hand-off views, built ahead of its sign-off runs, which hold
# the copies in views/g125 equal to them
g125-views-built: g125-src
	$(G125_MAKE) views-built

g125-handoff-views: g125-src
	$(G125_MAKE) handoff-views VIEWS_DIR=views/g125
.PHONY: g125-views-built g125-handoff-views

# The grade's whole hand-off in build/g125/handoff, and its constraints read
# back against the grade's sign-off runs
g125-handoff: g125-src
	$(G125_MAKE) handoff

g125-handoff-sdc-check: g125-src
	$(G125_MAKE) handoff-sdc-check handoff-sdc-check-bad
.PHONY: g125-handoff g125-handoff-sdc-check

# SIGN-OFF OF THE GRADE
# From a clean checkout: both layouts and the hand-off views that sign-off
# holds equal to views/g125, the partition's whole run, then the top's, whose
# levels check reads the partition's verdict, then every own check on the
# grade's layouts.
# G125_SIGNOFF_FLAGS=--record writes the runs' figures to runs/signoff.csv.
G125_SIGNOFF_FLAGS ?=

g125-signoff-cda_channel: g125-layouts g125-views-built
	@mkdir -p $(SIGNOFF_LOGS)
	signoff run signoff/cda_channel_g125.toml -j $(SIGNOFF_JOBS) $(G125_SIGNOFF_FLAGS) 2>&1 | tee $(SIGNOFF_LOGS)/cda_channel_g125.log; \
	  test $${PIPESTATUS[0]} -eq 0

g125-signoff-cda_top: g125-signoff-cda_channel
	signoff run signoff/cda_top_g125.toml -j $(SIGNOFF_JOBS) $(G125_SIGNOFF_FLAGS) 2>&1 | tee $(SIGNOFF_LOGS)/cda_top_g125.log; \
	  test $${PIPESTATUS[0]} -eq 0

signoff-g125: g125-signoff-cda_top
	$(MAKE) --no-print-directory g125-signoff-own
.PHONY: g125-signoff-cda_channel g125-signoff-cda_top signoff-g125

# PICTURES OF THE GRADE
# Explicit rules, since a pattern rule would let make delete the final
# databases as intermediate files.
define g125_picture
runs/g125_$(1)_final.png: $(G125)/$(1)/6_final.odb $(FLOW_DIR)/image.tcl
	GRADE=g125 CHANNEL_VIEWS=views/g125/top_layout FLOW_DIR=$(FLOW_DIR) DESIGN=$(1) DEF=$(G125)/$(1)/6_final.def \
	  IMAGE=$$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) $(FLOW_DIR)/image.tcl
endef
$(eval $(call g125_picture,cda_channel))
$(eval $(call g125_picture,cda_top))

g125-images: runs/g125_cda_channel_final.png runs/g125_cda_top_final.png
.PHONY: g125-images

# EXCERPTS OF THE GRADE'S RUNS
# The whole runs' and release runs' verdicts and findings from
# build/signoff_logs, and the summaries of the own checks, as for release 1.1,
# for each log that the build holds.
signoff-excerpts-g125:
	@mkdir -p runs/signoff
	$(if $(wildcard $(SIGNOFF_LOGS)/cda_channel_g125.log),$(call signoff_excerpt,cda_channel_g125,cda_channel_g125))
	$(if $(wildcard $(SIGNOFF_LOGS)/cda_top_g125.log),$(call signoff_excerpt,cda_top_g125,cda_top_g125))
	$(if $(wildcard $(SIGNOFF_LOGS)/cda_channel_g125_release.log),$(call signoff_excerpt,cda_channel_g125,cda_channel_g125_release))
	$(if $(wildcard $(SIGNOFF_LOGS)/cda_top_g125_release.log),$(call signoff_excerpt,cda_top_g125,cda_top_g125_release))
	$(if $(wildcard $(SIGNOFF_LOGS)/cda_top_g125_drc.log),$(call signoff_excerpt,cda_top_g125_drc,cda_top_g125_drc))
	$(if $(wildcard $(G125)/flat_timing/summary.txt),{ echo "Own checks on the 125 MHz grade's layouts$(comma) written by make signoff-excerpts-g125 at commit $(EXCERPT_COMMIT)."; echo; \
	  cat $(G125)/layout_checks/cda_channel.rpt $(G125)/layout_checks/cda_top.rpt | grep -E '^(pass|FAIL)'; echo; \
	  cat $(G125)/layout_checks/clock_slew/cda_channel/total.txt $(G125)/layout_checks/clock_slew/cda_top/total.txt; echo; \
	  cat $(G125)/layout_checks/spef_nets/summary.txt; echo; \
	  cat $(G125)/flat_timing/summary.txt; echo; \
	  grep -hE '^(full load|idle|idle/full|POWER)' $(G125)/power/6_final/check/*.log | sort -u; echo; \
	  grep -hE 'GATESIM (PASS|FAIL|clk period)' $(filter-out $(G125)/gatesim/bad%,$(wildcard $(G125)/gatesim/*.log)); \
	} > runs/signoff/own_checks_g125.txt)
.PHONY: signoff-excerpts-g125
