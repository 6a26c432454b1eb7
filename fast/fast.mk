# Release 3.0: the 99.84 MHz speed grade, a new base layer with the 2.0 function closed with
# clk_cir at 10.016 ns. Included by the top Makefile after the 2.0 change; the layout is the
# 1.0 flow run on a patched copy, with the grade's constraints, in a build folder of its own.

FAST_BUILD ?= $(BUILD)/fast
FAST_SRC := $(FAST_BUILD)/src
FAST_DESIGN := $(FAST_BUILD)/design.json
# The grade's RTL and bench patches; FAST_OWN_PATCHES= builds the 2.0 RTL at the new clocks,
# the baseline of the grade
FAST_OWN_PATCHES ?= fast/rtl.patch fast/bench.patch
FAST_PATCHES := $(POWER_PATCHES) $(FAST_OWN_PATCHES)
FAST_SDC := $(FAST_SRC)/constraints/func.sdc
FAST_CONFIG := signoff/sts_combiner-fast.toml
FAST_LAYOUT := $(FAST_BUILD)/layout
FAST_FINAL := $(FAST_LAYOUT)/final
FAST_PERIOD := 10.0160
FAST_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(FAST_DESIGN)"))["files"]))')

# Copy of the RTL, bench and design description with the 1.1, 1.2, 2.0 and 3.0 patches
# applied in turn, the grade's constraints in place of the 83.2 MHz ones, and the design
# description's clk_cir period set to the grade's
$(FAST_SRC)/inputs.sha256: force
	$(call content_hash,design.json $(sort $(wildcard rtl/*.sv tb/*.sv tb/models/*)) \
	  constraints/func.sdc constraints/fast.sdc constraints/scan.sdc $(FAST_PATCHES),$(FAST_PERIOD))

$(FAST_DESIGN): $(FAST_SRC)/inputs.sha256
	@rm -rf $(FAST_SRC)/rtl $(FAST_SRC)/tb $(FAST_SRC)/constraints $(FAST_SRC)/design.json
	@cp -r rtl tb constraints design.json $(FAST_SRC)/
	@for patch in $(FAST_PATCHES); do patch -s -p1 -d $(FAST_SRC) < $$patch || exit 1; done
	@cp constraints/fast.sdc $(FAST_SRC)/constraints/func.sdc
	@python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	  prefix = lambda names: [sys.argv[2] + "/" + name if name.startswith(("rtl/", "tb/")) else name for name in names]; \
	  design["files"] = prefix(design["files"]); design["bench"]["files"] = prefix(design["bench"]["files"]); \
	  clock = [c for c in design["clocks"] if c["port"] == "clk_cir"][0]; \
	  clock["period_ns"] = clock["target_ns"] = float(sys.argv[4]); \
	  json.dump(design, open(sys.argv[3], "w"), indent=1)' $(FAST_SRC)/design.json $(FAST_SRC) $@ $(FAST_PERIOD)
	@echo "fast: patched copy in $(FAST_SRC)"

$(FAST_SDC): $(FAST_DESIGN)
	@test -f $@

fast-src: $(FAST_DESIGN)

# The 1.0 flow on the patched copy with the grade's constraints, the pins of the 1.0 layout
# (which 1.1, 1.2 and 2.0 keep, and 3.0 must keep to replace 2.0 at a top), the spares of
# release 1.1 and the grade's layout settings. Every stage hashes these with its other inputs.
FAST_MAKE = LAYOUT_SPARES=power/spares.tcl LAYOUT_PINS=$(FINAL).def LAYOUT_GRADE=fast/settings.tcl \
  $(MAKE) --no-print-directory BUILD=$(FAST_BUILD) RTL="$(FAST_RTL)" SDC=$(FAST_SDC) \
  BENCH_PERIOD=$(FAST_PERIOD) \
  LAYOUT_COMMON="$(LAYOUT_COMMON) power/spares.tcl eco/spares.tcl fast/settings.tcl $(FINAL).def"

fast-synth: $(FAST_DESIGN)
	@$(FAST_MAKE) synth

fast-place: $(FAST_DESIGN) $(FINAL).def
	@$(FAST_MAKE) layout-detail_place

fast-cts: $(FAST_DESIGN) $(FINAL).def
	@$(FAST_MAKE) layout-cts

fast-groute: $(FAST_DESIGN) $(FINAL).def
	@$(FAST_MAKE) layout-global_route

fast-layout: $(FAST_DESIGN) $(FINAL).def
	@$(FAST_MAKE) layout-gds

$(FAST_FINAL).def $(FAST_FINAL).gds $(FAST_FINAL).odb $(FAST_FINAL).v $(FAST_FINAL).ss.spef \
  $(FAST_FINAL).tt.spef $(FAST_FINAL).ff.spef: fast-layout

# Picture of the 3.0 layout, drawn as the others
fast-picture: fast-layout
	@$(FAST_MAKE) layout-picture

# Own checks on the 3.0 layout: clock figures at every corner, scan shift, reset in four
# states on the patched RTL, floorplan rules and SRAM pins
fast-own: fast-layout
	@status=0; \
	$(FAST_MAKE) layout-clocks || status=1; \
	$(MAKE) --no-print-directory scan-sim SCAN_SOURCE=$(FAST_LAYOUT) SCAN_SIM_DIR=$(FAST_BUILD)/scansim || status=1; \
	$(MAKE) --no-print-directory xcheck RTL="$(FAST_RTL)" XCHECK_BENCH_DIR=$(FAST_SRC)/tb \
	  XCHECK_DIR=$(FAST_BUILD)/xcheck || status=1; \
	$(FAST_MAKE) layout-check || status=1; \
	$(FAST_MAKE) layout-sram-pins || status=1; \
	exit $$status

# Hand-off views of the 3.0 layout in a folder of their own, written and read back with the
# grade's constraints and limits, and the LEF placed and routed at a top of its own with
# its bad cases. 2.0's stay the default of make views.
FAST_VIEWS := $(BUILD)/views_fast
fast-views: fast-layout
	@$(MAKE) --no-print-directory views views-check views-top views-top-case VIEW_SOURCE=$(FAST_FINAL) VIEW_FUNC_SDC=$(FAST_SDC) \
	  VIEW_DIR=$(FAST_VIEWS) LIMITS=signoff/sts_combiner-fast.limits.toml

# Sign-off of the 3.0 layout
fast-signoff: fast-layout
	signoff run $(FAST_CONFIG) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/fast

# The 3.0 layout judged at 83.2 MHz as a drop-in for 2.0: the 3.0 design description with
# clk_cir at the period of the unpatched one (12.0192 ns), which the bench and power runs take,
# and 2.0's constraints in the configuration. Not part of make signoff, whose five
# configurations each judge a release at its own clocks.
FAST83_CONFIG := signoff/sts_combiner-fast83.toml
FAST83_DESIGN := $(FAST_BUILD)/design_83.json

$(FAST83_DESIGN): $(FAST_DESIGN) design.json
	@python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); base = json.load(open(sys.argv[2])); \
	  period = [c for c in base["clocks"] if c["port"] == "clk_cir"][0]["period_ns"]; \
	  clock = [c for c in design["clocks"] if c["port"] == "clk_cir"][0]; \
	  clock["period_ns"] = clock["target_ns"] = period; \
	  json.dump(design, open(sys.argv[3] + ".next", "w"), indent=1)' $(FAST_DESIGN) design.json $@
	@mv $@.next $@

fast-signoff-83: fast-layout power-layout $(FAST83_DESIGN) $(POWER_DESIGN)
	signoff run $(FAST83_CONFIG) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/fast83

# Landing: the patched bench on the patched RTL at the grade's clock and at 83.2 MHz, its
# mutants and the equivalence with 2.0
ci-fast: $(FAST_DESIGN) $(FAST83_DESIGN) $(POWER_DESIGN) fast-check-cases fast-equivalence
	signoff run $(FAST_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/ci_fast
	signoff run $(FAST83_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/ci_fast83

.PHONY: fast-src fast-synth fast-place fast-cts fast-groute fast-layout fast-picture fast-own \
        fast-views fast-signoff fast-signoff-83 ci-fast

# Mutants of the 3.0 copy that the 3.0 bench must fail, and the reset_ahb release at 83.2 MHz
include fast/cases.mk
