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

.PHONY: synth eqcheck eqcheck-placed sim
