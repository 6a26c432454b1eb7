# Release 2.0: a new base layer with the 1.2 function, the memory clock pins gated on
# their selects. Included by the top Makefile after the 1.2 change; the layout is the
# 1.0 flow run on the patched copy in a build folder of its own.

POWER_BUILD ?= $(BUILD)/power
POWER_SRC := $(POWER_BUILD)/src
POWER_DESIGN := $(POWER_BUILD)/design.json
POWER_PATCHES := $(METAL_PATCHES) power/rtl.patch power/bench.patch
POWER_SDC := $(POWER_SRC)/constraints/func.sdc
POWER_CONFIG := signoff/sts_combiner-power.toml
POWER_LAYOUT := $(POWER_BUILD)/layout
POWER_FINAL := $(POWER_LAYOUT)/final
POWER_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(POWER_DESIGN)"))["files"]))')

# Copy of the RTL, bench, constraints and design description with the 1.1, 1.2 and
# 2.0 patches applied in turn
$(POWER_SRC)/inputs.sha256: force
	$(call content_hash,design.json $(sort $(wildcard rtl/*.sv tb/*.sv tb/models/*)) \
	  constraints/func.sdc constraints/scan.sdc $(POWER_PATCHES),)

$(POWER_DESIGN): $(POWER_SRC)/inputs.sha256
	@rm -rf $(POWER_SRC)/rtl $(POWER_SRC)/tb $(POWER_SRC)/constraints $(POWER_SRC)/design.json
	@cp -r rtl tb constraints design.json $(POWER_SRC)/
	@for patch in $(POWER_PATCHES); do patch -s -p1 -d $(POWER_SRC) < $$patch || exit 1; done
	@python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	  prefix = lambda names: [sys.argv[2] + "/" + name if name.startswith(("rtl/", "tb/")) else name for name in names]; \
	  design["files"] = prefix(design["files"]); design["bench"]["files"] = prefix(design["bench"]["files"]); \
	  json.dump(design, open(sys.argv[3], "w"), indent=1)' $(POWER_SRC)/design.json $(POWER_SRC) $@
	@echo "power: patched copy in $(POWER_SRC)"

$(POWER_SDC): $(POWER_DESIGN)
	@test -f $@

power-src: $(POWER_DESIGN)

# The 1.0 flow on the patched copy, with the pins of the 1.0 layout, which 1.1 and 1.2
# keep and 2.0 must keep to replace 1.2 at a top, and the spares of release 1.1 added at
# detailed placement. Every stage hashes the spares script and the 1.0 layout with its
# other inputs.
POWER_MAKE = LAYOUT_SPARES=power/spares.tcl LAYOUT_PINS=$(FINAL).def $(MAKE) --no-print-directory \
  BUILD=$(POWER_BUILD) RTL="$(POWER_RTL)" SDC=$(POWER_SDC) \
  LAYOUT_COMMON="$(LAYOUT_COMMON) power/spares.tcl eco/spares.tcl $(FINAL).def"

power-synth: $(POWER_DESIGN)
	@$(POWER_MAKE) synth

power-place: $(POWER_DESIGN) $(FINAL).def
	@$(POWER_MAKE) layout-detail_place

power-cts: $(POWER_DESIGN) $(FINAL).def
	@$(POWER_MAKE) layout-cts

power-layout: $(POWER_DESIGN) $(FINAL).def
	@$(POWER_MAKE) layout-gds

$(POWER_FINAL).def $(POWER_FINAL).gds $(POWER_FINAL).odb $(POWER_FINAL).v $(POWER_FINAL).ss.spef \
  $(POWER_FINAL).tt.spef $(POWER_FINAL).ff.spef: power-layout

# Picture of the 2.0 layout, drawn as the others
power-picture: power-layout
	@$(POWER_MAKE) layout-picture

# Own checks on the 2.0 layout: clock figures at every corner, scan shift, reset in four
# states on the patched RTL, floorplan rules and SRAM pins
power-own: power-layout
	@status=0; \
	$(POWER_MAKE) layout-clocks || status=1; \
	$(MAKE) --no-print-directory scan-sim SCAN_SOURCE=$(POWER_LAYOUT) SCAN_SIM_DIR=$(POWER_BUILD)/scansim || status=1; \
	$(MAKE) --no-print-directory xcheck RTL="$(POWER_RTL)" XCHECK_BENCH_DIR=$(POWER_SRC)/tb \
	  XCHECK_DIR=$(POWER_BUILD)/xcheck || status=1; \
	$(POWER_MAKE) layout-check || status=1; \
	$(POWER_MAKE) layout-sram-pins || status=1; \
	exit $$status

# Sign-off of the 2.0 layout
power-signoff: power-layout
	signoff run $(POWER_CONFIG) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/power

# Landing: the patched bench on the patched RTL, its mutants and the equivalence with 1.2
ci-power: $(POWER_DESIGN) power-check-cases power-equivalence
	signoff run $(POWER_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/ci_power

.PHONY: power-src power-synth power-place power-cts power-layout power-picture power-own power-signoff ci-power

# Mutants of the memory clock gates that the 2.0 bench must fail
include power/cases.mk
