# Release 1.1, made on the routed 1.0 database. Included by the top Makefile after
# the flow; synthesis of the patched copy is in tools/tools.mk.

ECO_BUILD ?= $(BUILD)/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_LAYOUT := $(ECO_BUILD)/layout
ECO_FINAL := $(ECO_LAYOUT)/final
ECO_DESIGN := $(ECO_BUILD)/design.json
ECO_PATCHES := eco/rtl.patch eco/bench.patch
ECO_CONFIG := signoff/sts_combiner-eco.toml
ECO_NETLIST := $(ECO_BUILD)/synth/sts_combiner.v
ECO_COMMON := $(LAYOUT_FLOW)/settings.tcl $(LAYOUT_FLOW)/corners.tcl
ECO_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))')

# Patched copy of the RTL, the bench and the design description, whose paths then
# name the copy. The frozen files stay as they are.
$(ECO_SRC)/inputs.sha256: force
	$(call content_hash,design.json $(sort $(wildcard rtl/*.sv tb/*.sv tb/models/*)) $(ECO_PATCHES),)

$(ECO_DESIGN): $(ECO_SRC)/inputs.sha256
	@rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/design.json
	@cp -r rtl tb design.json $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	@python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	  prefix = lambda names: [sys.argv[2] + "/" + name if name.startswith(("rtl/", "tb/")) else name for name in names]; \
	  design["files"] = prefix(design["files"]); design["bench"]["files"] = prefix(design["bench"]["files"]); \
	  json.dump(design, open(sys.argv[3], "w"), indent=1)' $(ECO_SRC)/design.json $(ECO_SRC) $@
	@echo "eco: patched copy in $(ECO_SRC)"

eco-src: $(ECO_DESIGN)

# Changed endpoints and their new cones, from the 1.0 and 1.1 netlists
$(ECO_BUILD)/cones.tcl: $(NETLIST) $(ECO_NETLIST) $(FINAL).v eco/cones.py
	@python3 eco/cones.py --liberty $(CELL_LIB) --before $(NETLIST) --after $(ECO_NETLIST) --layout $(FINAL).v \
	  --out $@.next \
	  > $(ECO_BUILD)/cones.log || { cat $(ECO_BUILD)/cones.log; exit 1; }
	@mv $@.next $@
	@grep -v '^cones: changed' $(ECO_BUILD)/cones.log

# Stages on the routed 1.0 database, each rerun only when the content of its inputs
# changes. Arguments: stage, input database, script, extra inputs, variables.
define eco_stage
$(ECO_LAYOUT)/$(1).sum: layout-force $(2) $(4)
	@mkdir -p $$(@D)
	@sha256sum $(ECO_COMMON) $(3) $$(SDC) $$(SCAN_SDC) $(2) $(4) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(ECO_LAYOUT)/$(1).odb: $(ECO_LAYOUT)/$(1).sum
	@echo "eco layout: $(1)"
	@SDC=$$(SDC) SCAN_SDC=$$(SCAN_SDC) THREADS=$(ROUTE_THREADS) LAYOUT_IN=$(2) LAYOUT_OUT=$(ECO_LAYOUT)/$(1) \
	  $(5) $$(PNR) $(3) > $(ECO_LAYOUT)/$(1).log 2>&1 || { tail -20 $(ECO_LAYOUT)/$(1).log; exit 1; }
	@grep -hE "^(eco|spares|route|finish): " $(ECO_LAYOUT)/$(1).log || true
endef

$(eval $(call eco_stage,1_place,$(LAYOUT_BUILD)/15_finish.odb,eco/place.tcl,$(ECO_BUILD)/cones.tcl eco/spares.tcl,\
  ECO_CONES=$(ECO_BUILD)/cones.tcl))
$(eval $(call eco_stage,2_route,$(ECO_LAYOUT)/1_place.odb,eco/route.tcl,,\
  ECO_NETS=$(ECO_LAYOUT)/1_place.nets ECO_CELLS=$(ECO_LAYOUT)/1_place.cells))
$(eval $(call eco_stage,3_finish,$(ECO_LAYOUT)/2_route.odb,$(LAYOUT_FLOW)/finish.tcl,\
  $(foreach corner,ss tt ff,$(ECO_LAYOUT)/2_route.$(corner).spef),LAYOUT_SPEF=$(ECO_LAYOUT)/2_route LAYOUT_FINAL=$(ECO_FINAL)))

$(foreach corner,ss tt ff,$(ECO_LAYOUT)/2_route.$(corner).spef): $(ECO_LAYOUT)/2_route.odb
	@test -f $@
$(ECO_FINAL).def $(ECO_FINAL).odb $(ECO_FINAL).v $(ECO_FINAL).ss.spef $(ECO_FINAL).tt.spef $(ECO_FINAL).ff.spef: \
  $(ECO_LAYOUT)/3_finish.odb
	@test -f $@

$(ECO_FINAL).gds: $(ECO_LAYOUT)/3_finish.odb $(LAYOUT_FLOW)/merge_gds.py
	@echo "eco layout: gds"
	@$(PYTHON_EXE) $(LAYOUT_FLOW)/merge_gds.py --def $(ECO_FINAL).def --lyt $(PLATFORM)/sky130hd.lyt \
	  --lef $(PLATFORM)/lef/sky130_fd_sc_hd.tlef $(PLATFORM)/lef/sky130_fd_sc_hd_merged.lef \
	    $(foreach name,$(SRAM_NAMES),$(SRAM_KIT)/lef/$(name).lef) \
	  --gds $(PLATFORM)/gds/sky130_fd_sc_hd.gds $(foreach name,$(SRAM_NAMES),$(SRAM_KIT)/gds/$(name).gds) \
	  --top sts_combiner --out $(ECO_FINAL).next.gds > $(ECO_LAYOUT)/gds.log 2>&1 || { cat $(ECO_LAYOUT)/gds.log; exit 1; }
	@mv $(ECO_FINAL).next.gds $@
	@cat $(ECO_LAYOUT)/gds.log

# The finished layout against the 1.1 netlist on random vectors, so that a wrong
# carry shows before sign-off. Scan outputs are wired only in the layout.
$(ECO_LAYOUT)/final.check: $(ECO_FINAL).v $(ECO_NETLIST) eco/cones.py
	@python3 eco/cones.py --check --liberty $(CELL_LIB) --before $(ECO_NETLIST) --after $(ECO_FINAL).v \
	  --skip 'scan_out*' --vectors 4096 > $@.next || { cat $@.next; exit 1; }
	@mv $@.next $@
	@tail -1 $@

eco-layout: $(ECO_FINAL).gds $(ECO_LAYOUT)/final.check

# Picture of the 1.1 layout, drawn as the 1.0 one
$(ECO_LAYOUT)/layout.png: $(ECO_FINAL).def $(LAYOUT_FLOW)/picture.tcl
	@rm -f $@
	@LAYOUT_DEF=$< LAYOUT_PICTURE=$@ LAYOUT_PICTURE_WIDTH=$(PICTURE_WIDTH) QT_QPA_PLATFORM=offscreen \
	  $(PICTURE_TOOL) $(LAYOUT_FLOW)/picture.tcl > $(ECO_LAYOUT)/picture.log 2>&1 && test -s $@ || \
	  { tail -20 $(ECO_LAYOUT)/picture.log; exit 1; }

eco-picture: $(ECO_LAYOUT)/layout.png

# Own checks on the 1.1 layout: clock figures, scan shift, reset in four states on
# the patched RTL, floorplan rules against the 1.0 layout, SRAM pins
ECO_AREA_LIMIT := 0.10

eco-own: eco-layout
	@status=0; \
	$(MAKE) --no-print-directory layout-clocks CLOCK_LAYOUT=$(ECO_LAYOUT) || status=1; \
	$(MAKE) --no-print-directory scan-sim SCAN_SOURCE=$(ECO_LAYOUT) SCAN_SIM_DIR=$(ECO_BUILD)/scansim || status=1; \
	$(MAKE) --no-print-directory xcheck RTL="$(ECO_RTL)" XCHECK_BENCH_DIR=$(ECO_SRC)/tb \
	  XCHECK_DIR=$(ECO_BUILD)/xcheck || status=1; \
	python3 scripts/check_floorplan.py $(ECO_FINAL).def --baseline $(FINAL).def --max-increase $(ECO_AREA_LIMIT) || status=1; \
	cat $(ECO_LAYOUT)/3_finish.sram_pins.txt; \
	( $(call sram_pins_check,$(ECO_LAYOUT)/3_finish.sram_pins.txt) ) || status=1; \
	exit $$status

# Sign-off of the 1.1 layout, after 1.0's
eco-signoff: eco-layout
	signoff run $(ECO_CONFIG) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/eco

# Landing: the patched bench on the patched RTL
ci-eco: $(ECO_DESIGN)
	signoff run $(ECO_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/ci_eco

.PHONY: eco-src eco-layout eco-picture eco-own eco-signoff ci-eco
