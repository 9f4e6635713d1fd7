# FLAT TIMING
# The top with each partition linked from its own netlist and parasitics, in
# one session a mode and corner.
FLAT_TIMING := $(BUILD)/flat_timing
FLAT_MODES := func shift mbist
FLAT_CORNERS := slow fast
FLAT_SESSIONS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)_$(corner)))
FLAT_TOP_NETLIST ?= $(BUILD)/cda_top/6_final.v
FLAT_CHANNEL_NETLIST ?= $(BUILD)/cda_channel/6_final.v

# The router's timer takes seconds a session where openroad and sta take two
# minutes. Those two also read five lockup latch nets of the top's parasitics
# only in part, because each net bears the name of its latch.
FLAT_STA ?= $(PNR_RUN)

FLAT_SPEF_CORNER_slow := slow_1p08V_125C
FLAT_SPEF_CORNER_fast := fast_1p32V_m40C

# Sign-off's extraction of a level at the corner, where it is no older than
# the netlist that is timed, and the flow's single extraction otherwise.
# FLAT_TOP_SIGNOFF names the sign-off run of another configuration of the top.
FLAT_TOP_SIGNOFF ?= $(BUILD)/signoff/cda_top
FLAT_CHANNEL_SIGNOFF ?= $(BUILD)/signoff/cda_channel
FLAT_TOP_FLOW_SPEF ?= $(BUILD)/cda_top/6_final.spef
FLAT_CHANNEL_FLOW_SPEF ?= $(BUILD)/cda_channel/6_final.spef
flat_level = $(if $(filter cda_top,$(1)),TOP,CHANNEL)
flat_signoff_spef = $(FLAT_$(call flat_level,$(1))_SIGNOFF)/parasitics/$(FLAT_SPEF_CORNER_$(2)).spef
flat_spef = $(or $(shell test -f $(call flat_signoff_spef,$(1),$(2)) && \
  test ! $(call flat_signoff_spef,$(1),$(2)) -ot $(FLAT_$(call flat_level,$(1))_NETLIST) \
  && echo $(call flat_signoff_spef,$(1),$(2))), $(FLAT_$(call flat_level,$(1))_FLOW_SPEF))

flat_env = CORNER=$(2) SIGNOFF_MODE=$(1) FLOW_DIR=$(FLOW_DIR) SDC=$(SDC_cda_top) \
  TOP_NETLIST=$(FLAT_TOP_NETLIST) CHANNEL_NETLIST=$(FLAT_CHANNEL_NETLIST) \
  TOP_SPEF=$(call flat_spef,cda_top,$(2)) CHANNEL_SPEF=$(call flat_spef,cda_channel,$(2))

# A failing session still writes its report and summary line, so the other
# sessions go on and the summary judges them all.
define flat_session
$(FLAT_TIMING)/$(1)_$(2).tsv: $(FLAT_TOP_NETLIST) $(FLAT_CHANNEL_NETLIST) $(call flat_spef,cda_top,$(2)) \
    $(call flat_spef,cda_channel,$(2)) scripts/flat_timing.tcl $(SDC_cda_top)
	@mkdir -p $(FLAT_TIMING)
	rm -f $(FLAT_TIMING)/$(1)_$(2).tsv $(FLAT_TIMING)/$(1)_$(2).rpt
	$(call flat_env,$(1),$(2)) REPORT=$(FLAT_TIMING)/$(1)_$(2).rpt $(FLAT_STA) scripts/flat_timing.tcl \
	  > $(FLAT_TIMING)/$(1)_$(2).log 2>&1 || true
	tail -1 $(FLAT_TIMING)/$(1)_$(2).log
endef
$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_session,$(mode),$(corner)))))

FLAT_COLUMNS := mode corner setup_wns setup_tns setup_failing hold_wns hold_tns hold_failing \
  boundary_setup boundary_hold unannotated partial verdict

flat-timing: $(foreach session,$(FLAT_SESSIONS),$(FLAT_TIMING)/$(session).tsv)
	{ echo $(FLAT_COLUMNS); for session in $(FLAT_SESSIONS); do \
	    cat $(FLAT_TIMING)/$$session.tsv 2>/dev/null || echo "$${session/_/ } no report"; \
	  done; } | column -t > $(FLAT_TIMING)/summary.txt
	cat $(FLAT_TIMING)/summary.txt
	for session in $(FLAT_SESSIONS); do \
	  grep -q "^flat timing $${session/_/ }: PASS$$" $(FLAT_TIMING)/$$session.rpt || exit 1; \
	  test "$$(cut -f 13 $(FLAT_TIMING)/$$session.tsv)" = PASS || exit 1; \
	done
.PHONY: flat-timing

# BROKEN INPUTS
# Each case spoils one input of the functional session at the fast corner, which
# must pass as it is, and must then fail for the reason that the case names.
FLAT_BAD := $(FLAT_TIMING)/bad

define flat_bad_case
	rm -f $(FLAT_BAD)/$(1).rpt
	! $(call flat_env,func,fast) $(2) REPORT=$(FLAT_BAD)/$(1).rpt $(FLAT_STA) $(3) > $(FLAT_BAD)/$(1).log 2>&1
	grep -E '^  [a-z]+: |^flat timing' $(FLAT_BAD)/$(1).rpt
	grep -q '^flat timing func fast: FAIL$$' $(FLAT_BAD)/$(1).rpt
	grep -q '^  $(4): ' $(FLAT_BAD)/$(1).rpt
endef

flat-timing-bad: $(FLAT_TIMING)/func_fast.tsv tests/cases/flat_timing_bad.tcl
	@mkdir -p $(FLAT_BAD)
	test "$$(cut -f 13 $(FLAT_TIMING)/func_fast.tsv)" = PASS
	$(call flat_bad_case,partition_without_path,BAD_CASE=partition_without_path,tests/cases/flat_timing_bad.tcl,annotation)
	$(call flat_bad_case,top_withheld,BAD_CASE=top_withheld,tests/cases/flat_timing_bad.tcl,annotation)
	$(call flat_bad_case,period_halved,BAD_CASE=period_halved,tests/cases/flat_timing_bad.tcl,setup)
	$(call flat_bad_case,input_missing,CHANNEL_SPEF=$(FLAT_BAD)/absent.spef,scripts/flat_timing.tcl,run)
.PHONY: flat-timing-bad
