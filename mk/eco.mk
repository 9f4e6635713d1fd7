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
