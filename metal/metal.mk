# Release 1.2, made in metal on the routed 1.1 database. Included by the top Makefile
# after the 1.1 ECO; synthesis of the patched copy is in tools/tools.mk.

METAL_BUILD ?= $(BUILD)/metal
METAL_SRC := $(METAL_BUILD)/src
METAL_LAYOUT := $(METAL_BUILD)/layout
METAL_FINAL := $(METAL_LAYOUT)/final
METAL_DESIGN := $(METAL_BUILD)/design.json
METAL_PATCHES := $(ECO_PATCHES) metal/rtl.patch metal/bench.patch
METAL_SDC := $(METAL_SRC)/constraints/func.sdc
METAL_CONFIG := signoff/sts_combiner-metal.toml
METAL_NETLIST := $(METAL_BUILD)/synth/sts_combiner.v
METAL_COMMON := $(LAYOUT_FLOW)/settings.tcl $(LAYOUT_FLOW)/corners.tcl
METAL_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(METAL_DESIGN)"))["files"]))')

# Copy of the RTL, bench, constraints and design description with the 1.1 and 1.2
# patches applied in turn
$(METAL_SRC)/inputs.sha256: force
	$(call content_hash,design.json $(sort $(wildcard rtl/*.sv tb/*.sv tb/models/*)) \
	  constraints/func.sdc constraints/scan.sdc $(METAL_PATCHES),)

$(METAL_DESIGN): $(METAL_SRC)/inputs.sha256
	@rm -rf $(METAL_SRC)/rtl $(METAL_SRC)/tb $(METAL_SRC)/constraints $(METAL_SRC)/design.json
	@cp -r rtl tb constraints design.json $(METAL_SRC)/
	@for patch in $(METAL_PATCHES); do patch -s -p1 -d $(METAL_SRC) < $$patch || exit 1; done
	@python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	  prefix = lambda names: [sys.argv[2] + "/" + name if name.startswith(("rtl/", "tb/")) else name for name in names]; \
	  design["files"] = prefix(design["files"]); design["bench"]["files"] = prefix(design["bench"]["files"]); \
	  json.dump(design, open(sys.argv[3], "w"), indent=1)' $(METAL_SRC)/design.json $(METAL_SRC) $@
	@echo "metal: patched copy in $(METAL_SRC)"

$(METAL_SDC): $(METAL_DESIGN)
	@test -f $@

metal-src: $(METAL_DESIGN)

# Stages on the routed 1.1 database, each rerun only when the content of its inputs
# changes. Arguments: stage, input database, script, extra inputs, variables.
define metal_stage
$(METAL_LAYOUT)/$(1).sum: layout-force $(2) $(4) $(METAL_SDC)
	@mkdir -p $$(@D)
	@sha256sum $(METAL_COMMON) $(3) $(METAL_SDC) $$(SCAN_SDC) $(2) $(4) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(METAL_LAYOUT)/$(1).odb: $(METAL_LAYOUT)/$(1).sum
	@echo "metal layout: $(1)"
	@SDC=$(METAL_SDC) SCAN_SDC=$$(SCAN_SDC) THREADS=$(ROUTE_THREADS) LAYOUT_IN=$(2) LAYOUT_OUT=$(METAL_LAYOUT)/$(1) \
	  $(5) $$(PNR) $(3) > $(METAL_LAYOUT)/$(1).log 2>&1 || { tail -20 $(METAL_LAYOUT)/$(1).log; exit 1; }
	@grep -hE "^(metal|finish): " $(METAL_LAYOUT)/$(1).log || true
endef

METAL_CONNECTIONS ?= metal/connections.txt

$(eval $(call metal_stage,1_connect,$(ECO_FINAL).odb,metal/connect.tcl,$(METAL_CONNECTIONS),\
  METAL_CONNECTIONS=$(METAL_CONNECTIONS)))
$(eval $(call metal_stage,2_finish,$(METAL_LAYOUT)/1_connect.odb,$(LAYOUT_FLOW)/finish.tcl,\
  $(foreach corner,ss tt ff,$(METAL_LAYOUT)/1_connect.$(corner).spef),\
  LAYOUT_SPEF=$(METAL_LAYOUT)/1_connect LAYOUT_FINAL=$(METAL_FINAL)))

$(foreach corner,ss tt ff,$(METAL_LAYOUT)/1_connect.$(corner).spef): $(METAL_LAYOUT)/1_connect.odb
	@test -f $@
$(METAL_FINAL).def $(METAL_FINAL).odb $(METAL_FINAL).v $(METAL_FINAL).ss.spef $(METAL_FINAL).tt.spef \
  $(METAL_FINAL).ff.spef: $(METAL_LAYOUT)/2_finish.odb
	@test -f $@

$(METAL_FINAL).gds: $(METAL_LAYOUT)/2_finish.odb $(LAYOUT_FLOW)/merge_gds.py
	@echo "metal layout: gds"
	@$(PYTHON_EXE) $(LAYOUT_FLOW)/merge_gds.py --def $(METAL_FINAL).def --lyt $(PLATFORM)/sky130hd.lyt \
	  --lef $(PLATFORM)/lef/sky130_fd_sc_hd.tlef $(PLATFORM)/lef/sky130_fd_sc_hd_merged.lef \
	    $(foreach name,$(SRAM_NAMES),$(SRAM_KIT)/lef/$(name).lef) \
	  --gds $(PLATFORM)/gds/sky130_fd_sc_hd.gds $(foreach name,$(SRAM_NAMES),$(SRAM_KIT)/gds/$(name).gds) \
	  --top sts_combiner --out $(METAL_FINAL).next.gds > $(METAL_LAYOUT)/gds.log 2>&1 || { cat $(METAL_LAYOUT)/gds.log; exit 1; }
	@mv $(METAL_FINAL).next.gds $@
	@cat $(METAL_LAYOUT)/gds.log

# The finished layout against the 1.2 netlist on random vectors, so that a wrong
# connection shows before sign-off. Scan outputs are wired only in the layout.
$(METAL_LAYOUT)/final.check: $(METAL_FINAL).v $(METAL_NETLIST) eco/cones.py
	@python3 eco/cones.py --check --liberty $(CELL_LIB) --before $(METAL_NETLIST) --after $(METAL_FINAL).v \
	  --skip 'scan_out*' --vectors 4096 > $@.next || { cat $@.next; exit 1; }
	@mv $@.next $@
	@tail -1 $@

metal-layout: $(METAL_FINAL).gds $(METAL_LAYOUT)/final.check

# A wrong connection must show in that check: the case puts one input of the wait
# logic on the wrong net, and its layout, made in a folder of its own, must fail there.
METAL_CASE := tests/cases/metal/wrong_connection.txt

metal-check-case: $(METAL_CASE)
	@rm -rf $(BUILD)/metal_case/layout
	@if $(MAKE) --no-print-directory metal-layout METAL_BUILD=$(BUILD)/metal_case METAL_CONNECTIONS=$(METAL_CASE) \
	  > $(BUILD)/metal_case.log 2>&1; then echo "metal-check-case: the wrong connection passed"; exit 1; fi
	@grep -h "^cones: " $(BUILD)/metal_case.log
	@grep -q "^cones: differs cell u_ahb.hreadyout D" $(BUILD)/metal_case.log || \
	  { echo "metal-check-case: the layout failed elsewhere"; tail -5 $(BUILD)/metal_case.log; exit 1; }
	@echo "metal-check-case: the wrong connection fails the final check as it must"

# Picture of the 1.2 layout, drawn as the others
$(METAL_LAYOUT)/layout.png: $(METAL_FINAL).def $(LAYOUT_FLOW)/picture.tcl
	@rm -f $@
	@LAYOUT_DEF=$< LAYOUT_PICTURE=$@ LAYOUT_PICTURE_WIDTH=$(PICTURE_WIDTH) QT_QPA_PLATFORM=offscreen \
	  $(PICTURE_TOOL) $(LAYOUT_FLOW)/picture.tcl > $(METAL_LAYOUT)/picture.log 2>&1 && test -s $@ || \
	  { tail -20 $(METAL_LAYOUT)/picture.log; exit 1; }

metal-picture: $(METAL_LAYOUT)/layout.png

# Own checks on the 1.2 layout: clock figures, scan shift, reset in four states on
# the patched RTL, floorplan rules against the 1.1 layout, SRAM pins
metal-own: metal-layout
	@status=0; \
	$(MAKE) --no-print-directory layout-clocks CLOCK_LAYOUT=$(METAL_LAYOUT) CLOCK_SDC=$(METAL_SDC) || status=1; \
	$(MAKE) --no-print-directory scan-sim SCAN_SOURCE=$(METAL_LAYOUT) SCAN_SIM_DIR=$(METAL_BUILD)/scansim || status=1; \
	$(MAKE) --no-print-directory xcheck RTL="$(METAL_RTL)" XCHECK_BENCH_DIR=$(METAL_SRC)/tb \
	  XCHECK_DIR=$(METAL_BUILD)/xcheck || status=1; \
	python3 scripts/check_floorplan.py $(METAL_FINAL).def --baseline $(ECO_FINAL).def --max-increase 0 || status=1; \
	cat $(METAL_LAYOUT)/2_finish.sram_pins.txt; \
	( $(call sram_pins_check,$(METAL_LAYOUT)/2_finish.sram_pins.txt) ) || status=1; \
	exit $$status

# Sign-off of the 1.2 layout
metal-signoff: metal-layout
	signoff run $(METAL_CONFIG) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/metal

# Landing: the patched bench on the patched RTL
ci-metal: $(METAL_DESIGN)
	signoff run $(METAL_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/ci_metal

.PHONY: metal-src metal-layout metal-check-case metal-picture metal-own metal-signoff ci-metal
