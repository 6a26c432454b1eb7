# Release 2.0 against release 1.2, with the 20 memory clock gates taken as enables.
# Included from tools.mk, before metal.mk and power.mk, so their paths are spelled out here.

POWER_EQ_DIR ?= $(BUILD)/power_eq
POWER_EQ_PATCH ?=
POWER_EQ_GATES := 20
POWER_EQ_METAL := $(BUILD)/metal
POWER_EQ_POWER := $(BUILD)/power
POWER_EQ_GATE_CELL ?= $(POWER_EQ_POWER)/src/tb/models/sky130_fd_sc_hd__sdlclkp_4.sv
POWER_EQ_SCRIPTS := power/equivalence
POWER_EQ_LIBS := --lib $(CELL_LIB) $(addprefix --lib ,$(MACRO_LIBS))
power_eq_files = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(1)"))["files"]))')

# The 2.0 copy (with the case's patch, if any) and two copies with the gates as enables:
# one as it is, one with the 1.2 revision
$(POWER_EQ_DIR)/inputs.sha256: force $(POWER_EQ_POWER)/design.json $(POWER_EQ_METAL)/design.json
	$(call content_hash,$(POWER_EQ_POWER)/src/inputs.sha256 $(POWER_EQ_METAL)/src/inputs.sha256 $(POWER_EQ_PATCH) \
	  $(POWER_EQ_SCRIPTS)/gates_as_enables.py $(POWER_EQ_SCRIPTS)/id_points.py $(TOOLS)/synth.tcl $(TOOLS)/eqcheck_power.yaml $(TOOLS)/power_eq_report.py,$(SYNTH_VERSION))

$(POWER_EQ_DIR)/copies.txt: $(POWER_EQ_DIR)/inputs.sha256
	@rm -rf $(POWER_EQ_DIR)/gated && mkdir -p $(POWER_EQ_DIR)/gated
	@cp -r $(POWER_EQ_POWER)/src/rtl $(POWER_EQ_DIR)/gated/
	@$(if $(POWER_EQ_PATCH),patch -s -p1 -d $(POWER_EQ_DIR)/gated < $(POWER_EQ_PATCH))
	@python3 $(POWER_EQ_SCRIPTS)/gates_as_enables.py --rtl $(POWER_EQ_DIR)/gated/rtl --out $(POWER_EQ_DIR)/enables/rtl \
	  --expect $(POWER_EQ_GATES) > $@.next || { cat $@.next; exit 1; }
	@python3 $(POWER_EQ_SCRIPTS)/gates_as_enables.py --rtl $(POWER_EQ_DIR)/gated/rtl --out $(POWER_EQ_DIR)/enables_id12/rtl \
	  --expect $(POWER_EQ_GATES) --revision-from $(POWER_EQ_METAL)/src/rtl/ahb_slave.sv > $@.id12 || { cat $@.id12; exit 1; }
	@tail -2 $@.id12 >> $@.next && rm $@.id12
	@python3 $(POWER_EQ_SCRIPTS)/id_points.py $(POWER_EQ_METAL)/src/rtl/ahb_slave.sv \
	  $(POWER_EQ_DIR)/gated/rtl/ahb_slave.sv > $(POWER_EQ_DIR)/id_points.txt
	@mv $@.next $@
	@tail -3 $@

# Synthesis and reference of each copy, and the reference of 1.2. Arguments: copy name.
define power_eq_copy
$(POWER_EQ_DIR)/$(1)/net.v: $(POWER_EQ_DIR)/copies.txt
	@rm -rf $(POWER_EQ_DIR)/$(1)/stages
	@gatesyn --run-record $(POWER_EQ_DIR)/$(1)/run.json $(TOOLS)/synth.tcl $$@ $(POWER_EQ_DIR)/$(1)/stages \
	  $(POWER_EQ_DIR)/$(1)/reports $(THREADS) $(POWER_EQ_POWER)/src/constraints/func.sdc \
	  $$(patsubst $(POWER_EQ_POWER)/src/rtl/%,$(POWER_EQ_DIR)/$(1)/rtl/%,$$(call power_eq_files,$(POWER_EQ_POWER)/design.json)) \
	  > $(POWER_EQ_DIR)/$(1)/synth.log 2>&1 || { tail -20 $(POWER_EQ_DIR)/$(1)/synth.log; exit 1; }

$(POWER_EQ_DIR)/$(1)/ref.v: $(POWER_EQ_DIR)/copies.txt
	@gatesyn ref --top sts_combiner $(POWER_EQ_LIBS) -o $$@ --findings $(POWER_EQ_DIR)/$(1)/ref.findings \
	  $$(patsubst $(POWER_EQ_POWER)/src/rtl/%,$(POWER_EQ_DIR)/$(1)/rtl/%,$$(call power_eq_files,$(POWER_EQ_POWER)/design.json)) \
	  > $(POWER_EQ_DIR)/$(1)/ref.log 2>&1 || { tail -20 $(POWER_EQ_DIR)/$(1)/ref.log; exit 1; }
endef

$(eval $(call power_eq_copy,enables))
$(eval $(call power_eq_copy,enables_id12))

$(POWER_EQ_DIR)/release12/ref.v: $(POWER_EQ_DIR)/inputs.sha256
	@mkdir -p $(@D)
	@gatesyn ref --top sts_combiner $(POWER_EQ_LIBS) -o $@ --findings $(POWER_EQ_DIR)/release12/ref.findings \
	  $(call power_eq_files,$(POWER_EQ_METAL)/design.json) > $(POWER_EQ_DIR)/release12/ref.log 2>&1 || \
	  { tail -20 $(POWER_EQ_DIR)/release12/ref.log; exit 1; }

# One eqcheck run in the real path of its folder, inputs one level below. Arguments: run,
# golden reference, copy whose netlist is the candidate, points that must differ (a file,
# or none for a run that must pass).
define power_eq_run
$(POWER_EQ_DIR)/eq_$(1)/verdict.txt: $(2) $(POWER_EQ_DIR)/$(3)/net.v $(4)
	@rm -rf $$(@D) && mkdir -p $$(@D)/in
	@cp $(2) $$(@D)/in/golden.v && cp $(2).boxes $$(@D)/in/golden.v.boxes
	@cp $(POWER_EQ_DIR)/$(3)/net.v $$(@D)/in/netlist.v && cp -r $(POWER_EQ_DIR)/$(3)/stages $$(@D)/in/stages
	@sed -e 's|@KIT@|$(KIT)|g' -e 's|@THREADS@|$(THREADS)|g' $(TOOLS)/eqcheck_power.yaml > $$(@D)/job.yaml
	@(cd $$$$(realpath $$(@D)) && eqcheck --config job.yaml > eqcheck.out 2>&1); status=$$$$?; \
	  python3 $(TOOLS)/power_eq_report.py $$(@D)/report.json --name $(1) --status $$$$status \
	    $(if $(4),--differ $$$$(cat $(4))) > $$@.next; result=$$$$?; cat $$@.next; \
	  [ $$$$result -eq 0 ] && mv $$@.next $$@
endef

# The copy as it is against its own netlist, to carry the checks below back to its RTL
$(eval $(call power_eq_run,copy,$(POWER_EQ_DIR)/enables/ref.v,enables,))
$(eval $(call power_eq_run,copy_id12,$(POWER_EQ_DIR)/enables_id12/ref.v,enables_id12,))

# 1.2 against the copy with the 1.2 revision: every point equal
$(eval $(call power_eq_run,match,$(POWER_EQ_DIR)/release12/ref.v,enables_id12,))

# 1.2 against the copy: the ID bits differ, and nothing else
$(eval $(call power_eq_run,id,$(POWER_EQ_DIR)/release12/ref.v,enables,$(POWER_EQ_DIR)/id_points.txt))

$(POWER_EQ_DIR)/id_points.txt: $(POWER_EQ_DIR)/copies.txt
	@test -s $@

POWER_EQ_RUNS := $(foreach run,copy copy_id12 match id,$(POWER_EQ_DIR)/eq_$(run)/verdict.txt)

# The gate on the macro model: sby on small copies of both SRAM models
POWER_EQ_GATE := $(POWER_EQ_DIR)/gate
POWER_EQ_TASKS := select_512 select_256 enable_512 enable_256 scan_512 scan_256

$(POWER_EQ_GATE)/verdict.txt: $(POWER_EQ_SCRIPTS)/gated_port.sby $(POWER_EQ_SCRIPTS)/gated_port.sv \
  $(POWER_EQ_SCRIPTS)/model_copy.py $(POWER_EQ_GATE_CELL) $(POWER_EQ_POWER)/design.json \
  $(wildcard tb/models/sky130_sram_*.v)
	@rm -rf $(@D) && mkdir -p $(@D)
	@cp $(POWER_EQ_SCRIPTS)/gated_port.sby $(POWER_EQ_SCRIPTS)/gated_port.sv $(@D)/
	@cp $(POWER_EQ_GATE_CELL) $(@D)/sky130_fd_sc_hd__sdlclkp_4.sv
	@for size in 512 256; do \
	  python3 $(POWER_EQ_SCRIPTS)/model_copy.py tb/models/sky130_sram_*_32x$${size}_8.v \
	    --name macro_model --address-bits 4 --out $(@D)/model_$$size.v || exit 1; done
	@cd $(@D) && sby -f -j $(THREADS) gated_port.sby $(POWER_EQ_TASKS) > sby.log 2>&1; \
	  status=0; for task in $(POWER_EQ_TASKS); do \
	    result=$$(cat gated_port_$$task/status 2>/dev/null || echo "no status"); \
	    echo "gate $$task: $$result"; case "$$result" in PASS*) ;; *) status=1;; esac; \
	  done > verdict.next; cat verdict.next; [ $$status -eq 0 ] && mv verdict.next verdict.txt

power-equivalence: $(POWER_EQ_RUNS) $(POWER_EQ_GATE)/verdict.txt
	@echo "power-equivalence: 2.0 equals 1.2 with the memory clock gates as enables, but for the ID bits"

# Bad inputs: one gate enabled by the select of the bank beside it, and a gate cell without
# its latch. Both parts must fail, each at the point that the case names.
POWER_EQ_CASE := tests/cases/power_equivalence

power-equivalence-case:
	@rm -rf $(BUILD)/power_eq_case && mkdir -p $(BUILD)
	@if $(MAKE) --no-print-directory -k power-equivalence POWER_EQ_DIR=$(BUILD)/power_eq_case \
	  POWER_EQ_PATCH=$(POWER_EQ_CASE)/wrong_enable.patch POWER_EQ_GATE_CELL=$(POWER_EQ_CASE)/ungated_latch_cell.sv \
	  > $(BUILD)/power_eq_case.log 2>&1; then echo "power-equivalence-case: the bad inputs passed"; exit 1; fi
	@grep -E "^(match|id|copy|copy_id12): |^gate " $(BUILD)/power_eq_case.log
	@grep -qx "match: differ (1): u_bank3.u_macro.csb0" $(BUILD)/power_eq_case.log || \
	  { echo "power-equivalence-case: the wrong enable did not show at u_bank3's csb0"; exit 1; }
	@grep -q "^gate select_512: FAIL" $(BUILD)/power_eq_case.log || \
	  { echo "power-equivalence-case: the gate without its latch passed"; exit 1; }
	@echo "power-equivalence-case: the wrong enable and the gate without a latch fail as they must"

.PHONY: power-equivalence power-equivalence-case
