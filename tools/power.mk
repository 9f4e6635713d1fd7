# IDLE POWER
# The final layouts are measured with their SPEF. POWER_STAGE=3_3_place takes
# the placed ones with estimated parasitics instead.
SIM ?= poppy
BUILD ?= build
THREADS ?= 4
OPENROAD ?= openroad -no_splash -threads $(THREADS) -exit

POWER_STAGE ?= 6_final
POWER_TOP_NETLIST ?= $(BUILD)/cda_top/$(POWER_STAGE).v
POWER_TOP_DEF ?= $(BUILD)/cda_top/$(POWER_STAGE).def
POWER_TOP_SPEF ?= $(if $(filter 6_final,$(POWER_STAGE)),$(BUILD)/cda_top/6_final.spef)
POWER_CHANNEL_NETLIST ?= $(BUILD)/cda_channel/$(POWER_STAGE).v
POWER_CHANNEL_DEF ?= $(BUILD)/cda_channel/$(POWER_STAGE).def
POWER_CHANNEL_SPEF ?= $(if $(filter 6_final,$(POWER_STAGE)),$(BUILD)/cda_channel/6_final.spef)
POWER_CHANNEL_LEF ?= $(BUILD)/cda_channel/views/cda_channel.lef
POWER_CHANNEL_LIB ?= $(BUILD)/cda_channel/views/cda_channel_typ_1p20V_25C.lib
POWER_WINDOW_FROM_NS ?= 30000
POWER_WINDOW_NS ?= 20000
CLK_PERIOD_NS ?= 8.695
POWER_DIR := $(BUILD)/power/$(POWER_STAGE)
POWER_MODEL_DIR := $(BUILD)/power/models

# INPUTS
# The layouts are copied first, so that a flow run at the same time cannot
# give the simulation and the power analysis different netlists.
POWER_INPUTS := $(POWER_DIR)/inputs
POWER_COPIES := $(POWER_INPUTS)/cda_top.v $(POWER_INPUTS)/cda_top.def \
  $(POWER_INPUTS)/cda_channel.v $(POWER_INPUTS)/cda_channel.def \
  $(if $(POWER_TOP_SPEF),$(POWER_INPUTS)/cda_top.spef) $(if $(POWER_CHANNEL_SPEF),$(POWER_INPUTS)/cda_channel.spef)
$(POWER_COPIES) &: $(POWER_TOP_NETLIST) $(POWER_TOP_DEF) $(POWER_CHANNEL_NETLIST) $(POWER_CHANNEL_DEF) \
    $(POWER_TOP_SPEF) $(POWER_CHANNEL_SPEF)
	@mkdir -p $(POWER_INPUTS)
	cp $(POWER_TOP_NETLIST) $(POWER_INPUTS)/cda_top.v
	cp $(POWER_TOP_DEF) $(POWER_INPUTS)/cda_top.def
	cp $(POWER_CHANNEL_NETLIST) $(POWER_INPUTS)/cda_channel.v
	cp $(POWER_CHANNEL_DEF) $(POWER_INPUTS)/cda_channel.def
	$(if $(POWER_TOP_SPEF),cp $(POWER_TOP_SPEF) $(POWER_INPUTS)/cda_top.spef)
	$(if $(POWER_CHANNEL_SPEF),cp $(POWER_CHANNEL_SPEF) $(POWER_INPUTS)/cda_channel.spef)

POWER_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
POWER_SRAMS := 1P_512x32 1P_512x64 2P_256x32
POWER_BENCH := tb/cda_tb_pkg.sv tb/cda_signal_pkg.sv tb/cda_reg_host_pkg.sv tb/cda_reg_if.sv
POWER_HARNESS := tests/power/cda_power_tb.sv

# CELL MODELS
# Poppy leaves a module out of its activity file when it is marked as a cell or
# holds a specify block, so no cell pin would get an activity. These copies drop
# both, and the delayed inputs of the timing checks become the inputs. Timing is
# off in the run anyway (-nospecify), and the SRAMs take their FUNCTIONAL model.
$(POWER_MODEL_DIR)/sg13g2_stdcell.v: $(POWER_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
	@mkdir -p $(@D)
	sed -e '/^[[:space:]]*specify/,/^[[:space:]]*endspecify/d' -e '/^[[:space:]]*wire delayed_/d' \
	  -e 's/delayed_//g' -e '/^[[:space:]]*`\(end\)\?celldefine/d' $< > $@
	! grep -qE 'specify|celldefine|delayed_' $@

$(POWER_MODEL_DIR)/RM_IHPSG13_%_c2_bm_bist.v: $(POWER_KIT)/sg13g2_sram/verilog/RM_IHPSG13_%_c2_bm_bist.v
	@mkdir -p $(@D)
	sed -e '/^[[:space:]]*`\(end\)\?celldefine/d' $< > $@

# A new window or clk period reruns both simulations.
$(POWER_DIR)/window.txt: power-always
	@mkdir -p $(@D)
	@echo "$(POWER_WINDOW_FROM_NS) $(POWER_WINDOW_NS) $(CLK_PERIOD_NS)" | cmp -s - $@ \
	  || echo "$(POWER_WINDOW_FROM_NS) $(POWER_WINDOW_NS) $(CLK_PERIOD_NS)" > $@

power-always:
.PHONY: power-always

POWER_MODELS := $(POWER_MODEL_DIR)/sg13g2_stdcell.v \
  $(foreach macro,$(POWER_SRAMS),$(POWER_MODEL_DIR)/RM_IHPSG13_$(macro)_c2_bm_bist.v)
POWER_SOURCES := $(POWER_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(POWER_MODELS) \
  $(POWER_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(POWER_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(POWER_INPUTS)/cda_channel.v $(POWER_INPUTS)/cda_top.v $(POWER_BENCH) $(POWER_HARNESS)

# ACTIVITY
# Registers and SRAM words start at 0, so that the waveform bins, which no
# reset clears, add numbers and not unknowns. The window start is given in the
# simulator's ticks (ps). OpenSTA keeps the backslash of an escaped dot or
# dollar sign in a SAIF name, which would leave every cell of the flattened
# hierarchy unmatched, so those escapes are taken out.
$(POWER_DIR)/%.saif: $(POWER_SOURCES) $(POWER_DIR)/window.txt
	@mkdir -p $(@D)
	printf '%s\n' -DFUNCTIONAL -nospecify $(abspath $(POWER_SOURCES)) > $(POWER_DIR)/$*.f
	timeout 1800 $(SIM) sim -f $(POWER_DIR)/$*.f --top cda_power_tb --seed 1 --x-initial 0 \
	  --threads $(THREADS) --build-threads $(THREADS) \
	  +state=$* +window_from_ns=$(POWER_WINDOW_FROM_NS) +window_ns=$(POWER_WINDOW_NS) +clk_period_ns=$(CLK_PERIOD_NS) \
	  --activity $(POWER_DIR)/$*.raw.saif --activity-scope cda_power_tb.dut \
	  --activity-from $(POWER_WINDOW_FROM_NS)000 > $(POWER_DIR)/$*.log 2>&1 \
	  || { grep -E '^(ERROR|POWER)' $(POWER_DIR)/$*.log; exit 1; }
	grep -E '^POWER' $(POWER_DIR)/$*.log
	grep -q '^POWER HARNESS PASS' $(POWER_DIR)/$*.log
	sed 's/\\\([$$.]\)/\1/g' $(POWER_DIR)/$*.raw.saif > $@
	rm -f $(POWER_DIR)/$*.raw.saif

.PRECIOUS: $(POWER_DIR)/%.saif

# POWER
# $(1) result folder, $(2) level, $(3) full-load activity, $(4) idle activity,
# $(5) the level's scopes in the activity files, $(6) more settings
define power_level
	@mkdir -p $(1)
	LEVEL=$(2) RESULT=$(1)/$(2).txt WINDOW_NS=$(POWER_WINDOW_NS) THREADS=$(THREADS) \
	  NETLIST=$(POWER_INPUTS)/$(2).v DEF=$(POWER_INPUTS)/$(2).def SDC=$(SDC_$(2)) \
	  SAIF_FULL=$(3) SAIF_IDLE=$(4) SCOPES="$(5)" $(6) \
	  $(OPENROAD) scripts/power_idle.tcl > $(1)/$(2).log 2>&1; \
	  status=$$?; grep -E '^(clock|full|idle|POWER|cda_)' $(1)/$(2).log; test $$status -eq 0
endef

POWER_CHANNEL_SCOPES := $(foreach index,0 1 2 3,cda_power_tb/dut/u_chan$(index))
POWER_CHANNEL_SETTINGS := SPEF=$(if $(POWER_CHANNEL_SPEF),$(POWER_INPUTS)/cda_channel.spef)
POWER_TOP_SETTINGS = SPEF=$(if $(POWER_TOP_SPEF),$(POWER_INPUTS)/cda_top.spef) PARTITION_LEF=$(POWER_CHANNEL_LEF) PARTITION_LIB=$(POWER_CHANNEL_LIB) \
  PARTITION_RESULT=$(1)/cda_channel.txt

# $(1) result folder, $(2) full-load activity, $(3) idle activity
define power_levels
	$(call power_level,$(1),cda_channel,$(2),$(3),$(POWER_CHANNEL_SCOPES),$(POWER_CHANNEL_SETTINGS))
	$(call power_level,$(1),cda_top,$(2),$(3),cda_power_tb/dut,$(POWER_TOP_SETTINGS))
endef

power-idle: $(POWER_DIR)/full.saif $(POWER_DIR)/idle.saif $(POWER_COPIES) scripts/power_idle.tcl
	$(call power_levels,$(POWER_DIR)/check,$(POWER_DIR)/full.saif,$(POWER_DIR)/idle.saif)

# The full-load activity given as idle must fail on a ratio of exactly 100%,
# activity read at a scope that does not exist must fail on its count, a SPEF
# whose first name is changed must fail on the entries that use it, and
# constraints with clk at 20 ns must fail on the period of the simulation.
power-idle-bad: $(POWER_DIR)/full.saif $(POWER_DIR)/idle.saif $(POWER_COPIES) scripts/power_idle.tcl
	-$(call power_levels,$(POWER_DIR)/bad_ratio,$(POWER_DIR)/full.saif,$(POWER_DIR)/full.saif)
	@grep -q '^POWER FAIL  idle power is 100.00% of full load' $(POWER_DIR)/bad_ratio/cda_top.log \
	  || { echo "power-idle-bad: the full load given as idle did not fail on the ratio"; exit 1; }
	-$(call power_level,$(POWER_DIR)/bad_scope,cda_channel,$(POWER_DIR)/full.saif,$(POWER_DIR)/idle.saif,\
	  cda_power_tb/dut/u_chan0 cda_power_tb/dut/u_chan4,$(POWER_CHANNEL_SETTINGS))
	@grep -qE '^POWER FAIL  (full|idle) activity annotates .* of the pins of cda_power_tb/dut/u_chan4' \
	  $(POWER_DIR)/bad_scope/cda_channel.log \
	  || { echo "power-idle-bad: activity of a missing scope did not fail on its count"; exit 1; }
ifneq ($(POWER_CHANNEL_SPEF),)
	@mkdir -p $(POWER_DIR)/bad_spef
	sed 's/^\*1 /*1 missing/' $(POWER_INPUTS)/cda_channel.spef > $(POWER_DIR)/bad_spef/cda_channel.spef
	-$(call power_level,$(POWER_DIR)/bad_spef,cda_channel,$(POWER_DIR)/full.saif,$(POWER_DIR)/idle.saif,\
	  $(POWER_CHANNEL_SCOPES),SPEF=$(POWER_DIR)/bad_spef/cda_channel.spef)
	@grep -qE '^POWER FAIL  [0-9]+ SPEF entries name nothing' $(POWER_DIR)/bad_spef/cda_channel.log \
	  || { echo "power-idle-bad: a SPEF with one unknown name did not fail"; exit 1; }
	rm -f $(POWER_DIR)/bad_spef/cda_channel.spef
endif
	@mkdir -p $(POWER_DIR)/bad_period
	sed 's/^set clk_period [0-9.]*$$/set clk_period 20.0/' $(SDC_cda_channel) \
	  > $(POWER_DIR)/bad_period/cda_channel.sdc
	! cmp -s $(SDC_cda_channel) $(POWER_DIR)/bad_period/cda_channel.sdc
	-$(call power_level,$(POWER_DIR)/bad_period,cda_channel,$(POWER_DIR)/full.saif,$(POWER_DIR)/idle.saif,\
	  $(POWER_CHANNEL_SCOPES),$(POWER_CHANNEL_SETTINGS) SDC=$(POWER_DIR)/bad_period/cda_channel.sdc)
	@grep -qE '^POWER FAIL  full activity has clk at [0-9.]+ ns, the constraints at [0-9.]+ ns' \
	  $(POWER_DIR)/bad_period/cda_channel.log \
	  || { echo "power-idle-bad: constraints at another clk period did not fail"; exit 1; }
	@echo "power-idle-bad: every bad input failed as it must"

# The same activity at the slow corner (1.08 V, 125 C), where leakage is
# highest. The limit is the typical corner's; this figure is reported beside it.
POWER_SLOW_DIR := $(POWER_DIR)/slow
power-idle-slow: $(POWER_DIR)/full.saif $(POWER_DIR)/idle.saif $(POWER_COPIES) scripts/power_idle.tcl
	$(call power_level,$(POWER_SLOW_DIR),cda_channel,$(POWER_DIR)/full.saif,$(POWER_DIR)/idle.saif,\
	  $(POWER_CHANNEL_SCOPES),$(POWER_CHANNEL_SETTINGS) POWER_CORNER=slow)
	$(call power_level,$(POWER_SLOW_DIR),cda_top,$(POWER_DIR)/full.saif,$(POWER_DIR)/idle.saif,cda_power_tb/dut,\
	  SPEF=$(if $(POWER_TOP_SPEF),$(POWER_INPUTS)/cda_top.spef) PARTITION_LEF=$(POWER_CHANNEL_LEF) \
	  PARTITION_LIB=$(BUILD)/cda_channel/views/cda_channel_slow_1p08V_125C.lib \
	  PARTITION_RESULT=$(POWER_SLOW_DIR)/cda_channel.txt POWER_CORNER=slow)

.PHONY: power-idle power-idle-bad power-idle-slow
