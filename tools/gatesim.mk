# GATE-LEVEL SIMULATION
# The netlists can be taken from another stage, for example with
# GATESIM_CHANNEL_NETLIST=build/cda_channel/3_3_place.v.
SIM ?= poppy
BUILD ?= build
THREADS ?= 4
GATESIM_SEED ?= 1
CLK_PERIOD_NS ?= 8.695

GATESIM_CHANNEL_NETLIST ?= $(BUILD)/cda_channel/6_final.v
GATESIM_TOP_NETLIST ?= $(BUILD)/cda_top/6_final.v
GATESIM_CHANNEL_CHAINS ?= $(BUILD)/cda_channel/scan_chains.txt
GATESIM_TOP_CHAINS ?= $(BUILD)/cda_top/scan_chains.txt
GATESIM_DIR := $(BUILD)/gatesim

GATESIM_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
GATESIM_CELLS := $(GATESIM_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(GATESIM_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
GATESIM_SRAM_1P := $(GATESIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
GATESIM_SRAM_2P := $(GATESIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
GATESIM_SRAMS := $(foreach macro,1P_512x32 1P_512x64 2P_256x32,$(GATESIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_$(macro)_c2_bm_bist.v)
GATESIM_HARNESS := tests/gatesim/gatesim_pkg.sv

# $(1) run name, $(2) harness top, $(3) source files, $(4) plusargs
# The run passes on exit code 0 with its GATESIM PASS line and no error line,
# so a crash, a time-out or a missing file fails it.
define gatesim_run
	@mkdir -p $(GATESIM_DIR)
	printf '%s\n' -DFUNCTIONAL -nospecify $(GATESIM_CELLS) $(3) > $(GATESIM_DIR)/$(1).f
	@start=$$(date +%s%N); \
	timeout 1800 $(SIM) sim -f $(GATESIM_DIR)/$(1).f --top $(2) --seed $(GATESIM_SEED) \
	  --threads $(THREADS) --build-threads $(THREADS) +clk_period_ns=$(CLK_PERIOD_NS) $(4) > $(GATESIM_DIR)/$(1).log 2>&1; \
	status=$$?; \
	awk -v ns=$$(( $$(date +%s%N) - start )) -v status=$$status \
	  'BEGIN { printf "run time %.1f s, exit %d\n", ns / 1e9, status }' >> $(GATESIM_DIR)/$(1).log; \
	grep -E '^ *[0-9]+ +-?[0-9]+ +[0-9]+ |^(chain |IDCODE|CH_PARKED|MBIST_STATUS|planted|GATESIM|ERROR|FATAL)|^ +scan_out|^[0-9]+ output|^run time' \
	  $(GATESIM_DIR)/$(1).log | sed 's/^/$(1): /'; \
	test $$status -eq 0 && grep -q '^GATESIM PASS' $(GATESIM_DIR)/$(1).log \
	  && ! grep -qE '^(ERROR|FATAL|GATESIM FAIL)' $(GATESIM_DIR)/$(1).log
endef

# $(1) run name: passes only if that run failed with its GATESIM FAIL line,
# and each further pattern $(2) is found in its log.
define gatesim_expect_fail
	@grep -q '^GATESIM FAIL' $(GATESIM_DIR)/$(1).log || { echo "$(1): the check did not fail"; exit 1; }
	@for pattern in $(2); do \
	  grep -qE "$$pattern" $(GATESIM_DIR)/$(1).log || { echo "$(1): no line matches '$$pattern'"; exit 1; }; \
	done
	@echo "$(1): failed as it must"
endef

# CHAIN LENGTHS
$(GATESIM_DIR)/cda_channel.chains: $(GATESIM_CHANNEL_CHAINS) scripts/gatesim_chains.py
	@mkdir -p $(@D)
	python3 scripts/gatesim_chains.py $< > $@

$(GATESIM_DIR)/cda_top.chains: $(GATESIM_CHANNEL_CHAINS) $(GATESIM_TOP_CHAINS) scripts/gatesim_chains.py
	@mkdir -p $(@D)
	python3 scripts/gatesim_chains.py $(GATESIM_CHANNEL_CHAINS) --top $(GATESIM_TOP_CHAINS) --copies 4 > $@

GATESIM_CHANNEL_SOURCES = $(GATESIM_SRAM_1P) $(GATESIM_SRAM_2P) $(GATESIM_SRAMS) $(GATESIM_CHANNEL_NETLIST) \
  $(GATESIM_HARNESS) tests/gatesim/channel_tb.sv
GATESIM_TOP_SOURCES = $(GATESIM_SRAM_1P) $(GATESIM_SRAM_2P) $(GATESIM_SRAMS) $(GATESIM_CHANNEL_NETLIST) \
  $(GATESIM_TOP_NETLIST) $(GATESIM_HARNESS) tests/gatesim/top_tb.sv

# CHECKS
gatesim-scan-cda_channel: $(GATESIM_DIR)/cda_channel.chains $(GATESIM_CHANNEL_SOURCES)
	$(call gatesim_run,scan-cda_channel,channel_tb,$(GATESIM_CHANNEL_SOURCES),-f $< +check=scan)

gatesim-scan-cda_top: $(GATESIM_DIR)/cda_top.chains $(GATESIM_TOP_SOURCES)
	$(call gatesim_run,scan-cda_top,top_tb,$(GATESIM_TOP_SOURCES),-f $< +check=scan)

gatesim-reset-cda_channel: $(GATESIM_CHANNEL_SOURCES)
	$(call gatesim_run,reset-cda_channel,channel_tb,$(GATESIM_CHANNEL_SOURCES),+check=reset)

gatesim-reset-cda_top: $(GATESIM_TOP_SOURCES)
	$(call gatesim_run,reset-cda_top,top_tb,$(GATESIM_TOP_SOURCES),+check=reset)

gatesim-mbist: $(GATESIM_TOP_SOURCES)
	$(call gatesim_run,mbist,top_tb,$(GATESIM_TOP_SOURCES),+check=mbist)

gatesim: gatesim-scan-cda_channel gatesim-scan-cda_top gatesim-reset-cda_channel gatesim-reset-cda_top gatesim-mbist

.PHONY: gatesim gatesim-scan-cda_channel gatesim-scan-cda_top gatesim-reset-cda_channel gatesim-reset-cda_top gatesim-mbist

# BAD INPUTS
# Each corrupted copy is built under $(GATESIM_DIR)/bad and never committed.
GATESIM_BAD := $(GATESIM_DIR)/bad

$(GATESIM_BAD)/cda_channel_scan.v: $(GATESIM_CHANNEL_NETLIST) $(GATESIM_CHANNEL_CHAINS) scripts/gatesim_corrupt.py
	@mkdir -p $(@D)
	python3 scripts/gatesim_corrupt.py $< $@ swap-scan --chains $(GATESIM_CHANNEL_CHAINS) --first 2:300 --second 5:400

$(GATESIM_BAD)/cda_top_scan.v: $(GATESIM_TOP_NETLIST) $(GATESIM_TOP_CHAINS) scripts/gatesim_corrupt.py
	@mkdir -p $(@D)
	python3 scripts/gatesim_corrupt.py $< $@ swap-scan --chains $(GATESIM_TOP_CHAINS) --first 3:50 --second 3:150

$(GATESIM_BAD)/cda_channel_reset.v: $(GATESIM_CHANNEL_NETLIST) scripts/gatesim_corrupt.py
	@mkdir -p $(@D)
	python3 scripts/gatesim_corrupt.py $< $@ cut-reset --instance 'u_park.state\[0\]$$_DFFE_PP0P_'

$(GATESIM_BAD)/cda_top_reset.v: $(GATESIM_TOP_NETLIST) scripts/gatesim_corrupt.py
	@mkdir -p $(@D)
	python3 scripts/gatesim_corrupt.py $< $@ cut-reset --instance 'u_store.complete\[0\]$$_DFFE_PP0P_'

$(GATESIM_BAD)/sram_2p_stuck.sv: $(GATESIM_SRAM_2P) scripts/gatesim_stuck_sram.py
	@mkdir -p $(@D)
	python3 scripts/gatesim_stuck_sram.py $< $@ --instance u_chan2 --instance u_sram_q --address 90 --bit 5

# Chains 2 and 5 of the channel cross over, so each scan_out repeats the other scan_in.
gatesim-bad-scan-cda_channel: $(GATESIM_DIR)/cda_channel.chains $(GATESIM_BAD)/cda_channel_scan.v
	-$(call gatesim_run,bad-scan-cda_channel,channel_tb,$(subst $(GATESIM_CHANNEL_NETLIST),$(GATESIM_BAD)/cda_channel_scan.v,$(GATESIM_CHANNEL_SOURCES)),-f $< +check=scan)
	$(call gatesim_expect_fail,bad-scan-cda_channel,'chain 2 does not pass' 'chain 5 does not pass')

# Flops 51 to 150 of the top's part of chain 3 are cut out into a loop, so the
# chain comes out 100 flops short of its list, whatever the partitions add.
gatesim-bad-scan-cda_top: $(GATESIM_DIR)/cda_top.chains $(GATESIM_BAD)/cda_top_scan.v
	-$(call gatesim_run,bad-scan-cda_top,top_tb,$(subst $(GATESIM_TOP_NETLIST),$(GATESIM_BAD)/cda_top_scan.v,$(GATESIM_TOP_SOURCES)),-f $< +check=scan)
	$(call gatesim_expect_fail,bad-scan-cda_top,'chain 3 has [0-9]+ flops$(comma) the chain lists give [0-9]+')
	@set -- $$(grep -oE 'chain 3 has [0-9]+ flops, the chain lists give [0-9]+' $(GATESIM_DIR)/bad-scan-cda_top.log \
	  | grep -oE '[0-9]+'); test "$$#" -eq 3 && test $$(($$3 - $$2)) -eq 100 \
	  || { echo "bad-scan-cda_top: chain 3 is not exactly 100 flops short"; exit 1; }

gatesim-bad-reset-cda_channel: $(GATESIM_BAD)/cda_channel_reset.v
	-$(call gatesim_run,bad-reset-cda_channel,channel_tb,$(subst $(GATESIM_CHANNEL_NETLIST),$<,$(GATESIM_CHANNEL_SOURCES)),+check=reset)
	$(call gatesim_expect_fail,bad-reset-cda_channel,'ch_parked unknown')

gatesim-bad-reset-cda_top: $(GATESIM_BAD)/cda_top_reset.v
	-$(call gatesim_run,bad-reset-cda_top,top_tb,$(subst $(GATESIM_TOP_NETLIST),$<,$(GATESIM_TOP_SOURCES)),+check=reset)
	$(call gatesim_expect_fail,bad-reset-cda_top,'dump_ready unknown')

# One word of the Q waveform SRAM of channel 2 reads bit 5 high, so only that channel fails.
gatesim-bad-mbist: $(GATESIM_BAD)/sram_2p_stuck.sv
	-$(call gatesim_run,bad-mbist,top_tb,$(subst $(GATESIM_SRAM_2P),$<,$(GATESIM_TOP_SOURCES)),+check=mbist)
	$(call gatesim_expect_fail,bad-mbist,'^planted .*u_chan2' 'fail 0x08')
	@test $$(grep -c '^planted' $(GATESIM_DIR)/bad-mbist.log) -eq 1 || { echo "bad-mbist: the fault is not in exactly one SRAM"; exit 1; }

gatesim-bad: gatesim-bad-scan-cda_channel gatesim-bad-scan-cda_top gatesim-bad-reset-cda_channel \
  gatesim-bad-reset-cda_top gatesim-bad-mbist

.PHONY: gatesim-bad gatesim-bad-scan-cda_channel gatesim-bad-scan-cda_top gatesim-bad-reset-cda_channel \
  gatesim-bad-reset-cda_top gatesim-bad-mbist
