# Release 6.1, made in metal on the routed 6.0 database: the status copy after hresetn.
# Included by the top Makefile after control/control.mk.

STATUS_BUILD ?= $(BUILD)/status
STATUS_SRC := $(STATUS_BUILD)/src
STATUS_LAYOUT := $(STATUS_BUILD)/layout
STATUS_FINAL := $(STATUS_LAYOUT)/final
STATUS_DESIGN := $(STATUS_BUILD)/design.json
STATUS_PATCHES := $(CONTROL_PATCHES) status/rtl.patch status/bench.patch
STATUS_SDC := $(STATUS_SRC)/constraints/func.sdc
STATUS_CONFIG := signoff/sts_combiner-status.toml
STATUS_NETLIST := $(STATUS_BUILD)/synth/sts_combiner.v
STATUS_COMMON := $(LAYOUT_FLOW)/settings.tcl $(LAYOUT_FLOW)/corners.tcl gating/settings.tcl
STATUS_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(STATUS_DESIGN)"))["files"]))')

# Copy of the RTL, bench, constraints and design description with the 1.1, 1.2, 2.0, 5.0,
# 6.0 and 6.1 patches applied in turn
$(STATUS_SRC)/inputs.sha256: force
	$(call content_hash,design.json $(sort $(wildcard rtl/*.sv tb/*.sv tb/models/*)) \
	  constraints/func.sdc constraints/scan.sdc $(STATUS_PATCHES),)

$(STATUS_DESIGN): $(STATUS_SRC)/inputs.sha256
	@rm -rf $(STATUS_SRC)/rtl $(STATUS_SRC)/tb $(STATUS_SRC)/constraints $(STATUS_SRC)/design.json
	@cp -r rtl tb constraints design.json $(STATUS_SRC)/
	@for patch in $(STATUS_PATCHES); do patch -s -p1 -d $(STATUS_SRC) < $$patch || exit 1; done
	@python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	  prefix = lambda names: [sys.argv[2] + "/" + name if name.startswith(("rtl/", "tb/")) else name for name in names]; \
	  design["files"] = prefix(design["files"]); design["bench"]["files"] = prefix(design["bench"]["files"]); \
	  json.dump(design, open(sys.argv[3], "w"), indent=1)' $(STATUS_SRC)/design.json $(STATUS_SRC) $@
	@echo "status: patched copy in $(STATUS_SRC)"

$(STATUS_SDC): $(STATUS_DESIGN)
	@test -f $@

status-src: $(STATUS_DESIGN)

# Synthesis of the patched copy, for the equivalence of the finished layout. The inner make
# has the copy's folder as its build folder and synthesizes as for 1.0.
ifneq ($(BUILD),$(STATUS_BUILD))
$(STATUS_NETLIST): $(STATUS_DESIGN)
	@$(MAKE) --no-print-directory BUILD=$(STATUS_BUILD) RTL="$(STATUS_RTL)" SDC=$(STATUS_SDC) synth
endif

status-synth: $(STATUS_NETLIST)

# Stages on the routed 6.0 database, each rerun only when the content of its inputs
# changes. Arguments: stage, input database, script, extra inputs, variables.
define status_stage
$(STATUS_LAYOUT)/$(1).sum: layout-force $(2) $(4) $(STATUS_SDC)
	@mkdir -p $$(@D)
	@sha256sum $(STATUS_COMMON) $(3) $(STATUS_SDC) $$(SCAN_SDC) $(2) $(4) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(STATUS_LAYOUT)/$(1).odb: $(STATUS_LAYOUT)/$(1).sum
	@echo "status layout: $(1)"
	@SDC=$(STATUS_SDC) SCAN_SDC=$$(SCAN_SDC) THREADS=$(ROUTE_THREADS) LAYOUT_IN=$(2) LAYOUT_OUT=$(STATUS_LAYOUT)/$(1) \
	  LAYOUT_GRADE=gating/settings.tcl $(5) $$(PNR) $(3) > $(STATUS_LAYOUT)/$(1).log 2>&1 || \
	  { tail -20 $(STATUS_LAYOUT)/$(1).log; exit 1; }
	@grep -hE "^(metal|finish): " $(STATUS_LAYOUT)/$(1).log || true
endef

STATUS_CONNECTIONS ?= status/connections.txt

$(eval $(call status_stage,1_connect,$(CONTROL_FINAL).odb,metal/connect.tcl,$(STATUS_CONNECTIONS),\
  METAL_CONNECTIONS=$(STATUS_CONNECTIONS)))
$(eval $(call status_stage,2_finish,$(STATUS_LAYOUT)/1_connect.odb,$(LAYOUT_FLOW)/finish.tcl,\
  $(foreach corner,ss tt ff,$(STATUS_LAYOUT)/1_connect.$(corner).spef),\
  LAYOUT_SPEF=$(STATUS_LAYOUT)/1_connect LAYOUT_FINAL=$(STATUS_FINAL)))

$(foreach corner,ss tt ff,$(STATUS_LAYOUT)/1_connect.$(corner).spef): $(STATUS_LAYOUT)/1_connect.odb
	@test -f $@
$(STATUS_FINAL).def $(STATUS_FINAL).odb $(STATUS_FINAL).v $(STATUS_FINAL).ss.spef $(STATUS_FINAL).tt.spef \
  $(STATUS_FINAL).ff.spef: $(STATUS_LAYOUT)/2_finish.odb
	@test -f $@

$(STATUS_FINAL).gds: $(STATUS_LAYOUT)/2_finish.odb $(LAYOUT_FLOW)/merge_gds.py
	@echo "status layout: gds"
	@$(PYTHON_EXE) $(LAYOUT_FLOW)/merge_gds.py --def $(STATUS_FINAL).def --lyt $(PLATFORM)/sky130hd.lyt \
	  --lef $(PLATFORM)/lef/sky130_fd_sc_hd.tlef $(PLATFORM)/lef/sky130_fd_sc_hd_merged.lef \
	    $(foreach name,$(SRAM_NAMES),$(SRAM_KIT)/lef/$(name).lef) \
	  --gds $(PLATFORM)/gds/sky130_fd_sc_hd.gds $(foreach name,$(SRAM_NAMES),$(SRAM_KIT)/gds/$(name).gds) \
	  --top sts_combiner --out $(STATUS_FINAL).next.gds > $(STATUS_LAYOUT)/gds.log 2>&1 || \
	  { cat $(STATUS_LAYOUT)/gds.log; exit 1; }
	@mv $(STATUS_FINAL).next.gds $@
	@cat $(STATUS_LAYOUT)/gds.log

# The finished layout against the 6.1 netlist on random vectors, so that a wrong
# connection shows before sign-off. Scan outputs are wired only in the layout, and the
# spare flip-flop holds the netlist's status_closed.
STATUS_ALIASES := spare_ahb_dfrtp_0=u_ahb.status_closed

$(STATUS_LAYOUT)/final.check: $(STATUS_FINAL).v $(STATUS_NETLIST) eco/cones.py
	@python3 eco/cones.py --check --liberty $(CELL_LIB) --before $(STATUS_NETLIST) --after $(STATUS_FINAL).v \
	  --skip 'scan_out*' --alias $(STATUS_ALIASES) --vectors 4096 > $@.next || { cat $@.next; exit 1; }
	@mv $@.next $@
	@tail -1 $@

status-layout: $(STATUS_FINAL).gds $(STATUS_LAYOUT)/final.check

# A wrong connection must show in that check: the case takes the closed flag from the
# acknowledge's next state, and its layout, made in a folder of its own, must fail there.
STATUS_CASE := tests/cases/status/wrong_connection.txt

status-check-case: $(STATUS_CASE)
	@rm -rf $(BUILD)/status_case/layout
	@if $(MAKE) --no-print-directory status-layout STATUS_BUILD=$(BUILD)/status_case STATUS_CONNECTIONS=$(STATUS_CASE) \
	  > $(BUILD)/status_case.log 2>&1; then echo "status-check-case: the wrong connection passed"; exit 1; fi
	@grep -h "^cones: " $(BUILD)/status_case.log
	@grep -q "^cones: differs cell u_ahb.status_closed D" $(BUILD)/status_case.log || \
	  { echo "status-check-case: the layout failed elsewhere"; tail -5 $(BUILD)/status_case.log; exit 1; }
	@echo "status-check-case: the wrong connection fails the final check as it must"

# Picture of the 6.1 layout, drawn as the others
$(STATUS_LAYOUT)/layout.png: $(STATUS_FINAL).def $(LAYOUT_FLOW)/picture.tcl
	@rm -f $@
	@LAYOUT_DEF=$< LAYOUT_PICTURE=$@ LAYOUT_PICTURE_WIDTH=$(PICTURE_WIDTH) QT_QPA_PLATFORM=offscreen \
	  $(PICTURE_TOOL) $(LAYOUT_FLOW)/picture.tcl > $(STATUS_LAYOUT)/picture.log 2>&1 && test -s $@ || \
	  { tail -20 $(STATUS_LAYOUT)/picture.log; exit 1; }

status-picture: $(STATUS_LAYOUT)/layout.png

# Own checks on the 6.1 layout: clock figures at every corner, the gates' edges in the
# activity of the sign-off power run, scan shift, reset in four states on the patched RTL,
# floorplan rules against the 6.0 layout, SRAM pins, and the reset assertion check
status-own: status-layout
	@status=0; \
	LAYOUT_GRADE=gating/settings.tcl $(MAKE) --no-print-directory $(foreach file,odb ss.spef tt.spef ff.spef,-o $(STATUS_FINAL).$(file)) \
	  layout-clocks CLOCK_LAYOUT=$(STATUS_LAYOUT) CLOCK_SDC=$(STATUS_SDC) || status=1; \
	$(MAKE) --no-print-directory gating-edges GATING_EDGES_ACTIVITY=$(BUILD)/signoff/status || status=1; \
	$(MAKE) --no-print-directory scan-sim SCAN_SOURCE=$(STATUS_LAYOUT) SCAN_SIM_DIR=$(STATUS_BUILD)/scansim || status=1; \
	$(MAKE) --no-print-directory xcheck RTL="$(STATUS_RTL)" XCHECK_BENCH_DIR=$(STATUS_SRC)/tb \
	  XCHECK_DIR=$(STATUS_BUILD)/xcheck || status=1; \
	python3 scripts/check_floorplan.py $(STATUS_FINAL).def --baseline $(CONTROL_FINAL).def --max-increase 0 || status=1; \
	cat $(STATUS_LAYOUT)/2_finish.sram_pins.txt; \
	( $(call sram_pins_check,$(STATUS_LAYOUT)/2_finish.sram_pins.txt) ) || status=1; \
	$(MAKE) --no-print-directory status-reset-domains || status=1; \
	exit $$status

# Reset assertion check of the 6.1 RTL
status-reset-domains: $(STATUS_DESIGN)
	@$(call reset_domains_run,$(STATUS_SRC),$(STATUS_DESIGN),$(STATUS_BUILD)/reset_domains); status=$$?; \
	cat $(STATUS_BUILD)/reset_domains/report.txt 2>/dev/null; exit $$status

# Hand-off views of the 6.1 layout in a folder of their own, as for 6.0
STATUS_VIEWS := $(BUILD)/views_status
status-views: status-layout
	@LAYOUT_GRADE=gating/settings.tcl $(MAKE) --no-print-directory -o $(FINAL).def views views-check views-check-case views-top \
	  views-top-case VIEW_SOURCE=$(STATUS_FINAL) VIEW_FUNC_SDC=$(STATUS_SDC) VIEW_DIR=$(STATUS_VIEWS)

# Sign-off of the 6.1 layout
status-signoff: status-layout
	signoff run $(STATUS_CONFIG) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/status

# Landing: the patched bench on the patched RTL, and the reset assertion check
ci-status: $(STATUS_DESIGN) status-reset-domains
	signoff run $(STATUS_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/ci_status

.PHONY: status-src status-synth status-layout status-check-case status-picture status-own status-reset-domains \
        status-views status-signoff ci-status
