# Layout stages, included by the top Makefile
LAYOUT_FLOW := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
BUILD ?= build
THREADS ?= 6
LAYOUT_BUILD ?= $(BUILD)/layout
PNR ?= openroad -exit
PICTURE_TOOL ?= openroad -gui -no_init
LAYOUT_PICTURE ?= $(LAYOUT_BUILD)/layout.png
PICTURE_WIDTH ?= 800
LAYOUT_COMMON := $(LAYOUT_FLOW)/load.tcl $(LAYOUT_FLOW)/settings.tcl

# A stage reruns only when the content of its inputs changes: the checksum file
# is rewritten only then, and its time is what make compares. A layout may name a
# script of its own for a stage (LAYOUT_SCRIPT_macros, for one).
layout_script = $(or $(LAYOUT_SCRIPT_$(1)),$(LAYOUT_FLOW)/$(1).tcl)

define layout_stage
$(LAYOUT_BUILD)/$(1).sum: layout-force $(if $(2),$(LAYOUT_BUILD)/$(2).odb,$$(NETLIST))
	@mkdir -p $$(@D)
	@sha256sum $(LAYOUT_COMMON) $$(call layout_script,$(3)) $$(SDC) $(if $(2),$(LAYOUT_BUILD)/$(2).odb,$$(NETLIST)) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(LAYOUT_BUILD)/$(1).odb: $(LAYOUT_BUILD)/$(1).sum
	@echo "layout: $(1)"
	@NETLIST=$$(NETLIST) SDC=$$(SDC) THREADS=$$(THREADS) LAYOUT_BUILD=$(LAYOUT_BUILD) \
	  LAYOUT_IN=$(if $(2),$(LAYOUT_BUILD)/$(2).odb) LAYOUT_OUT=$(LAYOUT_BUILD)/$(1) \
	  $$(PNR) $$(call layout_script,$(3)) > $(LAYOUT_BUILD)/$(1).log 2>&1 || \
	  { tail -20 $(LAYOUT_BUILD)/$(1).log; exit 1; }
	@grep -h "^$(3): " $(LAYOUT_BUILD)/$(1).log || true

layout-$(3): $(LAYOUT_BUILD)/$(1).odb
.PHONY: layout-$(3)
endef

$(eval $(call layout_stage,1_floorplan,,floorplan))
$(eval $(call layout_stage,2_macros,1_floorplan,macros))
$(eval $(call layout_stage,3_taps,2_macros,taps))
$(eval $(call layout_stage,4_power,3_taps,power))
$(eval $(call layout_stage,5_pins,4_power,pins))
$(eval $(call layout_stage,6_scan_swap,5_pins,scan_swap))
$(eval $(call layout_stage,7_global_place,6_scan_swap,global_place))
$(eval $(call layout_stage,8_scan_stitch,7_global_place,scan_stitch))
$(eval $(call layout_stage,9_detail_place,8_scan_stitch,detail_place))
$(eval $(call layout_stage,10_cts,9_detail_place,cts))
$(eval $(call layout_stage,11_global_route,10_cts,global_route))

# Picture of the routed layout with the memories named, small enough for the README.
# The viewer runs without a screen and reports a failed write only in its log.
$(LAYOUT_PICTURE): $(LAYOUT_BUILD)/final.def $(LAYOUT_FLOW)/picture.tcl
	@rm -f $@
	@LAYOUT_DEF=$< LAYOUT_PICTURE=$@ LAYOUT_PICTURE_WIDTH=$(PICTURE_WIDTH) QT_QPA_PLATFORM=offscreen \
	  $(PICTURE_TOOL) $(LAYOUT_FLOW)/picture.tcl > $(LAYOUT_BUILD)/picture.log 2>&1 && test -s $@ || \
	  { tail -20 $(LAYOUT_BUILD)/picture.log; exit 1; }

layout-picture: $(LAYOUT_PICTURE)

# Static drop at the typical corner, with default activity
layout-ir: $(LAYOUT_BUILD)/11_global_route.odb
	@CORNER=tt SDC=$(SDC) LAYOUT_IN=$< LAYOUT_OUT=$(LAYOUT_BUILD)/ir $(PNR) $(LAYOUT_FLOW)/ir_drop.tcl \
	  > $(LAYOUT_BUILD)/ir.log 2>&1 || { tail -20 $(LAYOUT_BUILD)/ir.log; exit 1; }
	@grep -E "^(Net|Total power|Worstcase IR drop|Percentage drop)" $(LAYOUT_BUILD)/ir.log

# Clock tree figures on the routed layout with its extracted wires at every corner, and
# on the layout before the tree, which must fail
CLOCK_LAYOUT ?= $(LAYOUT_BUILD)
CLOCK_SDC ?= $(SDC)

layout-clocks: $(foreach corner,ss tt ff,$(CLOCK_LAYOUT)/final.$(corner).spef) $(CLOCK_LAYOUT)/final.odb
	@status=0; for corner in ss tt ff; do \
	  CORNER=$$corner SDC=$(CLOCK_SDC) LAYOUT_IN=$(CLOCK_LAYOUT)/final.odb LAYOUT_SPEF=$(CLOCK_LAYOUT)/final \
	    $(PNR) scripts/clock_report.tcl \
	    > $(CLOCK_LAYOUT)/clocks_$$corner.log 2>&1 || status=1; \
	  sed -n '/^clock  /,$$p' $(CLOCK_LAYOUT)/clocks_$$corner.log; \
	done; exit $$status

layout-clocks-case: $(LAYOUT_BUILD)/9_detail_place.odb
	@CORNER=ss SDC=$(SDC) LAYOUT_IN=$(LAYOUT_BUILD)/9_detail_place.odb $(PNR) scripts/clock_report.tcl \
	  > $(LAYOUT_BUILD)/clocks_case.log 2>&1; status=$$?; \
	  sed -n '/^clock  /,$$p' $(LAYOUT_BUILD)/clocks_case.log; \
	  if [ $$status -ne 1 ]; then echo "layout-clocks-case: the report exited with $$status, not 1"; exit 1; fi; \
	  echo "layout-clocks-case: the layout without a tree fails as it must"
layout: layout-global_route
layout-force:
.PHONY: layout layout-picture layout-ir layout-clocks layout-clocks-case layout-force

# Floorplan check on the placed layout, and on the case that must fail
FLOORPLAN_CASE := tests/cases/floorplan

layout-check: $(LAYOUT_BUILD)/9_detail_place.odb
	@python3 scripts/check_floorplan.py $(LAYOUT_BUILD)/9_detail_place.def

layout-check-case:
	@mkdir -p $(LAYOUT_BUILD)
	@python3 scripts/check_floorplan.py $(FLOORPLAN_CASE)/bad_floorplan.def > $(LAYOUT_BUILD)/check_case.log; \
	  status=$$?; cat $(LAYOUT_BUILD)/check_case.log; \
	  if [ $$status -ne 1 ]; then echo "layout-check-case: the check exited with $$status, not 1"; exit 1; fi; \
	  while read -r name; do \
	    grep -q "^FAIL $$name:" $(LAYOUT_BUILD)/check_case.log || { echo "layout-check-case: no failure for $$name"; exit 1; }; \
	  done < $(FLOORPLAN_CASE)/expected_failures.txt; \
	  echo "layout-check-case: every expected failure seen"

.PHONY: layout-check layout-check-case
