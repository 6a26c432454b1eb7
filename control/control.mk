# Release 6.0: a new base layer with the 5.0 design and its arming, status, interrupt and
# reset faults mended. Included by the top Makefile after gating/gating.mk; the layout is
# the 5.0 flow, with the 5.0 tree settings, on the patched copy.

CONTROL_BUILD ?= $(BUILD)/control
CONTROL_SRC := $(CONTROL_BUILD)/src
CONTROL_DESIGN := $(CONTROL_BUILD)/design.json
CONTROL_PATCHES := $(GATING_PATCHES) control/rtl.patch control/bench.patch
CONTROL_SDC := $(CONTROL_SRC)/constraints/func.sdc
CONTROL_CONFIG := signoff/sts_combiner-control.toml
CONTROL_LAYOUT := $(CONTROL_BUILD)/layout
CONTROL_FINAL := $(CONTROL_LAYOUT)/final
CONTROL_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(CONTROL_DESIGN)"))["files"]))')

# Copy of the RTL, bench, constraints and design description with the 1.1, 1.2, 2.0, 5.0
# and 6.0 patches applied in turn
$(CONTROL_SRC)/inputs.sha256: force
	$(call content_hash,design.json $(sort $(wildcard rtl/*.sv tb/*.sv tb/models/*)) \
	  constraints/func.sdc constraints/scan.sdc $(CONTROL_PATCHES),)

$(CONTROL_DESIGN): $(CONTROL_SRC)/inputs.sha256
	@rm -rf $(CONTROL_SRC)/rtl $(CONTROL_SRC)/tb $(CONTROL_SRC)/constraints $(CONTROL_SRC)/design.json
	@cp -r rtl tb constraints design.json $(CONTROL_SRC)/
	@for patch in $(CONTROL_PATCHES); do patch -s -p1 -d $(CONTROL_SRC) < $$patch || exit 1; done
	@python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	  prefix = lambda names: [sys.argv[2] + "/" + name if name.startswith(("rtl/", "tb/")) else name for name in names]; \
	  design["files"] = prefix(design["files"]); design["bench"]["files"] = prefix(design["bench"]["files"]); \
	  json.dump(design, open(sys.argv[3], "w"), indent=1)' $(CONTROL_SRC)/design.json $(CONTROL_SRC) $@
	@echo "control: patched copy in $(CONTROL_SRC)"

$(CONTROL_SDC): $(CONTROL_DESIGN)
	@test -f $@

control-src: $(CONTROL_DESIGN)

# The 5.0 flow on the patched copy: the pins of the 1.0 layout, which 2.0 and 5.0 keep,
# the spares of release 1.1 added at detailed placement, and the 5.0 tree settings
CONTROL_MAKE = LAYOUT_SPARES=power/spares.tcl LAYOUT_PINS=$(FINAL).def LAYOUT_GRADE=gating/settings.tcl \
  $(MAKE) --no-print-directory BUILD=$(CONTROL_BUILD) RTL="$(CONTROL_RTL)" SDC=$(CONTROL_SDC) \
  LAYOUT_COMMON="$(LAYOUT_COMMON) power/spares.tcl eco/spares.tcl gating/settings.tcl $(FINAL).def"

control-synth: $(CONTROL_DESIGN)
	@$(CONTROL_MAKE) synth

control-place: $(CONTROL_DESIGN) $(FINAL).def
	@$(CONTROL_MAKE) layout-detail_place

control-cts: $(CONTROL_DESIGN) $(FINAL).def
	@$(CONTROL_MAKE) layout-cts

control-layout: $(CONTROL_DESIGN) $(FINAL).def
	@$(CONTROL_MAKE) layout-gds

$(CONTROL_FINAL).def $(CONTROL_FINAL).gds $(CONTROL_FINAL).odb $(CONTROL_FINAL).v $(CONTROL_FINAL).ss.spef \
  $(CONTROL_FINAL).tt.spef $(CONTROL_FINAL).ff.spef: control-layout

control-picture: control-layout
	@$(CONTROL_MAKE) layout-picture

control-clocks: control-layout
	@$(CONTROL_MAKE) layout-clocks


# Reset assertion check of the RTL (scripts/reset_domains.py): netlist of a patched copy
# ($(1), with design description $(2)) into $(3)
define reset_domains_run
rm -rf $(3) && mkdir -p $(3) && \
python3 scripts/reset_domains.py --write-stubs $(3)/cells.v $(1)/tb/models/sky130_*.v $(1)/tb/models/sky130_*.sv && \
files=$$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(2)) && \
yosys -q -l $(3)/yosys.log -p "read_slang $(3)/cells.v $$files --top sts_combiner; hierarchy -top sts_combiner; \
  proc; flatten; opt_clean; write_json $(3)/netlist.json" > /dev/null && \
python3 scripts/reset_domains.py $(3)/netlist.json --top sts_combiner --resets rst_n hresetn \
  --static test_mode scan_en > $(3)/report.txt
endef

RESET_DOMAINS_CASE := tests/cases/reset_domains

control-reset-domains: $(CONTROL_DESIGN)
	@$(call reset_domains_run,$(CONTROL_SRC),$(CONTROL_DESIGN),$(CONTROL_BUILD)/reset_domains); status=$$?; \
	cat $(CONTROL_BUILD)/reset_domains/report.txt 2>/dev/null; exit $$status

# The 5.0 RTL must fail, with a crossing at each place that expected.txt names
control-reset-domains-case: $(GATING_DESIGN)
	@$(call reset_domains_run,$(GATING_SRC),$(GATING_DESIGN),$(CONTROL_BUILD)/reset_domains_case); status=$$?; \
	report=$(CONTROL_BUILD)/reset_domains_case/report.txt; \
	if [ $$status -ne 1 ] || [ "$$(tail -1 $$report)" != "RESET DOMAINS FAIL" ]; then \
	  echo "control-reset-domains-case: the 5.0 RTL exits $$status and does not fail as it must ($$report)"; exit 1; fi; \
	grep -vE '^(#|$$)' $(RESET_DOMAINS_CASE)/expected.txt | { \
	  failed=0; places=0; \
	  while IFS='|' read -r place pattern; do \
	    place=$$(echo $$place); pattern=$$(echo "$$pattern" | sed -e 's/^ *//' -e 's/ *$$//'); places=$$((places + 1)); \
	    if grep -qF -- "$$pattern" $$report; then echo "control-reset-domains-case: $$place: found"; \
	    else echo "control-reset-domains-case: $$place: missing ($$pattern)"; failed=1; fi; \
	  done; \
	  [ $$places -gt 0 ] || { echo "control-reset-domains-case: no place in $(RESET_DOMAINS_CASE)/expected.txt"; failed=1; }; \
	  [ $$failed -eq 0 ] && echo "control-reset-domains-case: the 5.0 RTL fails at all $$places places"; exit $$failed; }

# Own checks on the 6.0 layout: clock figures at every corner, the gates' edges in the
# activity of the sign-off power run, scan shift, reset in four states on the patched RTL,
# floorplan rules, SRAM pins, and the reset assertion check with its bad case
control-own: control-layout
	@status=0; \
	$(CONTROL_MAKE) layout-clocks || status=1; \
	$(MAKE) --no-print-directory gating-edges GATING_EDGES_ACTIVITY=$(BUILD)/signoff/control || status=1; \
	$(MAKE) --no-print-directory scan-sim SCAN_SOURCE=$(CONTROL_LAYOUT) SCAN_SIM_DIR=$(CONTROL_BUILD)/scansim || status=1; \
	$(MAKE) --no-print-directory xcheck RTL="$(CONTROL_RTL)" XCHECK_BENCH_DIR=$(CONTROL_SRC)/tb \
	  XCHECK_DIR=$(CONTROL_BUILD)/xcheck || status=1; \
	$(CONTROL_MAKE) layout-check || status=1; \
	$(CONTROL_MAKE) layout-sram-pins || status=1; \
	$(MAKE) --no-print-directory control-reset-domains || status=1; \
	$(MAKE) --no-print-directory control-reset-domains-case || status=1; \
	exit $$status

# Hand-off views of the 6.0 layout in a folder of their own, as for 5.0
CONTROL_VIEWS := $(BUILD)/views_control
control-views: control-layout
	@LAYOUT_GRADE=gating/settings.tcl $(MAKE) --no-print-directory -o $(FINAL).def views views-check views-check-case views-top \
	  views-top-case VIEW_SOURCE=$(CONTROL_FINAL) VIEW_FUNC_SDC=$(CONTROL_SDC) VIEW_DIR=$(CONTROL_VIEWS)

control-signoff: control-layout
	signoff run $(CONTROL_CONFIG) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/control

# Landing: the patched bench on the patched RTL, and the reset assertion check with its case
ci-control: $(CONTROL_DESIGN) control-reset-domains control-reset-domains-case
	signoff run $(CONTROL_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/ci_control

.PHONY: control-src control-synth control-place control-cts control-layout control-picture control-own \
        control-views control-clocks control-signoff control-reset-domains control-reset-domains-case ci-control
