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

# The ECO stage on the released top's final database, and its GDS.
ECO_BASE := $(BUILD)/cda_top/6_final.odb

$(ECO_LEVEL)/6_final.odb $(ECO_LEVEL)/6_final.def $(ECO_LEVEL)/6_final.v $(ECO_LEVEL)/6_final.spef &: \
    $(ECO_BASE) $(FLOW_DIR)/eco_stamp.tcl
	@mkdir -p $(ECO_LEVEL)/reports $(ECO_LEVEL)/logs
	DESIGN=cda_top RESULTS=$(ECO_LEVEL) REPORTS=$(ECO_LEVEL)/reports BASE_ODB=$(ECO_BASE) SDC=$(SDC_cda_top) CORNER=both \
	  $(PNR_RUN) $(FLOW_DIR)/eco_stamp.tcl 2>&1 | tee $(ECO_LEVEL)/logs/eco_stamp.log; test $${PIPESTATUS[0]} -eq 0

$(ECO_LEVEL)/6_final.gds: $(ECO_LEVEL)/6_final.def scripts/gds_merge.py $(BUILD)/cda_channel/6_final.gds
	$(PYTHON_EXE) scripts/gds_merge.py --def $(ECO_LEVEL)/6_final.def $(call gds_inputs,cda_top) \
	  --map $(PLATFORM_DIR)/sg13g2.map --top cda_top --out $@ > $(ECO_LEVEL)/logs/6_gds.log 2>&1 \
	  || (tail -5 $(ECO_LEVEL)/logs/6_gds.log; false)
	tail -1 $(ECO_LEVEL)/logs/6_gds.log

eco-layout: $(ECO_LEVEL)/6_final.gds
.PHONY: eco-layout
