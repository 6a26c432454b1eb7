# Tool commands: gatesyn synthesizes, laypnr places and routes, eqcheck proves equivalence
# and poppy simulates. Included by the top Makefile.

TOOLS := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
KIT := $(PDK_ROOT)/sky130A/libs.ref
CELL_LIB := $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
MACRO_LIBS := $(KIT)/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
              $(KIT)/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
PNR := laypnr -exit

# Synthesis
SYNTH_DIR := $(BUILD)/synth
SYNTH_VERSION := $(shell gatesyn --version)

$(SYNTH_DIR)/inputs.sha256: force
	$(call content_hash,$(RTL) $(SDC) $(TOOLS)/synth.tcl,$(SYNTH_VERSION))

$(NETLIST): $(SYNTH_DIR)/inputs.sha256
	@echo "synthesis: $(SYNTH_VERSION)"
	@rm -rf $(SYNTH_DIR)/stages
	@gatesyn --run-record $(SYNTH_DIR)/run.json $(TOOLS)/synth.tcl \
	  $@ $(SYNTH_DIR)/stages $(SYNTH_DIR)/reports $(THREADS) $(SDC) $(RTL) > $(SYNTH_DIR)/synth.log 2>&1 || \
	  { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h 'FLOW-040' $(SYNTH_DIR)/synth.log
	@cat $(SYNTH_DIR)/reports/units.txt

synth: $(NETLIST)

# Synthesis of the patched 1.1 copy, with the same script
ECO_BUILD ?= $(BUILD)/eco
ECO_SYNTH_DIR := $(ECO_BUILD)/synth

$(ECO_SYNTH_DIR)/inputs.sha256: force $(ECO_BUILD)/design.json
	$(call content_hash,$(ECO_BUILD)/design.json $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_BUILD)/design.json"))["files"]))' 2>/dev/null) $(SDC) $(TOOLS)/synth.tcl,$(SYNTH_VERSION))

$(ECO_SYNTH_DIR)/sts_combiner.v: $(ECO_SYNTH_DIR)/inputs.sha256
	@echo "synthesis of the 1.1 copy: $(SYNTH_VERSION)"
	@rm -rf $(ECO_SYNTH_DIR)/stages
	@gatesyn --run-record $(ECO_SYNTH_DIR)/run.json $(TOOLS)/synth.tcl $@ $(ECO_SYNTH_DIR)/stages $(ECO_SYNTH_DIR)/reports \
	  $(THREADS) $(SDC) $$(python3 -c 'import json; print(" ".join(json.load(open("$(ECO_BUILD)/design.json"))["files"]))') \
	  > $(ECO_SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	@cat $(ECO_SYNTH_DIR)/reports/units.txt

# Synthesis of the patched 1.2 copy, with the same script and its own copy of the constraints
METAL_BUILD ?= $(BUILD)/metal
METAL_SYNTH_DIR := $(METAL_BUILD)/synth
METAL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(METAL_BUILD)/design.json"))["files"]))' 2>/dev/null)

$(METAL_SYNTH_DIR)/inputs.sha256: force $(METAL_BUILD)/design.json
	$(call content_hash,$(METAL_BUILD)/design.json $(METAL_FILES) $(METAL_BUILD)/src/constraints/func.sdc $(TOOLS)/synth.tcl,$(SYNTH_VERSION))

$(METAL_SYNTH_DIR)/sts_combiner.v: $(METAL_SYNTH_DIR)/inputs.sha256
	@echo "synthesis of the 1.2 copy: $(SYNTH_VERSION)"
	@rm -rf $(METAL_SYNTH_DIR)/stages
	@gatesyn --run-record $(METAL_SYNTH_DIR)/run.json $(TOOLS)/synth.tcl $@ $(METAL_SYNTH_DIR)/stages $(METAL_SYNTH_DIR)/reports \
	  $(THREADS) $(METAL_BUILD)/src/constraints/func.sdc $(METAL_FILES) \
	  > $(METAL_SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(METAL_SYNTH_DIR)/synth.log; exit 1; }
	@cat $(METAL_SYNTH_DIR)/reports/units.txt

# Equivalence of the netlist with the RTL. eqcheck refuses paths through links and inputs in
# its own folder, so it runs in the real folder with its inputs one level below.
EQ_DIR := $(SYNTH_DIR)/eq

$(SYNTH_DIR)/ref.v: $(SYNTH_DIR)/inputs.sha256
	@gatesyn ref --top sts_combiner --lib $(CELL_LIB) $(addprefix --lib ,$(MACRO_LIBS)) \
	  -o $@ --findings $(SYNTH_DIR)/ref.findings $(RTL) > $(SYNTH_DIR)/ref.log 2>&1 || \
	  { tail -20 $(SYNTH_DIR)/ref.log; exit 1; }

$(EQ_DIR)/equivalent: $(NETLIST) $(SYNTH_DIR)/ref.v $(TOOLS)/eqcheck_synth.yaml
	@rm -rf $(EQ_DIR) $@
	@mkdir -p $(EQ_DIR)/in
	@cp $(SYNTH_DIR)/ref.v $(SYNTH_DIR)/ref.v.boxes $(EQ_DIR)/in/
	@cp $(NETLIST) $(EQ_DIR)/in/netlist.v
	@cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages
	@sed -e 's|@KIT@|$(KIT)|g' -e 's|@THREADS@|$(THREADS)|g' $(TOOLS)/eqcheck_synth.yaml > $(EQ_DIR)/job.yaml
	@cd $$(realpath $(EQ_DIR)) && eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	  grep -h 'Verdict' eqcheck.out || tail -5 eqcheck.out; exit $$status
	@touch $@

eqcheck: $(EQ_DIR)/equivalent

# Equivalence of the placed netlist with scan. Scan enable is held at 0, and the scan outputs
# leave both the reference and a copy of the netlist.
PLACED_DB ?= $(BUILD)/layout/9_detail_place.odb
PLACED_DIR := $(BUILD)/layout_eq

$(PLACED_DIR)/ref.v: $(SYNTH_DIR)/inputs.sha256
	@mkdir -p $(@D)
	@gatesyn ref --top sts_combiner --lib $(CELL_LIB) $(addprefix --lib ,$(MACRO_LIBS)) --remove-port scan_out \
	  -o $@ --findings $(PLACED_DIR)/ref.findings $(RTL) > $(PLACED_DIR)/ref.log 2>&1 || \
	  { tail -20 $(PLACED_DIR)/ref.log; exit 1; }

$(PLACED_DIR)/equivalent: $(PLACED_DB) $(PLACED_DIR)/ref.v $(NETLIST) $(TOOLS)/eqcheck_layout.yaml
	@rm -rf $(PLACED_DIR)/eq $@
	@mkdir -p $(PLACED_DIR)/eq/in
	@LAYOUT_DB=$(PLACED_DB) LAYOUT_NETLIST=$(PLACED_DIR)/placed.v $(PNR) $(TOOLS)/write_netlist.tcl \
	  > $(PLACED_DIR)/write_netlist.log 2>&1 || { tail -20 $(PLACED_DIR)/write_netlist.log; exit 1; }
	@python3 $(TOOLS)/drop_ports.py $(PLACED_DIR)/placed.v $(PLACED_DIR)/eq/in/placed.v scan_out
	@cp $(PLACED_DIR)/ref.v $(PLACED_DIR)/ref.v.boxes $(PLACED_DIR)/eq/in/
	@cp -r $(SYNTH_DIR)/stages $(PLACED_DIR)/eq/in/stages
	@sed -e 's|@KIT@|$(KIT)|g' -e 's|@THREADS@|$(THREADS)|g' $(TOOLS)/eqcheck_layout.yaml > $(PLACED_DIR)/eq/job.yaml
	@cd $$(realpath $(PLACED_DIR)/eq) && eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	  grep -h 'Verdict' eqcheck.out || tail -5 eqcheck.out; exit $$status
	@touch $@

eqcheck-placed: $(PLACED_DIR)/equivalent

# Simulation: each run of the bench in design.json, with the macro models of the sign-off
# configuration and the first clock's period added last as sign-off does, or the workload run
# where design.json is missing
SIM_DIR := $(BUILD)/sim
DESIGN := python3 -c 'import json, sys; design = json.load(open("design.json")); print(eval(sys.argv[1]))'
BENCH_TOP ?= $(or $(shell $(DESIGN) 'design["bench"]["top"]' 2>/dev/null),sts_combiner_tb)
MACRO_MODELS ?= $(shell python3 -c 'import tomllib; config = tomllib.load(open("$(SIGNOFF_CONFIG)", "rb")); \
                  print(" ".join(name for macro in config.get("macro", []) for name in macro.get("model", [])))' 2>/dev/null)
BENCH_FILES ?= $(MACRO_MODELS) $(or $(shell $(DESIGN) '" ".join(design["files"] + design["bench"]["files"])' 2>/dev/null),\
                 $(wildcard tb/models/*.v tb/models/*.sv) $(RTL) $(wildcard tb/*.sv))
BENCH_PERIOD ?= $(or $(shell $(DESIGN) 'design["clocks"][0]["period_ns"]' 2>/dev/null),12.0192)
BENCH_RUNS ?= $(or $(shell $(DESIGN) '";".join(design["bench"]["plusargs"])' 2>/dev/null),+test=workload)

sim:
	@mkdir -p $(SIM_DIR)
	@printf '%s\n' $(BENCH_FILES) > $(SIM_DIR)/files.f
	@runs='$(BENCH_RUNS)'; failed=0; IFS=';'; for run in $$runs; do \
	  name=$$(echo "$$run" | sed -e 's/+//g' -e 's/[^A-Za-z0-9=]/_/g'); \
	  IFS=' '; poppy sim -f $(SIM_DIR)/files.f --top $(BENCH_TOP) --threads $(THREADS) $$run +period_ns=$(BENCH_PERIOD) \
	    > $(SIM_DIR)/$$name.log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ] && [ "$$(tail -1 $(SIM_DIR)/$$name.log)" = "BENCH PASS" ]; then echo "pass $$run"; \
	  else echo "FAIL $$run (exit $$status, $(SIM_DIR)/$$name.log)"; failed=1; fi; IFS=';'; \
	done; exit $$failed

# Scan shift on the final netlist with the kit's cell models, from X. The netlist and DEF
# are copied first because the layout may be rebuilt meanwhile, and the chain lengths are
# traced in the DEF. The case breaks links in a copy of the netlist and must fail on exactly
# the chains that it lists.
LAYOUT_BUILD ?= $(BUILD)/layout
SCAN_SIM_DIR := $(BUILD)/scansim
SCAN_CASE := tests/cases/scan_sim
CELL_MODELS := $(KIT)/sky130_fd_sc_hd/verilog
SCAN_SIM := poppy sim -DFUNCTIONAL -DUNIT_DELAY= -nospecify --top scan_shift_tb --threads $(THREADS) \
              $(CELL_MODELS)/primitives.v $(CELL_MODELS)/sky130_fd_sc_hd.v $(MACRO_MODELS) tb/scan_shift_tb.sv

SCAN_SOURCE ?= $(LAYOUT_BUILD)

$(SCAN_SIM_DIR)/final.v $(SCAN_SIM_DIR)/final.def: $(SCAN_SIM_DIR)/%: $(SCAN_SOURCE)/%
	@mkdir -p $(@D)
	@cp $< $@.next && mv $@.next $@

$(SCAN_SIM_DIR)/chains.f: $(SCAN_SIM_DIR)/final.def scripts/scan_chains.py
	@python3 scripts/scan_chains.py $< --plusargs $@

scan-sim: $(SCAN_SIM_DIR)/final.v $(SCAN_SIM_DIR)/chains.f
	@start=$$(date +%s); $(SCAN_SIM) -f $(SCAN_SIM_DIR)/chains.f $(SCAN_SIM_DIR)/final.v \
	  > $(SCAN_SIM_DIR)/scan_sim.log 2>&1; status=$$?; \
	  grep -E '^chain [0-9]+' $(SCAN_SIM_DIR)/scan_sim.log | sort -s -n -k2,2; \
	  echo "scan-sim: exit $$status after $$(( $$(date +%s) - start )) s"; \
	  [ $$status -eq 0 ] && grep -qx 'SCAN PASS' $(SCAN_SIM_DIR)/scan_sim.log || \
	  { echo "scan-sim: FAIL ($(SCAN_SIM_DIR)/scan_sim.log)"; exit 1; }

scan-sim-case: $(SCAN_SIM_DIR)/final.v $(SCAN_SIM_DIR)/final.def
	@mkdir -p $(SCAN_SIM_DIR)/case
	@python3 scripts/scan_chains.py $(SCAN_SIM_DIR)/final.def --plusargs $(SCAN_SIM_DIR)/case/chains.f \
	  --netlist $(SCAN_SIM_DIR)/final.v --edits $(SCAN_CASE)/broken_links.txt --out $(SCAN_SIM_DIR)/case/broken.v
	@$(SCAN_SIM) -f $(SCAN_SIM_DIR)/case/chains.f $(SCAN_SIM_DIR)/case/broken.v > $(SCAN_SIM_DIR)/case/scan_sim.log 2>&1; \
	  status=$$?; grep -E '^chain [0-9]+' $(SCAN_SIM_DIR)/case/scan_sim.log | sort -s -n -k2,2; \
	  failed=$$(sed -nE 's/^chain ([0-9]+): .* ([0-9]+) errors$$/\1 \2/p' $(SCAN_SIM_DIR)/case/scan_sim.log | \
	    awk '$$2 > 0 { print $$1 }' | sort -n | xargs); \
	  expected=$$(grep -v '^#' $(SCAN_CASE)/expected_failures.txt | sort -n | xargs); \
	  if [ $$status -ne 1 ] || ! grep -qx 'SCAN FAIL' $(SCAN_SIM_DIR)/case/scan_sim.log; then \
	    echo "scan-sim-case: the testbench exited with $$status and did not fail"; exit 1; fi; \
	  if [ "$$failed" != "$$expected" ]; then \
	    echo "scan-sim-case: chains [$$failed] failed, expected [$$expected]"; exit 1; fi; \
	  echo "scan-sim-case: chains $$failed fail as they must"

# Four-state reset check of the RTL with its own testbench. The case removes the reset of one
# register in a copy of the RTL and must fail on the outputs that it lists.
XCHECK_DIR ?= $(SCAN_SIM_DIR)/xcheck
XCHECK_CASE := tests/cases/xcheck
XCHECK_BENCH_DIR ?= tb
XCHECK_SIM := poppy sim --top reset_xcheck_tb --threads $(THREADS) $(MACRO_MODELS) \
                $(wildcard $(XCHECK_BENCH_DIR)/models/sky130_fd_sc_hd__*) $(XCHECK_BENCH_DIR)/reset_xcheck_tb.sv

xcheck:
	@mkdir -p $(XCHECK_DIR)
	@$(XCHECK_SIM) $(RTL) > $(XCHECK_DIR)/xcheck.log 2>&1; status=$$?; \
	  grep -E '^reset_xcheck:|^[0-9.]+ ns:' $(XCHECK_DIR)/xcheck.log; \
	  [ $$status -eq 0 ] && grep -qx 'XCHECK PASS' $(XCHECK_DIR)/xcheck.log || \
	  { echo "xcheck: FAIL (exit $$status, $(XCHECK_DIR)/xcheck.log)"; exit 1; }

xcheck-case:
	@rm -rf $(XCHECK_DIR)/case && mkdir -p $(XCHECK_DIR)/case
	@cp -r rtl $(XCHECK_DIR)/case/
	@patch -s -p1 -d $(XCHECK_DIR)/case < $(XCHECK_CASE)/lost_reset.patch
	@$(XCHECK_SIM) $(addprefix $(XCHECK_DIR)/case/,$(RTL)) > $(XCHECK_DIR)/case/xcheck.log 2>&1; status=$$?; \
	  grep -E '^reset_xcheck:|^[0-9.]+ ns:' $(XCHECK_DIR)/case/xcheck.log; \
	  if [ $$status -ne 1 ] || ! grep -qx 'XCHECK FAIL' $(XCHECK_DIR)/case/xcheck.log; then \
	    echo "xcheck-case: the testbench exited with $$status and did not fail"; exit 1; fi; \
	  while read -r name; do \
	    grep -qE "^[0-9.]+ ns: $$name is" $(XCHECK_DIR)/case/xcheck.log || { echo "xcheck-case: no unknown $$name"; exit 1; }; \
	  done < $(XCHECK_CASE)/expected_failures.txt; \
	  echo "xcheck-case: the RTL without that reset fails as it must"

.PHONY: synth eqcheck eqcheck-placed sim scan-sim scan-sim-case xcheck xcheck-case

# Tool-neutral names for the equivalence targets
equivalence: eqcheck
equivalence-placed: eqcheck-placed

.PHONY: equivalence equivalence-placed

# Equivalence of the 2.0 RTL with the 1.2 RTL, clock gates as enables
include $(TOOLS)/power_eq.mk

# Equivalence of the 5.0 RTL with the 2.0 RTL, the new clock gates as enables
include $(TOOLS)/gating_eq.mk

# Equivalence of the 3.0 RTL with the 2.0 RTL
include $(TOOLS)/fast_eq.mk

# Equivalence of the 4.0 RTL with the 3.0 RTL
include $(TOOLS)/portrait_eq.mk
