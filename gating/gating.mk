# Release 5.0: a new base layer with the 2.0 function, the lane-table entries, the backward
# pass and rotator, and the write formatter's datapath clock-gated. Included by the top
# Makefile after power/power.mk; the layout is the 2.0 flow on the patched copy.

GATING_BUILD ?= $(BUILD)/gating
GATING_SRC := $(GATING_BUILD)/src
GATING_DESIGN := $(GATING_BUILD)/design.json
GATING_PATCHES := $(POWER_PATCHES) gating/rtl.patch gating/bench.patch
GATING_SDC := $(GATING_SRC)/constraints/func.sdc
GATING_CONFIG := signoff/sts_combiner-gating.toml
GATING_LAYOUT := $(GATING_BUILD)/layout
GATING_FINAL := $(GATING_LAYOUT)/final
GATING_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(GATING_DESIGN)"))["files"]))')

# Copy of the RTL, bench, constraints and design description with the 1.1, 1.2, 2.0 and
# 5.0 patches applied in turn
$(GATING_SRC)/inputs.sha256: force
	$(call content_hash,design.json $(sort $(wildcard rtl/*.sv tb/*.sv tb/models/*)) \
	  constraints/func.sdc constraints/scan.sdc $(GATING_PATCHES),)

$(GATING_DESIGN): $(GATING_SRC)/inputs.sha256
	@rm -rf $(GATING_SRC)/rtl $(GATING_SRC)/tb $(GATING_SRC)/constraints $(GATING_SRC)/design.json
	@cp -r rtl tb constraints design.json $(GATING_SRC)/
	@for patch in $(GATING_PATCHES); do patch -s -p1 -d $(GATING_SRC) < $$patch || exit 1; done
	@python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	  prefix = lambda names: [sys.argv[2] + "/" + name if name.startswith(("rtl/", "tb/")) else name for name in names]; \
	  design["files"] = prefix(design["files"]); design["bench"]["files"] = prefix(design["bench"]["files"]); \
	  json.dump(design, open(sys.argv[3], "w"), indent=1)' $(GATING_SRC)/design.json $(GATING_SRC) $@
	@echo "gating: patched copy in $(GATING_SRC)"

$(GATING_SDC): $(GATING_DESIGN)
	@test -f $@

gating-src: $(GATING_DESIGN)

# The 2.0 flow on the patched copy: the pins of the 1.0 layout, which 2.0 keeps, the
# spares of release 1.1 added at detailed placement, and the 5.0 tree settings
GATING_MAKE = LAYOUT_SPARES=power/spares.tcl LAYOUT_PINS=$(FINAL).def LAYOUT_GRADE=gating/settings.tcl \
  $(MAKE) --no-print-directory BUILD=$(GATING_BUILD) RTL="$(GATING_RTL)" SDC=$(GATING_SDC) \
  LAYOUT_COMMON="$(LAYOUT_COMMON) power/spares.tcl eco/spares.tcl gating/settings.tcl $(FINAL).def"

gating-synth: $(GATING_DESIGN)
	@$(GATING_MAKE) synth

gating-place: $(GATING_DESIGN) $(FINAL).def
	@$(GATING_MAKE) layout-detail_place

gating-cts: $(GATING_DESIGN) $(FINAL).def
	@$(GATING_MAKE) layout-cts

gating-layout: $(GATING_DESIGN) $(FINAL).def
	@$(GATING_MAKE) layout-gds

$(GATING_FINAL).def $(GATING_FINAL).gds $(GATING_FINAL).odb $(GATING_FINAL).v $(GATING_FINAL).ss.spef \
  $(GATING_FINAL).tt.spef $(GATING_FINAL).ff.spef: gating-layout

gating-picture: gating-layout
	@$(GATING_MAKE) layout-picture

# Own checks on the 5.0 layout: clock figures at every corner, scan shift, reset in four
# states on the patched RTL, floorplan rules, SRAM pins, and the gates' edges in the
# activity of the sign-off power run
gating-own: gating-layout
	@status=0; \
	$(GATING_MAKE) layout-clocks || status=1; \
	$(MAKE) --no-print-directory gating-edges || status=1; \
	$(MAKE) --no-print-directory gating-edges-case || status=1; \
	$(MAKE) --no-print-directory scan-sim SCAN_SOURCE=$(GATING_LAYOUT) SCAN_SIM_DIR=$(GATING_BUILD)/scansim || status=1; \
	$(MAKE) --no-print-directory xcheck RTL="$(GATING_RTL)" XCHECK_BENCH_DIR=$(GATING_SRC)/tb \
	  XCHECK_DIR=$(GATING_BUILD)/xcheck || status=1; \
	$(GATING_MAKE) layout-check || status=1; \
	$(GATING_MAKE) layout-sram-pins || status=1; \
	exit $$status

# Hand-off views of the 5.0 layout in a folder of their own, written and read back against
# the 83.2 MHz limits, with the bad cases of the views check, and the LEF placed and routed
# at a top of its own with its bad cases
GATING_VIEWS := $(BUILD)/views_gating
# The views are written with the 5.0 settings in the environment. The 1.0 final DEF,
# whose pins 5.0 keeps, is made above with 1.0's own settings; -o keeps the inner make
# from judging 1.0's stages again with the 5.0 settings in their inputs, which would
# route 1.0 again.
gating-views: gating-layout
	@LAYOUT_GRADE=gating/settings.tcl $(MAKE) --no-print-directory -o $(FINAL).def views views-check views-check-case views-top \
	  views-top-case VIEW_SOURCE=$(GATING_FINAL) VIEW_FUNC_SDC=$(GATING_SDC) VIEW_DIR=$(GATING_VIEWS)

gating-signoff: gating-layout
	signoff run $(GATING_CONFIG) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/gating

# Landing: the patched bench on the patched RTL
ci-gating: $(GATING_DESIGN) gating-case-files gating-check-cases gating-edges-rtl gating-edges-case-rtl gating-equivalence
	signoff run $(GATING_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/ci_gating

.PHONY: gating-src gating-synth gating-place gating-cts gating-layout gating-picture gating-own gating-views \
        gating-signoff ci-gating

include gating/edges.mk

include gating/cases.mk
