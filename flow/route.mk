# Repair, routing, GDS and hand-off views, included by the top Makefile after flow.mk
ROUTE_THREADS ?= 8
ROUTE_COMMON := $(LAYOUT_FLOW)/settings.tcl $(LAYOUT_FLOW)/corners.tcl $(LAYOUT_GRADE)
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

# Hand-off views, each rebuilt from the final layout on its own. They are those of
# release 2.0, with the constraints of its patched copy. VIEW_SOURCE=$(BUILD)/metal/layout/final
# with VIEW_FUNC_SDC=$(BUILD)/metal/src/constraints/func.sdc, or $(BUILD)/eco/layout/final or
# $(FINAL) with VIEW_FUNC_SDC=$(SDC), each with a VIEW_DIR of its own, gives release 1.2's,
# 1.1's or 1.0's.
VIEW_SOURCE ?= $(BUILD)/power/layout/final
VIEW_FUNC_SDC ?= $(BUILD)/power/src/constraints/func.sdc
VIEW_DIR ?= $(BUILD)/views
VIEW_LOGS := $(VIEW_DIR)/logs
VIEW_CORNERS := ss ff
VIEW_THREADS ?= 4
VIEWS := $(addprefix $(VIEW_DIR)/sts_combiner,.gds .lef .v _func.sdc _scan.sdc \
           $(foreach corner,$(VIEW_CORNERS),_$(corner).lib _$(corner).spef _alignment_$(corner).txt))

define copy_view
@mkdir -p $(@D)
@cp $< $@.next && mv $@.next $@
endef

$(VIEW_DIR)/sts_combiner.gds: $(VIEW_SOURCE).gds
	$(copy_view)
$(VIEW_DIR)/sts_combiner.v: $(VIEW_SOURCE).v
	$(copy_view)
$(VIEW_DIR)/sts_combiner_%.spef: $(VIEW_SOURCE).%.spef
	$(copy_view)

# Each Liberty view is written with one corner loaded, from constraints without the
# driving cells, which would count into every arc. The ss session writes the LEF too.
VIEW_MODEL_SDC := $(VIEW_LOGS)/func_without_drivers.sdc

$(VIEW_MODEL_SDC): $(VIEW_FUNC_SDC)
	@mkdir -p $(@D)
	@sed '/set_driving_cell/d' $< > $@

$(VIEW_DIR)/sts_combiner_%.lib: $(VIEW_SOURCE).odb $(VIEW_SOURCE).%.spef $(VIEW_MODEL_SDC) $(LAYOUT_FLOW)/views.tcl
	@echo "views: Liberty at $*"
	@mkdir -p $(@D) $(VIEW_LOGS)
	@CORNERS=$* SDC=$(VIEW_MODEL_SDC) THREADS=$(VIEW_THREADS) LAYOUT_IN=$(VIEW_SOURCE).odb LAYOUT_SPEF=$(VIEW_SOURCE) \
	  VIEW_DIR=$(VIEW_DIR) $(PNR) $(LAYOUT_FLOW)/views.tcl > $(VIEW_LOGS)/model_$*.log 2>&1 || \
	  { tail -20 $(VIEW_LOGS)/model_$*.log; exit 1; }

$(VIEW_DIR)/sts_combiner.lef: $(VIEW_DIR)/sts_combiner_ss.lib
	@test -f $@

# Constraints of each mode as the timer holds them on the routed layout at ss. Each
# port delay keeps the register nearest the mean clock arrival at ss as its reference.
# With a second corner loaded, the driving cells would name the ss library.
$(VIEW_DIR)/sts_combiner_func.sdc: $(VIEW_FUNC_SDC)
$(VIEW_DIR)/sts_combiner_scan.sdc: $(SCAN_SDC)
$(VIEW_DIR)/sts_combiner_%.sdc: $(VIEW_SOURCE).odb $(VIEW_SOURCE).ss.spef $(LAYOUT_FLOW)/views.tcl
	@echo "views: $* constraints"
	@mkdir -p $(@D) $(VIEW_LOGS)
	@CORNERS=ss SDC=$(filter %.sdc,$^) THREADS=$(VIEW_THREADS) LAYOUT_IN=$(VIEW_SOURCE).odb LAYOUT_SPEF=$(VIEW_SOURCE) \
	  VIEW_SDC=$@.next $(PNR) $(LAYOUT_FLOW)/views.tcl > $(VIEW_LOGS)/sdc_$*.log 2>&1 || \
	  { tail -20 $(VIEW_LOGS)/sdc_$*.log; exit 1; }
	@mv $@.next $@

# Launch and capture arrivals among the related clocks. The listing is taken whatever
# the clock report's verdicts, which layout-clocks judges, but not from a report that
# stopped before its end.
$(VIEW_DIR)/sts_combiner_alignment_%.txt: $(VIEW_SOURCE).odb $(VIEW_SOURCE).%.spef scripts/clock_report.tcl $(VIEW_FUNC_SDC)
	@echo "views: alignment at $*"
	@mkdir -p $(@D) $(VIEW_LOGS)
	@rm -f $@
	@CORNER=$* SDC=$(VIEW_FUNC_SDC) LAYOUT_IN=$(VIEW_SOURCE).odb LAYOUT_SPEF=$(VIEW_SOURCE) ALIGNMENT_REPORT=$@ \
	  $(PNR) scripts/clock_report.tcl > $(VIEW_LOGS)/alignment_$*.log 2>&1; \
	  grep -q '^clock_report: .* at $*$$' $(VIEW_LOGS)/alignment_$*.log && test -f $@ || \
	  { tail -20 $(VIEW_LOGS)/alignment_$*.log; rm -f $@; exit 1; }
	@grep -h '^alignment: [0-9]* paths' $(VIEW_LOGS)/alignment_$*.log

views: $(VIEWS)
	@ls -l $(VIEWS)

# Views read back as the upper level reads them. Every part runs, and any that fails
# fails the target.
VIEW_CHECK ?= $(VIEW_DIR)_check
LIMITS := signoff/sts_combiner.limits.toml
TIMER ?= sta -no_splash -exit
LEF_READER ?= openroad -exit -no_init

define check_views
VIEW_DIR=$(VIEW_DIR) CHECK_DIR=$(VIEW_CHECK) BUDGETS=$(VIEW_CHECK)/budgets.tcl $(TIMER) scripts/check_views.tcl
endef

views-check: $(VIEWS)
	@rm -rf $(VIEW_CHECK) && mkdir -p $(VIEW_CHECK)
	@python3 scripts/port_budgets.py $(LIMITS) > $(VIEW_CHECK)/budgets.tcl
	@for corner in $(VIEW_CORNERS); do for mode in func scan; do \
	  CORNER=$$corner PART=netlist MODE=$$mode $(check_views) > $(VIEW_CHECK)/netlist_$${mode}_$$corner.log 2>&1 & \
	done; done; wait
	@for corner in $(VIEW_CORNERS); do \
	  CORNER=$$corner PART=model $(check_views) > $(VIEW_CHECK)/model_$$corner.log 2>&1; \
	done
	@VIEW_DIR=$(VIEW_DIR) $(LEF_READER) scripts/check_lef.tcl > $(VIEW_CHECK)/lef.log 2>&1; \
	  $(PYTHON_EXE) scripts/check_gds.py --gds $(VIEW_DIR)/sts_combiner.gds --lef $(VIEW_DIR)/sts_combiner.lef \
	    --netlist $(VIEW_DIR)/sts_combiner.v > $(VIEW_CHECK)/gds.log 2>&1; true
	@status=0; \
	for log in $(foreach corner,$(VIEW_CORNERS),netlist_func_$(corner) netlist_scan_$(corner)) \
	           $(foreach corner,$(VIEW_CORNERS),model_$(corner)) lef gds; do \
	  grep -hE '^(pass|FAIL) |^check_views: .*ports,|^check_views: .*reference|^ports |^[a-z_*]+ .* (input|output) |^Error' \
	    $(VIEW_CHECK)/$$log.log; \
	  sed -n '/^check_views: reading the constraints/,/^check_views: constraints read/p' $(VIEW_CHECK)/$$log.log | \
	    grep -v '^check_views:' | grep . && { echo "views-check: messages while reading the constraints ($$log)"; status=1; }; \
	  tail -1 $(VIEW_CHECK)/$$log.log | grep -Eq '^check_(views|lef|gds): pass' || \
	    { echo "views-check: $$log did not pass ($(VIEW_CHECK)/$$log.log)"; status=1; }; \
	done; \
	memories=$$(grep -cE '^ *sky130_sram_' $(VIEW_DIR)/sts_combiner.v); \
	for corner in $(VIEW_CORNERS); do \
	  listing=$(VIEW_DIR)/sts_combiner_alignment_$$corner.txt; \
	  listed=$$(sed -n '/^Memory clock pins/,/^$$/p' $$listing | grep -c '/clk[01] '); \
	  pairs=$$(sed -n 's/^the data pin. \([0-9]*\) pairs from.*/\1/p' $$listing); \
	  echo "alignment at $$corner: $$listed memory clock pins listed for $$memories memories, $$pairs pairs"; \
	  [ "$$listed" -eq $$((2 * memories)) ] && [ "$$memories" -gt 0 ] || { echo "views-check: memory clock pins missing from $$listing"; status=1; }; \
	done; \
	if [ $$status -eq 0 ]; then echo "views-check: pass"; else echo "views-check: FAIL"; fi; exit $$status

# Bad cases. The Liberty check must fail once both 5.4 ns input budgets of the limits
# are raised to 10.5 ns, which the correlator stream and res_ready miss, and the LEF
# and GDS checks on a LEF with one pin on the wrong layer (cir_valid moved from met2 or
# met3, the layer of its edge in either outline, to met4) and met5 left open.
VIEW_CASE := $(VIEW_CHECK)/case

views-check-case: $(VIEWS)
	@mkdir -p $(VIEW_CASE)
	@sed 's/^input_ns = \[0.0, 5.4\]$$/input_ns = [0.0, 10.5]/' $(LIMITS) > $(VIEW_CASE)/limits.toml
	@python3 scripts/port_budgets.py $(VIEW_CASE)/limits.toml > $(VIEW_CASE)/budgets.tcl
	@grep -q '10.5' $(VIEW_CASE)/budgets.tcl || { echo "views-check-case: no budget raised"; exit 1; }
	@CORNER=ss PART=netlist MODE=func VIEW_DIR=$(VIEW_DIR) CHECK_DIR=$(VIEW_CASE) BUDGETS=$(VIEW_CASE)/budgets.tcl \
	  $(TIMER) scripts/check_views.tcl > $(VIEW_CASE)/netlist_func_ss.log 2>&1
	@CORNER=ss PART=model VIEW_DIR=$(VIEW_DIR) CHECK_DIR=$(VIEW_CASE) BUDGETS=$(VIEW_CASE)/budgets.tcl \
	  $(TIMER) scripts/check_views.tcl > $(VIEW_CASE)/model_ss.log 2>&1; status=$$?; \
	  grep -E '^FAIL ' $(VIEW_CASE)/model_ss.log; \
	  if [ $$status -ne 1 ]; then echo "views-check-case: the check exited with $$status, not 1"; exit 1; fi; \
	  for budget in 'cir_\* input' 'res_\* input'; do \
	    grep -q "^FAIL model ss $$budget: " $(VIEW_CASE)/model_ss.log || { echo "views-check-case: no failure for $$budget"; exit 1; }; \
	  done; \
	  echo "views-check-case: the raised input budgets fail as they must"
	@mkdir -p $(VIEW_CASE)/lef
	@sed -e '/^  PIN cir_valid$$/,/^  END cir_valid$$/s/LAYER met[23] /LAYER met4 /' \
	  -e '/^  OBS/,/^  END$$/{/LAYER met5/,+1d}' $(VIEW_DIR)/sts_combiner.lef > $(VIEW_CASE)/lef/sts_combiner.lef
	@sed -n '/^  PIN cir_valid$$/,/^  END cir_valid$$/p' $(VIEW_CASE)/lef/sts_combiner.lef | grep -q 'LAYER met4 ' || \
	  { echo "views-check-case: cir_valid was not moved to met4"; exit 1; }
	@ln -sf $(abspath $(VIEW_DIR))/sts_combiner.v $(VIEW_CASE)/lef/sts_combiner.v
	@VIEW_DIR=$(VIEW_CASE)/lef $(LEF_READER) scripts/check_lef.tcl > $(VIEW_CASE)/lef.log 2>&1; status=$$?; \
	  grep -E '^FAIL ' $(VIEW_CASE)/lef.log; \
	  if [ $$status -ne 1 ]; then echo "views-check-case: the LEF check exited with $$status, not 1"; exit 1; fi; \
	  for item in 'signal pins' obstructions; do \
	    grep -q "^FAIL $$item: " $(VIEW_CASE)/lef.log || { echo "views-check-case: no LEF failure for $$item"; exit 1; }; \
	  done
	@$(PYTHON_EXE) scripts/check_gds.py --gds $(VIEW_DIR)/sts_combiner.gds --lef $(VIEW_CASE)/lef/sts_combiner.lef \
	    --netlist $(VIEW_DIR)/sts_combiner.v > $(VIEW_CASE)/gds.log 2>&1; status=$$?; \
	  grep -E '^FAIL |^         ' $(VIEW_CASE)/gds.log; \
	  if [ $$status -ne 1 ] || ! grep -q '^FAIL pins: ' $(VIEW_CASE)/gds.log; then \
	    echo "views-check-case: the GDS check exited with $$status and no pin failure"; exit 1; fi; \
	  echo "views-check-case: the LEF with cir_valid on met4 and met5 left open fails both checks as it must"

# The LEF placed and routed at a top of its own: the block in the middle of a die with a
# ring of rows, each signal pin joined through a buffer to a port of the top, every net
# routed on the signal layers and judged (scripts/top_trial.tcl)
VIEW_TOP := $(VIEW_CHECK)/top
VIEW_TOP_CASE := $(VIEW_TOP)/case

define top_trial
@mkdir -p $(2)
@VIEW_DIR=$(VIEW_DIR) TOP_DIR=$(2) $(3) THREADS=$(VIEW_THREADS) $(PNR) scripts/top_trial.tcl > $(2)/trial.log 2>&1; \
  echo $$? > $(2)/status
@grep -E '^(pass|FAIL) |^top_trial: ' $(2)/trial.log || true
endef

views-top: $(VIEW_DIR)/sts_combiner.lef
	$(call top_trial,,$(VIEW_TOP))
	@[ "$$(cat $(VIEW_TOP)/status)" -eq 0 ] && [ "$$(tail -1 $(VIEW_TOP)/trial.log)" = "top_trial: pass" ] || \
	  { echo "views-top: FAIL ($(VIEW_TOP)/trial.log)"; exit 1; }
	@echo "views-top: pass"

# Bad cases: cir_valid's pin buried 40 um under the obstruction, which only a route across
# the obstruction reaches, and the same pin on met5, above the signal layers
views-top-case: $(VIEW_DIR)/sts_combiner.lef
	@mkdir -p $(VIEW_TOP_CASE)
	@python3 tests/cases/top_trial/bad_lef.py $(VIEW_DIR)/sts_combiner.lef $(VIEW_TOP_CASE)
	$(call top_trial,,$(VIEW_TOP_CASE)/buried,TOP_LEF=$(VIEW_TOP_CASE)/buried.lef)
	$(call top_trial,,$(VIEW_TOP_CASE)/met5,TOP_LEF=$(VIEW_TOP_CASE)/met5.lef)
	@for case in buried met5; do \
	  [ "$$(cat $(VIEW_TOP_CASE)/$$case/status)" -eq 1 ] || { echo "views-top-case: $$case exited with $$(cat $(VIEW_TOP_CASE)/$$case/status), not 1"; exit 1; }; \
	done; \
	for item in "buried:global route" "buried:routing violations" "met5:global route" "met5:block pins reached" "met5:nets routed"; do \
	  grep -q "^FAIL $${item#*:}: " $(VIEW_TOP_CASE)/$${item%%:*}/trial.log || \
	    { echo "views-top-case: no failure of $${item#*:} in case $${item%%:*}"; exit 1; }; \
	done
	@echo "views-top-case: the buried pin and the pin on met5 fail the trial as they must"

.PHONY: views-check views-check-case views-top views-top-case

# Timing and electrical checks between layouts
signoff-quick: $(LAYOUT_BUILD)/15_finish.odb
	signoff run $(SIGNOFF_CONFIG) --only slack,electrical --out $(BUILD)/signoff/quick

.PHONY: layout-gds route views signoff-quick

# SRAM address and mask pins against the kit's 0.04 ns at every corner, from the finish
# stage's record, and on a record that must fail
define sram_pins_check
for corner in ss tt ff; do \
  grep -Eq " at $$corner, .* 0 over 0\.04 ns$$" $(1) || \
    { echo "layout-sram-pins: pins over the limit, or no figure, at $$corner"; exit 1; }; \
done
endef

layout-sram-pins: $(LAYOUT_BUILD)/15_finish.odb
	@cat $(LAYOUT_BUILD)/15_finish.sram_pins.txt
	@$(call sram_pins_check,$(LAYOUT_BUILD)/15_finish.sram_pins.txt)

layout-sram-pins-case:
	@if ( $(call sram_pins_check,tests/cases/sram_pins/over_at_ss.txt) ); then \
	  echo "layout-sram-pins-case: the record with pins over passed"; exit 1; fi
	@echo "layout-sram-pins-case: the record with pins over fails as it must"

.PHONY: layout-sram-pins layout-sram-pins-case
