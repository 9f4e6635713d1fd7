# FUNCTIONAL ECO OF RELEASE 1.1
# The patches in eco/ apply, in the order of their names, to a copy of the
# RTL, the bench and the model. The 1.0 sources stay as they are, so that the
# released databases are still rebuilt from them, and the ECO stage changes
# the released top's final database.
ECO_SRC := $(BUILD)/eco/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_TESTS ?= stamp
ECO_LEVEL := $(BUILD)/cda_top_eco

$(ECO_SRC)/applied.txt: $(ECO_PATCHES) $(shell find rtl tb model -type f)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	touch $@.part
	cp -r rtl tb model $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; \
	  echo $$patch >> $@.part; \
	done
	mv $@.part $@

$(BUILD)/eco/design.json: design.json scripts/eco_design.py $(ECO_SRC)/applied.txt
	python3 scripts/eco_design.py design.json --source $(ECO_SRC) $(foreach test,$(ECO_TESTS),--test $(test)) --out $@

eco-src: $(BUILD)/eco/design.json
.PHONY: eco-src

# The ECO stage on the released top's final layout, in three steps: the edit
# and its routing, the released wires given back to every net that the
# router moved without need (each round gives its new wires back to the nets
# of the violations left, up to five rounds), and the refill, extraction and
# reports.
ECO_BASE := $(BUILD)/cda_top/6_final.def
ECO_ENV = DESIGN=cda_top RESULTS=$(ECO_LEVEL) REPORTS=$(ECO_LEVEL)/reports SDC=$(SDC_cda_top)

$(ECO_LEVEL)/eco_routed.def: $(ECO_BASE) $(FLOW_DIR)/eco_stamp.tcl
	@mkdir -p $(ECO_LEVEL)/reports $(ECO_LEVEL)/logs
	$(ECO_ENV) BASE_DEF=$(ECO_BASE) CORNER=both $(PNR_RUN) $(FLOW_DIR)/eco_stamp.tcl \
	  2>&1 | tee $(ECO_LEVEL)/logs/eco_stamp.log; test $${PIPESTATUS[0]} -eq 0

$(ECO_LEVEL)/eco_merged.def: $(ECO_LEVEL)/eco_routed.def $(ECO_BASE) scripts/def_keep_wires.py $(FLOW_DIR)/eco_check.tcl
	cp $(ECO_LEVEL)/eco_rerouted.txt $(ECO_LEVEL)/eco_new_wires.txt
	for round in 1 2 3 4 5; do \
	  python3 scripts/def_keep_wires.py $(ECO_LEVEL)/eco_routed.def $(ECO_BASE) \
	    --nets $(ECO_LEVEL)/eco_new_wires.txt --out $@.part --rects $(ECO_LEVEL)/eco_wires.txt || exit 1; \
	  $(ECO_ENV) CHECK_DEF=$@.part CHECK_REPORT=$(ECO_LEVEL)/reports/eco_check_$$round.rpt \
	    $(PNR_RUN) $(FLOW_DIR)/eco_check.tcl > $(ECO_LEVEL)/logs/eco_check_$$round.log 2>&1 || exit 1; \
	  test -f $(ECO_LEVEL)/reports/eco_check_$$round.rpt || exit 1; \
	  violations=$$(grep -c '^violation type' $(ECO_LEVEL)/reports/eco_check_$$round.rpt); \
	  echo "round $$round: $$violations violations"; \
	  if [ $$violations -eq 0 ]; then mv $@.part $@; exit 0; fi; \
	  grep 'srcs:' $(ECO_LEVEL)/reports/eco_check_$$round.rpt | grep -o 'net:[^ ]*' | sed 's/^net://' \
	    >> $(ECO_LEVEL)/eco_new_wires.txt; \
	  sort -u $(ECO_LEVEL)/eco_new_wires.txt -o $(ECO_LEVEL)/eco_new_wires.txt; \
	done; echo "violations left after five rounds"; exit 1

$(ECO_LEVEL)/6_final.odb $(ECO_LEVEL)/6_final.def $(ECO_LEVEL)/6_final.v $(ECO_LEVEL)/6_final.spef &: \
    $(ECO_LEVEL)/eco_merged.def $(FLOW_DIR)/eco_finish.tcl scripts/spef_scale.py
	$(ECO_ENV) CORNER=both $(PNR_RUN) $(FLOW_DIR)/eco_finish.tcl \
	  2>&1 | tee $(ECO_LEVEL)/logs/eco_finish.log; test $${PIPESTATUS[0]} -eq 0

$(ECO_LEVEL)/6_final.gds: $(ECO_LEVEL)/6_final.def scripts/gds_merge.py $(BUILD)/cda_channel/6_final.gds
	$(PYTHON_EXE) scripts/gds_merge.py --def $(ECO_LEVEL)/6_final.def $(call gds_inputs,cda_top) \
	  --map $(PLATFORM_DIR)/sg13g2.map --top cda_top --out $@ > $(ECO_LEVEL)/logs/6_gds.log 2>&1 \
	  || (tail -5 $(ECO_LEVEL)/logs/6_gds.log; false)
	tail -1 $(ECO_LEVEL)/logs/6_gds.log

eco-layout: $(ECO_LEVEL)/6_final.gds
.PHONY: eco-layout
