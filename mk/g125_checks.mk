# OWN CHECKS OF THE 125 MHZ GRADE
# Every own check on the grade's final layouts, run by the grade's make with
# its constraints, clk period and settings. The checks read the layouts as
# they stand: each is passed to make with -o, so that a source newer than a
# copied layout never sends the grade's make back into the flow.
G125_CHECK_LOGS := $(G125)/signoff_logs/own
G125_OWN_CHECKS := check-layout-cda_channel check-layout-cda_top check-layout-bad check-layout-bad-rootgates-top \
  gatesim gatesim-bad flat-timing flat-timing-bad power-idle power-idle-bad check-kit-offgrid check-kit-offgrid-bad \
  check-clock-slew-cda_channel check-clock-slew-cda_top check-clock-slew-bad check-spef-nets check-spef-nets-bad

# Sign-off writes its runs of the grade's configurations under build/signoff.
G125_CHECK_SETTINGS := CLOCK_SLEW_SIGNOFF_cda_channel=build/signoff/cda_channel_g125 \
  CLOCK_SLEW_SIGNOFF_cda_top=build/signoff/cda_top_g125 \
  FLAT_CHANNEL_SIGNOFF=build/signoff/cda_channel_g125 FLAT_TOP_SIGNOFF=build/signoff/cda_top_g125

G125_LAYOUT_FILES := $(foreach level,cda_channel cda_top,$(addprefix $(G125)/$(level)/,\
  6_final.odb 6_final.def 6_final.v 6_final.spef 6_final.gds 3_3_place.odb 3_3_place.def scan_chains.txt)) \
  $(addprefix $(G125)/cda_channel/views/,cda_channel.lef cda_channel_slow_1p08V_125C.lib \
    cda_channel_typ_1p20V_25C.lib cda_channel_fast_1p32V_m40C.lib)

g125-signoff-own:
	@mkdir -p $(G125_CHECK_LOGS)
	for check in $(G125_OWN_CHECKS); do \
	  start=$$SECONDS; \
	  if $(G125_MAKE) $(addprefix -o ,$(G125_LAYOUT_FILES)) $(G125_CHECK_SETTINGS) $$check \
	      > $(G125_CHECK_LOGS)/$$check.log 2>&1; then \
	    echo "pass  $$check, $$((SECONDS - start)) s"; \
	  else echo "FAIL  $$check, see $(G125_CHECK_LOGS)/$$check.log"; fi; \
	done | tee $(G125_CHECK_LOGS)/summary.txt; ! grep -q '^FAIL' $(G125_CHECK_LOGS)/summary.txt
.PHONY: g125-signoff-own

# SPLIT NETS IN THE PARASITICS
# Stands in for sign-off's parasitics item on the grade's top, whose own
# extraction leaves one spare group's tie net split although the router, the
# flow's extraction and LVS find it joined: every net of the flow's own
# extraction of each level must join all its pins. The failing case removes
# one resistor from a copy.
SPEF_NETS_CHECK := $(BUILD)/layout_checks/spef_nets

check-spef-nets: $(foreach level,cda_channel cda_top,$(BUILD)/$(level)/6_final.spef $(BUILD)/$(level)/6_final.def) \
    scripts/check_spef_nets.py
	@mkdir -p $(SPEF_NETS_CHECK)
	python3 scripts/check_spef_nets.py $(BUILD)/cda_channel/6_final.spef $(BUILD)/cda_top/6_final.spef \
	  --def $(BUILD)/cda_channel/6_final.def --def $(BUILD)/cda_top/6_final.def \
	  | tee $(SPEF_NETS_CHECK)/summary.txt; test $${PIPESTATUS[0]} -eq 0

# Two failing cases: a resistor cut out of a net, and a pin left out of a
# net's connections, which the joining alone does not see.
check-spef-nets-bad: $(BUILD)/cda_top/6_final.spef $(BUILD)/cda_top/6_final.def scripts/check_spef_nets.py \
    tests/cases/spef_cut.py tests/cases/spef_drop_pin.py
	@mkdir -p $(SPEF_NETS_CHECK)
	python3 tests/cases/spef_cut.py $< $(SPEF_NETS_CHECK)/cut.spef
	! python3 scripts/check_spef_nets.py $(SPEF_NETS_CHECK)/cut.spef > $(SPEF_NETS_CHECK)/bad.txt
	cat $(SPEF_NETS_CHECK)/bad.txt
	grep -qE '^FAIL  .*: 1 of [0-9]+ nets with two or more pins are split' $(SPEF_NETS_CHECK)/bad.txt
	python3 tests/cases/spef_drop_pin.py $< $(SPEF_NETS_CHECK)/drop.spef
	! python3 scripts/check_spef_nets.py $(SPEF_NETS_CHECK)/drop.spef --def $(BUILD)/cda_top/6_final.def \
	  > $(SPEF_NETS_CHECK)/bad_pin.txt
	cat $(SPEF_NETS_CHECK)/bad_pin.txt
	grep -qE '^FAIL  .*: 1 of [0-9]+ nets of .* miss pins' $(SPEF_NETS_CHECK)/bad_pin.txt
.PHONY: check-spef-nets check-spef-nets-bad
