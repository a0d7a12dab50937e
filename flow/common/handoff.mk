# HAND-OFF VIEWS
# No flow file is a prerequisite here, since make would then run the flow to refresh it. Each
# view checks its own input instead and stops on a missing one.

SLICE ?= $(BUILD)/rop_slice
TOP ?= $(BUILD)/rop_top
SLICE_VIEWS ?= $(SLICE)/views
HANDOFF ?= $(BUILD)/handoff
HANDOFF_SLICE = $(HANDOFF)/rop_slice
HANDOFF_TOP = $(HANDOFF)/rop_top
HANDOFF_CORNERS = SS TT FF
TOP_FINAL_DB ?= $(TOP)/9_final.odb

.PHONY: handoff handoff-slice handoff-top pin-order test-pin-order

handoff: handoff-slice handoff-top

# Copied views as view=source
SLICE_HANDOFF_COPIES = \
  rop_slice.gds=$(SLICE)/8_final.gds \
  rop_slice.lef=$(SLICE_VIEWS)/rop_slice.lef \
  $(foreach corner,$(HANDOFF_CORNERS),rop_slice_$(corner).lib=$(SLICE_VIEWS)/rop_slice_$(corner).lib \
    rop_slice_$(corner).insertion=$(SLICE_VIEWS)/rop_slice_$(corner).insertion) \
  rop_slice.v=$(SLICE)/8_final.v \
  rop_slice.spef=$(SLICE)/8_final.spef \
  rop_slice_func.sdc=constraints/rop_slice_func.sdc \
  rop_slice_shift.sdc=constraints/rop_slice_shift.sdc

TOP_HANDOFF_COPIES = \
  rop_top.gds=$(TOP)/9_final.gds \
  rop_top.v=$(TOP)/9_final.v \
  rop_top_func.sdc=constraints/rop_top_func.sdc \
  rop_top_shift.sdc=constraints/rop_top_shift.sdc

# Written here as view=source
TOP_HANDOFF_WRITTEN = \
  rop_top.lef=$(TOP_FINAL_DB) \
  rop_top.spef=$(TOP_FINAL_DB) \
  $(foreach corner,$(HANDOFF_CORNERS),rop_top_$(corner).lib=$(TOP_FINAL_DB)) \
  rop_top.pins=$(TOP)/9_final.def

handoff_view = $(firstword $(subst =, ,$(1)))
handoff_source = $(lastword $(subst =, ,$(1)))

# COPIES
# A view is copied again only when its source differs, so the top's models that read the slice's
# are not written again for nothing.
# $(1): view path, $(2): source
define handoff_copy
$(1): FORCE
	@test -f $(2) || { echo "handoff: FAIL $(notdir $(1)): missing input $(2)"; exit 1; }
	@mkdir -p $(dir $(1))
	@cmp -s $(2) $(1) || { cp $(2) $(1).part && mv $(1).part $(1) && echo "handoff: $(1) from $(2)"; }
endef

$(foreach pair,$(SLICE_HANDOFF_COPIES),$(eval $(call handoff_copy,$(HANDOFF_SLICE)/$(call handoff_view,$(pair)),$(call handoff_source,$(pair)))))
$(foreach pair,$(TOP_HANDOFF_COPIES),$(eval $(call handoff_copy,$(HANDOFF_TOP)/$(call handoff_view,$(pair)),$(call handoff_source,$(pair)))))

# TOP ABSTRACT, PARASITICS AND TIMING MODELS
# One session for the abstract and the SPEF, then one a corner for the models, which read the
# slice's model of the same corner
HANDOFF_TOP_ENV = THREADS=$(THREADS) HANDOFF_VIEWS=$(HANDOFF_TOP) TOP_DB=$(TOP_FINAL_DB)

$(HANDOFF_TOP)/keys/abstract.key: $(HANDOFF_SLICE)/rop_slice_SS.lib FORCE
	@$(STAGE_KEY) $@ $(TOP_FINAL_DB) $(HANDOFF_SLICE)/rop_slice_SS.lib flow/common/handoff_top.tcl \
	  flow/common/platform.tcl -- "$(OPENROAD_VERSION)"
$(HANDOFF_TOP)/rop_top.lef $(HANDOFF_TOP)/rop_top.spef &: $(HANDOFF_TOP)/keys/abstract.key
	$(call run_stage,abstract,$(HANDOFF_TOP),env $(HANDOFF_TOP_ENV) VIEW=abstract CORNER=SS \
	  SLICE_LIB=$(HANDOFF_SLICE)/rop_slice_SS.lib $(OPENROAD) flow/common/handoff_top.tcl)
	@test -s $(HANDOFF_TOP)/rop_top.lef && test -s $(HANDOFF_TOP)/rop_top.spef

.PRECIOUS: $(HANDOFF_TOP)/keys/rop_top_%.key
$(HANDOFF_TOP)/keys/rop_top_%.key: $(HANDOFF_SLICE)/rop_slice_%.lib $(HANDOFF_TOP)/rop_top.spef FORCE
	@$(STAGE_KEY) $@ $(TOP_FINAL_DB) $(HANDOFF_TOP)/rop_top.spef $(HANDOFF_SLICE)/rop_slice_$*.lib \
	  flow/common/handoff_top.tcl flow/common/handoff_top.sdc flow/common/platform.tcl -- "$(OPENROAD_VERSION)"
$(HANDOFF_TOP)/rop_top_%.lib: $(HANDOFF_TOP)/keys/rop_top_%.key
	$(call run_stage,liberty_$*,$(HANDOFF_TOP),env $(HANDOFF_TOP_ENV) VIEW=liberty CORNER=$* \
	  SLICE_LIB=$(HANDOFF_SLICE)/rop_slice_$*.lib $(OPENROAD) flow/common/handoff_top.tcl)

# PIN LIST
$(HANDOFF_TOP)/rop_top.pins: FORCE
	@test -f $(TOP)/9_final.def || { echo "handoff: FAIL rop_top.pins: missing input $(TOP)/9_final.def"; exit 1; }
	@mkdir -p $(HANDOFF_TOP)
	@scripts/pin_list.py $(TOP)/9_final.def $@

# MANIFESTS
# Each view with its sha256 and the stage file it comes from
# $(1): level folder, $(2): view=source pairs
define handoff_manifest
	@{ echo "# Written by flow/common/handoff.mk: sha256, view, source"; \
	  for pair in $(2); do \
	    view=$${pair%%=*}; source=$${pair#*=}; \
	    echo "$$(sha256sum $(1)/$$view | cut -d' ' -f1)  $$view  $$source"; \
	  done; } > $(1)/manifest.txt.part
	@mv $(1)/manifest.txt.part $(1)/manifest.txt
	@echo "handoff: $(1)/manifest.txt, $$(($$(wc -l < $(1)/manifest.txt) - 1)) views"
endef

handoff-slice: $(foreach pair,$(SLICE_HANDOFF_COPIES),$(HANDOFF_SLICE)/$(call handoff_view,$(pair)))
	$(call handoff_manifest,$(HANDOFF_SLICE),$(SLICE_HANDOFF_COPIES))

handoff-top: $(foreach pair,$(TOP_HANDOFF_COPIES) $(TOP_HANDOFF_WRITTEN),$(HANDOFF_TOP)/$(call handoff_view,$(pair)))
	$(call handoff_manifest,$(HANDOFF_TOP),$(TOP_HANDOFF_COPIES) $(TOP_HANDOFF_WRITTEN))

# PIN ORDER
# The south edge of the final layout, west to east, against the table in the integration notes
PIN_ORDER_DEF ?= $(TOP)/9_final.def
PIN_ORDER_BUILD ?= $(HANDOFF)/pin_order

pin-order:
	@mkdir -p $(PIN_ORDER_BUILD)
	@test -f $(PIN_ORDER_DEF) || { echo "FAIL pin-order: missing input $(PIN_ORDER_DEF)"; exit 1; }
	@scripts/pin_list.py $(PIN_ORDER_DEF) $(PIN_ORDER_BUILD)/rop_top.pins
	@scripts/check_pin_order.py $(PIN_ORDER_BUILD)/rop_top.pins doc/integration.rst

# The check must fail on a DEF with two pins of one group exchanged, naming both, and without a DEF
test-pin-order:
	@mkdir -p $(PIN_ORDER_BUILD)/selftest
	@tests/cases/pin_order_swap.py $(PIN_ORDER_DEF) $(PIN_ORDER_BUILD)/selftest/swapped.def frag1_valid frag1_ready
	@if $(SELFTEST_MAKE) pin-order PIN_ORDER_DEF=$(PIN_ORDER_BUILD)/selftest/swapped.def \
	    PIN_ORDER_BUILD=$(PIN_ORDER_BUILD)/selftest > $(PIN_ORDER_BUILD)/selftest/swapped.out 2>&1; then \
	  cat $(PIN_ORDER_BUILD)/selftest/swapped.out; echo "selftest: FAIL pin-order passed the swapped pins"; exit 1; \
	fi
	@grep -q '^FAIL pin-order: position 66 from the west: frag1_ready, the notes give frag1_valid$$' \
	    $(PIN_ORDER_BUILD)/selftest/swapped.out \
	  && grep -q '^pin-order: FAIL, 2 differences' $(PIN_ORDER_BUILD)/selftest/swapped.out \
	  || { cat $(PIN_ORDER_BUILD)/selftest/swapped.out; echo "selftest: FAIL pin-order missed the swapped pins"; exit 1; }
	@grep '^FAIL' $(PIN_ORDER_BUILD)/selftest/swapped.out | sed 's/^/selftest: /'
	@if $(SELFTEST_MAKE) pin-order PIN_ORDER_DEF=$(PIN_ORDER_BUILD)/selftest/missing.def \
	    PIN_ORDER_BUILD=$(PIN_ORDER_BUILD)/selftest > $(PIN_ORDER_BUILD)/selftest/missing.out 2>&1; then \
	  cat $(PIN_ORDER_BUILD)/selftest/missing.out; echo "selftest: FAIL pin-order passed without a DEF"; exit 1; \
	fi
	@echo "selftest: $$(grep -m1 '^FAIL' $(PIN_ORDER_BUILD)/selftest/missing.out)"
	@echo "selftest: pin-order PASS"
