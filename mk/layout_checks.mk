# LAYOUT CHECKS
# Utilization, channels, spares, decap and pins on a level's layout. The DEF
# defaults to the placed one until the final layout exists.
LAYOUT_DEF_cda_channel ?= $(BUILD)/cda_channel/3_3_place.def
LAYOUT_DEF_cda_top ?= $(BUILD)/cda_top/3_3_place.def
LAYOUT_CHECKS := $(BUILD)/layout_checks

define layout_check
check-layout-$(1): $(LAYOUT_DEF_$(1))
	@mkdir -p $(LAYOUT_CHECKS)
	FLOW_DIR=$(FLOW_DIR) DESIGN=$(1) DEF=$(LAYOUT_DEF_$(1)) $(OPENROAD) scripts/check_layout.tcl \
	  2>&1 | tee $(LAYOUT_CHECKS)/$(1).rpt; test $$$${PIPESTATUS[0]} -eq 0
.PHONY: check-layout-$(1)
endef
$(eval $(call layout_check,cda_channel))
$(eval $(call layout_check,cda_top))

# Each case copies the base layout with one fault. The base is the top's
# layout with spare groups and decap added, and must pass the item that its
# case then fails, or the case proves nothing.
LAYOUT_BAD_DEF ?= $(LAYOUT_DEF_cda_top)
LAYOUT_BAD := $(LAYOUT_CHECKS)/bad
LAYOUT_BAD_ITEMS := utilization channels spares decap pins
LAYOUT_BAD_ENV = FLOW_DIR=$(FLOW_DIR) DESIGN=cda_top

check-layout-bad: $(LAYOUT_BAD_DEF)
	@mkdir -p $(LAYOUT_BAD)
	$(LAYOUT_BAD_ENV) DEF=$(LAYOUT_BAD_DEF) BAD_DEF=$(LAYOUT_BAD)/base.def \
	  $(OPENROAD) tests/cases/layout_bad_base.tcl > $(LAYOUT_BAD)/base.log 2>&1
	$(LAYOUT_BAD_ENV) DEF=$(LAYOUT_BAD)/base.def $(OPENROAD) scripts/check_layout.tcl \
	  > $(LAYOUT_BAD)/base.rpt 2>&1 || true
	for item in $(LAYOUT_BAD_ITEMS); do \
	  $(LAYOUT_BAD_ENV) DEF=$(LAYOUT_BAD)/base.def BAD_DEF=$(LAYOUT_BAD)/$$item.def \
	    $(OPENROAD) tests/cases/layout_bad_$$item.tcl > $(LAYOUT_BAD)/$$item.log 2>&1 || exit 1; \
	  ! $(LAYOUT_BAD_ENV) DEF=$(LAYOUT_BAD)/$$item.def $(OPENROAD) scripts/check_layout.tcl \
	    > $(LAYOUT_BAD)/$$item.rpt 2>&1 || exit 1; \
	  grep -E "^(pass|FAIL)  $$item:" $(LAYOUT_BAD)/base.rpt $(LAYOUT_BAD)/$$item.rpt; \
	  grep -q "^pass  $$item:" $(LAYOUT_BAD)/base.rpt || exit 1; \
	  grep -q "^FAIL  $$item:" $(LAYOUT_BAD)/$$item.rpt || exit 1; \
	done
	grep -qE "^FAIL  pins: .* 1 off their edge.* 1 on a wrong layer.* 1 within .* 1 off the" $(LAYOUT_BAD)/pins.rpt
.PHONY: check-layout-bad
