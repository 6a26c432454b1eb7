# Release 3.0 against release 2.0: the same RTL but for the ID revision. Included from tools.mk,
# before power.mk and fast.mk, so their paths are spelled out here.

FAST_EQ_DIR ?= $(BUILD)/fast_eq
FAST_EQ_PATCH ?=
FAST_EQ_POWER := $(BUILD)/power
FAST_EQ_FAST := $(BUILD)/fast
FAST_EQ_SDC := $(FAST_EQ_FAST)/src/constraints/func.sdc
FAST_EQ_LIBS := --lib $(CELL_LIB) $(addprefix --lib ,$(MACRO_LIBS))
FAST_EQ_ID_POINTS := power/equivalence/id_points.py
fast_eq_files = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(1)"))["files"]))')

# The 3.0 copy (with the case's patch, if any), and the same copy with the 2.0 revision
$(FAST_EQ_DIR)/inputs.sha256: force $(FAST_EQ_POWER)/design.json $(FAST_EQ_FAST)/design.json
	$(call content_hash,$(FAST_EQ_POWER)/src/inputs.sha256 $(FAST_EQ_FAST)/src/inputs.sha256 $(FAST_EQ_PATCH) \
	  $(FAST_EQ_ID_POINTS) $(TOOLS)/synth.tcl $(TOOLS)/eqcheck_fast.yaml $(TOOLS)/fast_eq_report.py,$(SYNTH_VERSION))

$(FAST_EQ_DIR)/copies.txt: $(FAST_EQ_DIR)/inputs.sha256
	@rm -rf $(FAST_EQ_DIR)/grade $(FAST_EQ_DIR)/grade_id20 && mkdir -p $(FAST_EQ_DIR)/grade
	@cp -r $(FAST_EQ_FAST)/src/rtl $(FAST_EQ_DIR)/grade/
	@$(if $(FAST_EQ_PATCH),patch -s -p1 -d $(FAST_EQ_DIR)/grade < $(FAST_EQ_PATCH))
	@cp -r $(FAST_EQ_DIR)/grade $(FAST_EQ_DIR)/grade_id20
	@revision=$$(sed -nE "s/.*localparam logic \[15:0\] REVISION *= *(16'h[0-9A-Fa-f]+);.*/\1/p" \
	  $(FAST_EQ_POWER)/src/rtl/ahb_slave.sv); \
	  sed -i -E "s/(localparam logic \[15:0\] REVISION *= *)16'h[0-9A-Fa-f]+;/\1$$revision;/" \
	    $(FAST_EQ_DIR)/grade_id20/rtl/ahb_slave.sv; \
	  grep -q "REVISION *= *$$revision;" $(FAST_EQ_DIR)/grade_id20/rtl/ahb_slave.sv || \
	    { echo "fast-equivalence: no 2.0 revision in the copy"; exit 1; }
	@python3 $(FAST_EQ_ID_POINTS) $(FAST_EQ_POWER)/src/rtl/ahb_slave.sv $(FAST_EQ_DIR)/grade/rtl/ahb_slave.sv \
	  > $(FAST_EQ_DIR)/id_points.txt
	@test -s $(FAST_EQ_DIR)/id_points.txt || { echo "fast-equivalence: the copy has the 2.0 ID"; exit 1; }
	@echo "fast-equivalence: ID bits that differ: $$(cat $(FAST_EQ_DIR)/id_points.txt)" | tee $@

$(FAST_EQ_DIR)/id_points.txt: $(FAST_EQ_DIR)/copies.txt
	@test -s $@

# Synthesis of a copy with the grade's constraints, and its reference. Arguments: copy name.
define fast_eq_copy
$(FAST_EQ_DIR)/$(1)/net.v: $(FAST_EQ_DIR)/copies.txt
	@rm -rf $(FAST_EQ_DIR)/$(1)/stages
	@gatesyn --run-record $(FAST_EQ_DIR)/$(1)/run.json $(TOOLS)/synth.tcl $$@ $(FAST_EQ_DIR)/$(1)/stages \
	  $(FAST_EQ_DIR)/$(1)/reports $(THREADS) $(FAST_EQ_SDC) \
	  $$(patsubst $(FAST_EQ_FAST)/src/rtl/%,$(FAST_EQ_DIR)/$(1)/rtl/%,$$(call fast_eq_files,$(FAST_EQ_FAST)/design.json)) \
	  > $(FAST_EQ_DIR)/$(1)/synth.log 2>&1 || { tail -20 $(FAST_EQ_DIR)/$(1)/synth.log; exit 1; }

$(FAST_EQ_DIR)/$(1)/ref.v: $(FAST_EQ_DIR)/copies.txt
	@gatesyn ref --top sts_combiner $(FAST_EQ_LIBS) -o $$@ --findings $(FAST_EQ_DIR)/$(1)/ref.findings \
	  $$(patsubst $(FAST_EQ_FAST)/src/rtl/%,$(FAST_EQ_DIR)/$(1)/rtl/%,$$(call fast_eq_files,$(FAST_EQ_FAST)/design.json)) \
	  > $(FAST_EQ_DIR)/$(1)/ref.log 2>&1 || { tail -20 $(FAST_EQ_DIR)/$(1)/ref.log; exit 1; }
endef

$(eval $(call fast_eq_copy,grade))
$(eval $(call fast_eq_copy,grade_id20))

$(FAST_EQ_DIR)/release20/ref.v: $(FAST_EQ_DIR)/inputs.sha256
	@mkdir -p $(@D)
	@gatesyn ref --top sts_combiner $(FAST_EQ_LIBS) -o $@ --findings $(FAST_EQ_DIR)/release20/ref.findings \
	  $(call fast_eq_files,$(FAST_EQ_POWER)/design.json) > $(FAST_EQ_DIR)/release20/ref.log 2>&1 || \
	  { tail -20 $(FAST_EQ_DIR)/release20/ref.log; exit 1; }

# One eqcheck run in the real path of its folder, inputs one level below. Arguments: run,
# golden reference, copy whose netlist is the candidate, points that must differ (a file,
# or none for a run that must pass).
define fast_eq_run
$(FAST_EQ_DIR)/eq_$(1)/verdict.txt: $(2) $(FAST_EQ_DIR)/$(3)/net.v $(4)
	@rm -rf $$(@D) && mkdir -p $$(@D)/in
	@cp $(2) $$(@D)/in/golden.v && cp $(2).boxes $$(@D)/in/golden.v.boxes
	@cp $(FAST_EQ_DIR)/$(3)/net.v $$(@D)/in/netlist.v && cp -r $(FAST_EQ_DIR)/$(3)/stages $$(@D)/in/stages
	@sed -e 's|@KIT@|$(KIT)|g' -e 's|@THREADS@|$(THREADS)|g' $(TOOLS)/eqcheck_fast.yaml > $$(@D)/job.yaml
	@(cd $$$$(realpath $$(@D)) && eqcheck --config job.yaml > eqcheck.out 2>&1); status=$$$$?; \
	  python3 $(TOOLS)/fast_eq_report.py $$(@D)/report.json --name $(1) --status $$$$status \
	    $(if $(4),--differ $$$$(cat $(4))) > $$@.next; result=$$$$?; cat $$@.next; \
	  [ $$$$result -eq 0 ] && mv $$@.next $$@
endef

# Each copy against its own netlist, to carry the checks below back to its RTL
$(eval $(call fast_eq_run,copy,$(FAST_EQ_DIR)/grade/ref.v,grade,))
$(eval $(call fast_eq_run,copy_id20,$(FAST_EQ_DIR)/grade_id20/ref.v,grade_id20,))

# 2.0 against the copy with the 2.0 revision: every point equal
$(eval $(call fast_eq_run,match,$(FAST_EQ_DIR)/release20/ref.v,grade_id20,))

# 2.0 against the copy: the ID bits differ. eqcheck stops at the first points that it refutes
# and leaves the rest unproven, so the match run above is what shows every other point equal.
$(eval $(call fast_eq_run,id,$(FAST_EQ_DIR)/release20/ref.v,grade,$(FAST_EQ_DIR)/id_points.txt))

FAST_EQ_RUNS := $(foreach run,copy copy_id20 match id,$(FAST_EQ_DIR)/eq_$(run)/verdict.txt)

fast-equivalence: $(FAST_EQ_RUNS)
	@echo "fast-equivalence: 3.0 equals 2.0 but for the ID bits $$(cat $(FAST_EQ_DIR)/id_points.txt)"

# Bad input: the write formatter's tap words with odd parity. The check must fail, and the
# match run must show it at the banks' parity bit.
FAST_EQ_CASE := tests/cases/fast_equivalence

fast-equivalence-case:
	@rm -rf $(BUILD)/fast_eq_case && mkdir -p $(BUILD)
	@if $(MAKE) --no-print-directory -k fast-equivalence FAST_EQ_DIR=$(BUILD)/fast_eq_case \
	  FAST_EQ_PATCH=$(FAST_EQ_CASE)/odd_parity.patch > $(BUILD)/fast_eq_case.log 2>&1; then \
	  echo "fast-equivalence-case: the bad input passed"; exit 1; fi
	@grep -E "^(match|id|copy|copy_id20): " $(BUILD)/fast_eq_case.log
	@grep -qE "^match: differ \([0-9]+.*\): .*u_bank[0-7]\.u_macro\.din0\[29\]" $(BUILD)/fast_eq_case.log && \
	  grep -qE "^match: first failing in the netlist: .*u_write_formatter\.tap_word\[29\]" $(BUILD)/fast_eq_case.log || \
	  { echo "fast-equivalence-case: the odd parity did not show at a bank's din0[29]"; exit 1; }
	@echo "fast-equivalence-case: the odd parity fails as it must"

.PHONY: fast-equivalence fast-equivalence-case
