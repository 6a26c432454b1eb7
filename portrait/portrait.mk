# Release 4.0: the portrait derivative, the 3.0 function and grade in a tall slot with new
# pin edges. Included by the top Makefile after the 3.0 change; the layout is the flow run
# from synthesis on a patched copy, with scripts of its own for the macros and pins.

PORTRAIT_BUILD ?= $(BUILD)/portrait
PORTRAIT_SRC := $(PORTRAIT_BUILD)/src
PORTRAIT_DESIGN := $(PORTRAIT_BUILD)/design.json
PORTRAIT_PATCHES := $(FAST_PATCHES) portrait/rtl.patch portrait/clock.patch portrait/bench.patch
PORTRAIT_SDC := $(PORTRAIT_SRC)/constraints/func.sdc
PORTRAIT_CONFIG := signoff/sts_combiner-portrait.toml
PORTRAIT_LAYOUT := $(PORTRAIT_BUILD)/layout
PORTRAIT_FINAL := $(PORTRAIT_LAYOUT)/final
PORTRAIT_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(PORTRAIT_DESIGN)"))["files"]))')

# Copy of the RTL, bench and design description with the 1.1 to 4.0 patches applied in
# turn, the grade's constraints (with 4.0's divided clocks) in place of the 83.2 MHz ones and
# clk_cir at the grade's period
$(PORTRAIT_SRC)/inputs.sha256: force
	$(call content_hash,design.json $(sort $(wildcard rtl/*.sv tb/*.sv tb/models/*)) \
	  constraints/func.sdc constraints/fast.sdc constraints/scan.sdc $(PORTRAIT_PATCHES),$(FAST_PERIOD))

$(PORTRAIT_DESIGN): $(PORTRAIT_SRC)/inputs.sha256
	@rm -rf $(PORTRAIT_SRC)/rtl $(PORTRAIT_SRC)/tb $(PORTRAIT_SRC)/constraints $(PORTRAIT_SRC)/design.json
	@cp -r rtl tb constraints design.json $(PORTRAIT_SRC)/
	@for patch in $(PORTRAIT_PATCHES); do patch -s -p1 -d $(PORTRAIT_SRC) < $$patch || exit 1; done
	@cp $(PORTRAIT_SRC)/constraints/fast.sdc $(PORTRAIT_SRC)/constraints/func.sdc
	@python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	  prefix = lambda names: [sys.argv[2] + "/" + name if name.startswith(("rtl/", "tb/")) else name for name in names]; \
	  design["files"] = prefix(design["files"]); design["bench"]["files"] = prefix(design["bench"]["files"]); \
	  clock = [c for c in design["clocks"] if c["port"] == "clk_cir"][0]; \
	  clock["period_ns"] = clock["target_ns"] = float(sys.argv[4]); \
	  json.dump(design, open(sys.argv[3], "w"), indent=1)' $(PORTRAIT_SRC)/design.json $(PORTRAIT_SRC) $@ $(FAST_PERIOD)
	@echo "portrait: patched copy in $(PORTRAIT_SRC)"

$(PORTRAIT_SDC): $(PORTRAIT_DESIGN)
	@test -f $@

portrait-src: $(PORTRAIT_DESIGN)

# The flow on the patched copy with the grade's constraints, the spares of release 1.1 and
# the portrait settings, macro places and pins. Every stage hashes these with its other inputs.
PORTRAIT_SCRIPTS := LAYOUT_SCRIPT_macros=portrait/macros.tcl LAYOUT_SCRIPT_pins=portrait/pins.tcl
PORTRAIT_MAKE = LAYOUT_SPARES=power/spares.tcl LAYOUT_GRADE=portrait/settings.tcl \
  $(MAKE) --no-print-directory BUILD=$(PORTRAIT_BUILD) RTL="$(PORTRAIT_RTL)" SDC=$(PORTRAIT_SDC) \
  BENCH_PERIOD=$(FAST_PERIOD) $(PORTRAIT_SCRIPTS) \
  LAYOUT_COMMON="$(LAYOUT_COMMON) power/spares.tcl eco/spares.tcl fast/settings.tcl portrait/settings.tcl"

portrait-synth: $(PORTRAIT_DESIGN)
	@$(PORTRAIT_MAKE) synth

portrait-place: $(PORTRAIT_DESIGN)
	@$(PORTRAIT_MAKE) layout-detail_place

portrait-cts: $(PORTRAIT_DESIGN)
	@$(PORTRAIT_MAKE) layout-cts

portrait-groute: $(PORTRAIT_DESIGN)
	@$(PORTRAIT_MAKE) layout-global_route

portrait-layout: $(PORTRAIT_DESIGN)
	@$(PORTRAIT_MAKE) layout-gds

$(PORTRAIT_FINAL).def $(PORTRAIT_FINAL).gds $(PORTRAIT_FINAL).odb $(PORTRAIT_FINAL).v $(PORTRAIT_FINAL).ss.spef \
  $(PORTRAIT_FINAL).tt.spef $(PORTRAIT_FINAL).ff.spef: portrait-layout

portrait-picture: portrait-layout
	@$(PORTRAIT_MAKE) layout-picture

# Own checks on the 4.0 layout: clock figures at every corner, scan shift, reset in four
# states on the patched RTL, the portrait floorplan rules and SRAM pins
portrait-own: portrait-layout
	@status=0; \
	$(PORTRAIT_MAKE) layout-clocks || status=1; \
	$(MAKE) --no-print-directory scan-sim SCAN_SOURCE=$(PORTRAIT_LAYOUT) SCAN_SIM_DIR=$(PORTRAIT_BUILD)/scansim || status=1; \
	$(MAKE) --no-print-directory xcheck RTL="$(PORTRAIT_RTL)" XCHECK_BENCH_DIR=$(PORTRAIT_SRC)/tb \
	  XCHECK_DIR=$(PORTRAIT_BUILD)/xcheck || status=1; \
	$(MAKE) --no-print-directory portrait-check || status=1; \
	$(PORTRAIT_MAKE) layout-sram-pins || status=1; \
	exit $$status

# Hand-off views of the 4.0 layout in a folder of their own, written and read back with the
# grade's constraints and the portrait limits, and the LEF placed and routed at a top of its own
PORTRAIT_VIEWS := $(BUILD)/views_portrait
portrait-views: portrait-layout
	@LAYOUT_GRADE=portrait/settings.tcl $(MAKE) --no-print-directory views views-check views-check-case views-top views-top-case \
	  VIEW_SOURCE=$(PORTRAIT_FINAL) \
	  VIEW_FUNC_SDC=$(PORTRAIT_SDC) VIEW_DIR=$(PORTRAIT_VIEWS) LIMITS=signoff/sts_combiner-portrait.limits.toml

.PHONY: portrait-src portrait-synth portrait-place portrait-cts portrait-groute portrait-layout portrait-picture \
        portrait-own portrait-views

# Configurations, bench, mutants and equivalence of the 4.0 copy
include portrait/ci.mk
# Floorplan rules of the portrait layout and their bad cases
include portrait/checks.mk
