SYNTH ?= gatesyn
PNR ?= laypnr
SIM ?= poppy
EQUIV ?= eqcheck

BUILD ?= build
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SYNTH_CORNER := slow_1p08V_125C
SRAM_MACROS := RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
EQUIV_LIBS := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_$(SYNTH_CORNER).lib \
  $(foreach macro,$(SRAM_MACROS),$(KIT_REF)/sg13g2_sram/lib/$(macro)_$(SYNTH_CORNER).lib)

DESIGN_JSON_cda_channel ?= designs/cda_channel.json
DESIGN_JSON_cda_top ?= design.json
rtl_files = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON_$(1)))

# SYNTHESIS
# NUM_TAPS=16 on the command line gives a trial netlist of another size.
SYNTH_PARAMS := $(if $(NUM_TAPS),NUM_TAPS=$(NUM_TAPS))

define synth_rules
$(BUILD)/$(1)/files.f: $(DESIGN_JSON_$(1))
	@mkdir -p $$(@D)
	printf '%s\n' $(call rtl_files,$(1)) > $$@

$(BUILD)/$(1)/1_synth.v: $(BUILD)/$(1)/files.f $(call rtl_files,$(1)) $(SDC_$(1)) tools/synth.tcl
	@mkdir -p $$(@D)
	rm -rf $$(@D)/stages
	$(SYNTH) tools/synth.tcl $(1) $(SDC_$(1)) $$(@D) $$< $(if $(filter cda_channel,$(1)),$(SYNTH_PARAMS)) \
	  > $$(@D)/synth.log 2>&1 || (tail -20 $$(@D)/synth.log; false)
	grep -E 'FLOW-040|PROOF-001' $$(@D)/synth.log
	cp $(SDC_$(1)) $$(@D)/1_synth.sdc

$(1)-synth: $(BUILD)/$(1)/1_synth.v
.PHONY: $(1)-synth
endef
$(eval $(call synth_rules,cda_channel))
$(eval $(call synth_rules,cda_top))

# The top's netlist is built against the partition's timing view once it exists.
CHANNEL_VIEWS ?= $(BUILD)/cda_channel/views
export CHANNEL_VIEWS
$(BUILD)/cda_top/1_synth.v: $(wildcard $(CHANNEL_VIEWS)/cda_channel_$(SYNTH_CORNER).lib)

synth: cda_channel-synth cda_top-synth
.PHONY: synth

# EQUIVALENCE
# The checker refuses paths through a link and inputs in its own folder, so it
# runs in the real folder with its inputs one level down. The flow netlist
# carries scan: scan_en is held at 0 and scan_out is taken off both sides.
# An x of the RTL, such as a read past the end of an array, may take any value
# in the netlist, so the job lets it pass wherever the reference reports one.
EQUIV_NETLIST ?= $(BUILD)/cda_channel/6_final.v
comma := ,
space := $(subst ,, )

define equiv_job
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'cda_channel'
verilog_design2_top: 'cda_channel'
liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(foreach lib,$(EQUIV_LIBS),'$(lib)')))]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
reset: {rst_n: 0}
reset_cycles: 4
constants: {scan_en: 0}
control_rule: off
hints: ['in/stages']
report_json: 'report.json'
log_file: 'eqcheck.log'
threads: 4
budget_wall_s: 3600
endef
export equiv_job

define equiv_rules
$(BUILD)/cda_channel/$(1)/verdict.txt: $(2) $(BUILD)/cda_channel/1_synth.v tools/strip_ports.py
	rm -rf $$(@D)
	mkdir -p $$(@D)/in
	$(SYNTH) ref --top cda_channel $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) --ignore-assertions \
	  --remove-port scan_out --findings $$(@D)/in/ref.findings -o $$(@D)/in/ref.v $$(call rtl_files,cda_channel) \
	  > $$(@D)/ref.log 2>&1 || (cat $$(@D)/ref.log; false)
	python3 tools/strip_ports.py scan_out < $(2) > $$(@D)/in/net.v
	cp -r $(BUILD)/cda_channel/stages $$(@D)/in/stages
	printf '%s\n' "$$$$equiv_job" > $$(@D)/job.yaml
	if grep -qE '^(x|undriven|full_case|parallel_case) ' $$(@D)/in/ref.findings; then \
	  sed -i 's/^golden_x: free/golden_x: dont_care/' $$(@D)/job.yaml; fi
	cd $$$$(realpath $$(@D)) && $(EQUIV) --config job.yaml > run.log 2>&1 || (grep Verdict run.log; false)
	grep Verdict $$(@D)/run.log | tail -1 | tee $$@

cda_channel-$(1): $(BUILD)/cda_channel/$(1)/verdict.txt
.PHONY: cda_channel-$(1)
endef
$(eval $(call equiv_rules,equiv_synth,$(BUILD)/cda_channel/1_synth.v))
$(eval $(call equiv_rules,equiv_flow,$(EQUIV_NETLIST)))

# TOOL CHECK
# A tool that is missing fails the build at once, not in the middle of a step.
tools-check:
	@for tool in $(SYNTH) $(PNR) $(EQUIV); do \
	  command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
.PHONY: tools-check

# The patched RTL of release 1.1, synthesized as the top is, for the ECO's
# equivalence check.
$(BUILD)/eco/synth/1_synth.v: $(BUILD)/eco/design.json sdc/cda_top.sdc tools/synth.tcl \
    $(wildcard $(CHANNEL_VIEWS)/cda_channel_$(SYNTH_CORNER).lib)
	@mkdir -p $(@D)
	rm -rf $(@D)/stages
	python3 -c 'import json,sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $< > $(@D)/files.f
	$(SYNTH) tools/synth.tcl cda_top sdc/cda_top.sdc $(@D) $(@D)/files.f > $(@D)/synth.log 2>&1 \
	  || (tail -20 $(@D)/synth.log; false)
	grep -E 'FLOW-040|PROOF-001' $(@D)/synth.log

eco-synth: $(BUILD)/eco/synth/1_synth.v
.PHONY: eco-synth
