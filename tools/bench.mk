# PARTITION BENCH
# The channel's bench at its pins, at the periods of both grades. A run
# passes on exit code 0 with BENCH PASS as its last line and no error line,
# so a crash, a time-out or a missing line fails it.
BENCH_DIR := $(BUILD)/bench
BENCH_PERIODS ?= 8.695 8.0
BENCH_PARTITION_TESTS ?= skip_flag
BENCH_PARTITION_SOURCES = $(GATESIM_CELLS) $(GATESIM_SRAM_1P) $(GATESIM_SRAM_2P) $(GATESIM_SRAMS) \
  $(call rtl_files,cda_channel) tests/partition/cda_channel_tb.sv

bench-partition: $(BENCH_PARTITION_SOURCES)
	@mkdir -p $(BENCH_DIR)
	printf '%s\n' -DFUNCTIONAL -nospecify $(BENCH_PARTITION_SOURCES) > $(BENCH_DIR)/cda_channel_tb.f
	@failed=0; \
	for test in $(BENCH_PARTITION_TESTS); do \
	  for period in $(BENCH_PERIODS); do \
	    run=$$test-$$period; \
	    log=$(BENCH_DIR)/cda_channel_tb-$$run.log; \
	    start=$$(date +%s%N); \
	    timeout 300 $(SIM) sim -f $(BENCH_DIR)/cda_channel_tb.f --top cda_channel_tb --threads $(THREADS) \
	      --build-threads $(THREADS) +test=$$test +period_ns=$$period > $$log 2>&1; \
	    status=$$?; \
	    grep -E '^(ERROR|FATAL|CASE|BENCH|cda_channel_tb:)' $$log | sed "s/^/$$run: /"; \
	    awk -v ns=$$(( $$(date +%s%N) - start )) -v status=$$status -v run=$$run \
	      'BEGIN { printf "%s: run time %.1f s, exit %d\n", run, ns / 1e9, status }'; \
	    if test $$status -eq 0 && test "$$(tail -n 1 $$log)" = "BENCH PASS" \
	      && ! grep -qE '^(ERROR|FATAL)|BENCH FAIL' $$log; then \
	      echo "$$run: pass"; \
	    else \
	      echo "$$run: FAIL, see $$log"; \
	      failed=1; \
	    fi; \
	  done; \
	done; \
	test $$failed -eq 0

.PHONY: bench-partition
