# Repair, routing, GDS and hand-off views, included by the top Makefile after flow.mk
ROUTE_THREADS ?= 8
ROUTE_COMMON := $(LAYOUT_FLOW)/settings.tcl $(LAYOUT_FLOW)/corners.tcl
PYTHON_EXE ?= python3
FINAL := $(LAYOUT_BUILD)/final

# Stages after the global route time both modes at every corner. As with the
# stages before them, each reruns only when the content of its inputs changes.
# Arguments: stage, previous stage, script, stage whose SPEF is read.
define route_stage
$(LAYOUT_BUILD)/$(1).sum: layout-force $(LAYOUT_BUILD)/$(2).odb
	@mkdir -p $$(@D)
	@sha256sum $(ROUTE_COMMON) $(LAYOUT_FLOW)/$(3).tcl $$(SDC) $$(SCAN_SDC) $(LAYOUT_BUILD)/$(2).odb \
	  $(if $(4),$(foreach corner,ss tt ff,$(LAYOUT_BUILD)/$(4).$(corner).spef)) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(LAYOUT_BUILD)/$(1).odb: $(LAYOUT_BUILD)/$(1).sum
	@echo "layout: $(1)"
	@SDC=$$(SDC) SCAN_SDC=$$(SCAN_SDC) THREADS=$(ROUTE_THREADS) LAYOUT_BUILD=$(LAYOUT_BUILD) \
	  LAYOUT_IN=$(LAYOUT_BUILD)/$(2).odb LAYOUT_OUT=$(LAYOUT_BUILD)/$(1) LAYOUT_FINAL=$(FINAL) \
	  LAYOUT_SPEF=$(if $(4),$(LAYOUT_BUILD)/$(4)) \
	  $$(PNR) $(LAYOUT_FLOW)/$(3).tcl > $(LAYOUT_BUILD)/$(1).log 2>&1 || \
	  { tail -20 $(LAYOUT_BUILD)/$(1).log; exit 1; }
	@grep -h "^$(3): " $(LAYOUT_BUILD)/$(1).log || true

layout-$(3): $(LAYOUT_BUILD)/$(1).odb
.PHONY: layout-$(3)
endef

$(eval $(call route_stage,12_repair,11_global_route,repair,))
$(eval $(call route_stage,13_detail_route,12_repair,detail_route,))
$(eval $(call route_stage,14_eco,13_detail_route,eco,13_detail_route))
$(eval $(call route_stage,15_finish,14_eco,finish,14_eco))

# The router's SPEF files come with its database.
$(foreach corner,ss tt ff,$(LAYOUT_BUILD)/13_detail_route.$(corner).spef): $(LAYOUT_BUILD)/13_detail_route.odb
	@test -f $@
$(foreach corner,ss tt ff,$(LAYOUT_BUILD)/14_eco.$(corner).spef): $(LAYOUT_BUILD)/14_eco.odb
	@test -f $@
$(FINAL).def $(FINAL).odb $(FINAL).v $(FINAL).ss.spef $(FINAL).tt.spef $(FINAL).ff.spef: $(LAYOUT_BUILD)/15_finish.odb
	@test -f $@

# GDS: the kit's cells and the SRAMs merged with the final DEF
PLATFORM := $(FLOW_HOME)/platforms/sky130hd
SRAM_KIT := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_NAMES := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8

$(FINAL).gds: $(LAYOUT_BUILD)/15_finish.odb $(LAYOUT_FLOW)/merge_gds.py
	@echo "layout: gds"
	@$(PYTHON_EXE) $(LAYOUT_FLOW)/merge_gds.py --def $(FINAL).def --lyt $(PLATFORM)/sky130hd.lyt \
	  --lef $(PLATFORM)/lef/sky130_fd_sc_hd.tlef $(PLATFORM)/lef/sky130_fd_sc_hd_merged.lef \
	    $(foreach name,$(SRAM_NAMES),$(SRAM_KIT)/lef/$(name).lef) \
	  --gds $(PLATFORM)/gds/sky130_fd_sc_hd.gds $(foreach name,$(SRAM_NAMES),$(SRAM_KIT)/gds/$(name).gds) \
	  --top sts_combiner --out $(FINAL).next.gds > $(LAYOUT_BUILD)/gds.log 2>&1 || { cat $(LAYOUT_BUILD)/gds.log; exit 1; }
	@mv $(FINAL).next.gds $@
	@cat $(LAYOUT_BUILD)/gds.log

layout-gds: $(FINAL).gds
route: layout-gds

# Hand-off views. Each Liberty view is written with one corner loaded, from
# constraints without the driving cells, which would count into every arc.
VIEW_DIR := $(BUILD)/views
VIEW_SDC := $(LAYOUT_BUILD)/views_func.sdc

$(VIEW_DIR)/sts_combiner.lef: $(LAYOUT_BUILD)/15_finish.odb $(FINAL).gds $(LAYOUT_FLOW)/views.tcl $(SDC) $(SCAN_SDC)
	@echo "layout: views"
	@mkdir -p $(VIEW_DIR)
	@sed '/set_driving_cell/d' $(SDC) > $(VIEW_SDC)
	@for corner in ss ff; do \
	  CORNERS=$$corner SDC=$(VIEW_SDC) THREADS=$(ROUTE_THREADS) LAYOUT_IN=$(FINAL).odb LAYOUT_SPEF=$(FINAL) \
	    VIEW_DIR=$(VIEW_DIR) $(PNR) $(LAYOUT_FLOW)/views.tcl > $(LAYOUT_BUILD)/views_$$corner.log 2>&1 || \
	    { tail -20 $(LAYOUT_BUILD)/views_$$corner.log; exit 1; }; \
	done
	@cp $(FINAL).gds $(VIEW_DIR)/sts_combiner.gds
	@cp $(FINAL).v $(VIEW_DIR)/sts_combiner.v
	@cp $(FINAL).ss.spef $(VIEW_DIR)/sts_combiner_ss.spef
	@cp $(FINAL).ff.spef $(VIEW_DIR)/sts_combiner_ff.spef
	@cp $(SDC) $(VIEW_DIR)/sts_combiner_func.sdc
	@cp $(SCAN_SDC) $(VIEW_DIR)/sts_combiner_scan.sdc
	@ls $(VIEW_DIR)

views: $(VIEW_DIR)/sts_combiner.lef

# Timing and electrical checks between layouts
signoff-quick: $(LAYOUT_BUILD)/15_finish.odb
	signoff run $(SIGNOFF_CONFIG) --only slack,electrical --out $(BUILD)/signoff/quick

.PHONY: layout-gds route views signoff-quick

# SRAM address and mask pins against the flow's 0.08 ns, from the finish stage's record
layout-sram-pins: $(LAYOUT_BUILD)/15_finish.odb
	@cat $(LAYOUT_BUILD)/15_finish.sram_pins.txt
	@grep -Eq ' 0 over ' $(LAYOUT_BUILD)/15_finish.sram_pins.txt || \
	  { echo "layout-sram-pins: pins over the limit"; exit 1; }

.PHONY: layout-sram-pins
