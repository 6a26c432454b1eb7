# Release 4.0 against release 3.0: the same RTL but for the ID revision. Included from tools.mk,
# before fast.mk and portrait.mk, so their paths are spelled out here.

PORTRAIT_EQ_DIR ?= $(BUILD)/portrait_eq
PORTRAIT_EQ_PATCH ?=
PORTRAIT_EQ_FAST := $(BUILD)/fast
PORTRAIT_EQ_PORTRAIT := $(BUILD)/portrait
PORTRAIT_EQ_SDC := $(PORTRAIT_EQ_PORTRAIT)/src/constraints/func.sdc
PORTRAIT_EQ_LIBS := --lib $(CELL_LIB) $(addprefix --lib ,$(MACRO_LIBS))
PORTRAIT_EQ_ID_POINTS := power/equivalence/id_points.py
portrait_eq_files = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(1)"))["files"]))')

# The 4.0 copy (with the case's patch, if any), and the same copy with the 3.0 revision
$(PORTRAIT_EQ_DIR)/inputs.sha256: force $(PORTRAIT_EQ_FAST)/design.json $(PORTRAIT_EQ_PORTRAIT)/design.json
	$(call content_hash,$(PORTRAIT_EQ_FAST)/src/inputs.sha256 $(PORTRAIT_EQ_PORTRAIT)/src/inputs.sha256 \
	  $(PORTRAIT_EQ_PATCH) $(PORTRAIT_EQ_ID_POINTS) $(TOOLS)/synth.tcl $(TOOLS)/eqcheck_portrait.yaml \
	  $(TOOLS)/portrait_eq_report.py,$(SYNTH_VERSION))

$(PORTRAIT_EQ_DIR)/copies.txt: $(PORTRAIT_EQ_DIR)/inputs.sha256
	@rm -rf $(PORTRAIT_EQ_DIR)/derivative $(PORTRAIT_EQ_DIR)/derivative_id30 && mkdir -p $(PORTRAIT_EQ_DIR)/derivative
	@cp -r $(PORTRAIT_EQ_PORTRAIT)/src/rtl $(PORTRAIT_EQ_DIR)/derivative/
	@$(if $(PORTRAIT_EQ_PATCH),patch -s -p1 -d $(PORTRAIT_EQ_DIR)/derivative < $(PORTRAIT_EQ_PATCH))
	@cp -r $(PORTRAIT_EQ_DIR)/derivative $(PORTRAIT_EQ_DIR)/derivative_id30
	@revision=$$(sed -nE "s/.*localparam logic \[15:0\] REVISION *= *(16'h[0-9A-Fa-f]+);.*/\1/p" \
	  $(PORTRAIT_EQ_FAST)/src/rtl/ahb_slave.sv); \
	  sed -i -E "s/(localparam logic \[15:0\] REVISION *= *)16'h[0-9A-Fa-f]+;/\1$$revision;/" \
	    $(PORTRAIT_EQ_DIR)/derivative_id30/rtl/ahb_slave.sv; \
	  grep -q "REVISION *= *$$revision;" $(PORTRAIT_EQ_DIR)/derivative_id30/rtl/ahb_slave.sv || \
	    { echo "portrait-equivalence: no 3.0 revision in the copy"; exit 1; }
	@python3 $(PORTRAIT_EQ_ID_POINTS) $(PORTRAIT_EQ_FAST)/src/rtl/ahb_slave.sv \
	  $(PORTRAIT_EQ_DIR)/derivative/rtl/ahb_slave.sv > $(PORTRAIT_EQ_DIR)/id_points.txt
	@test -s $(PORTRAIT_EQ_DIR)/id_points.txt || { echo "portrait-equivalence: the copy has the 3.0 ID"; exit 1; }
	@echo "portrait-equivalence: ID bits that differ: $$(cat $(PORTRAIT_EQ_DIR)/id_points.txt)" | tee $@

$(PORTRAIT_EQ_DIR)/id_points.txt: $(PORTRAIT_EQ_DIR)/copies.txt
	@test -s $@

# Synthesis of a copy with the grade's constraints, and its reference. Arguments: copy name.
define portrait_eq_copy
$(PORTRAIT_EQ_DIR)/$(1)/net.v: $(PORTRAIT_EQ_DIR)/copies.txt
	@rm -rf $(PORTRAIT_EQ_DIR)/$(1)/stages
	@gatesyn --run-record $(PORTRAIT_EQ_DIR)/$(1)/run.json $(TOOLS)/synth.tcl $$@ $(PORTRAIT_EQ_DIR)/$(1)/stages \
	  $(PORTRAIT_EQ_DIR)/$(1)/reports $(THREADS) $(PORTRAIT_EQ_SDC) \
	  $$(patsubst $(PORTRAIT_EQ_PORTRAIT)/src/rtl/%,$(PORTRAIT_EQ_DIR)/$(1)/rtl/%,$$(call portrait_eq_files,$(PORTRAIT_EQ_PORTRAIT)/design.json)) \
	  > $(PORTRAIT_EQ_DIR)/$(1)/synth.log 2>&1 || { tail -20 $(PORTRAIT_EQ_DIR)/$(1)/synth.log; exit 1; }

$(PORTRAIT_EQ_DIR)/$(1)/ref.v: $(PORTRAIT_EQ_DIR)/copies.txt
	@gatesyn ref --top sts_combiner $(PORTRAIT_EQ_LIBS) -o $$@ --findings $(PORTRAIT_EQ_DIR)/$(1)/ref.findings \
	  $$(patsubst $(PORTRAIT_EQ_PORTRAIT)/src/rtl/%,$(PORTRAIT_EQ_DIR)/$(1)/rtl/%,$$(call portrait_eq_files,$(PORTRAIT_EQ_PORTRAIT)/design.json)) \
	  > $(PORTRAIT_EQ_DIR)/$(1)/ref.log 2>&1 || { tail -20 $(PORTRAIT_EQ_DIR)/$(1)/ref.log; exit 1; }
endef

$(eval $(call portrait_eq_copy,derivative))
$(eval $(call portrait_eq_copy,derivative_id30))

$(PORTRAIT_EQ_DIR)/release30/ref.v: $(PORTRAIT_EQ_DIR)/inputs.sha256
	@mkdir -p $(@D)
	@gatesyn ref --top sts_combiner $(PORTRAIT_EQ_LIBS) -o $@ --findings $(PORTRAIT_EQ_DIR)/release30/ref.findings \
	  $(call portrait_eq_files,$(PORTRAIT_EQ_FAST)/design.json) > $(PORTRAIT_EQ_DIR)/release30/ref.log 2>&1 || \
	  { tail -20 $(PORTRAIT_EQ_DIR)/release30/ref.log; exit 1; }

# The 3.0 RTL with an unknown in each ID bit that the revisions set apart. Under golden_x:
# dont_care the 4.0 netlist may hold any value there, and must equal 3.0 everywhere else.
$(PORTRAIT_EQ_DIR)/release30_masked/ref.v: $(PORTRAIT_EQ_DIR)/id_points.txt
	@rm -rf $(@D) && mkdir -p $(@D)
	@cp -r $(PORTRAIT_EQ_FAST)/src/rtl $(@D)/
	@mask=$$(python3 -c 'import re, sys; print("%04x" % sum(1 << int(bit) for bit in re.findall(r"hrdata\[(\d+)\]", sys.argv[1])))' \
	  "$$(cat $(PORTRAIT_EQ_DIR)/id_points.txt)"); \
	  sed -i -E "s/(WORD_ID: *hrdata = \{BLOCK_CODE, )revision\};/\1revision ^ (16'h$$mask \& {16{1'bx}})};/" $(@D)/rtl/ahb_slave.sv; \
	  grep -q "revision ^ (16'h$$mask & {16{1'bx}})" $(@D)/rtl/ahb_slave.sv || \
	    { echo "portrait-equivalence: no ID word to mask in the 3.0 copy"; exit 1; }
	@gatesyn ref --top sts_combiner $(PORTRAIT_EQ_LIBS) -o $@ --findings $(@D)/ref.findings \
	  $(patsubst $(PORTRAIT_EQ_FAST)/src/rtl/%,$(@D)/rtl/%,$(call portrait_eq_files,$(PORTRAIT_EQ_FAST)/design.json)) \
	  > $(@D)/ref.log 2>&1 || { tail -20 $(@D)/ref.log; exit 1; }

# One eqcheck run in the real path of its folder, inputs one level below. Arguments: run,
# golden reference, copy whose netlist is the candidate, reading of the golden's unknowns.
define portrait_eq_run
$(PORTRAIT_EQ_DIR)/eq_$(1)/verdict.txt: $(2) $(PORTRAIT_EQ_DIR)/$(3)/net.v
	@rm -rf $$(@D) && mkdir -p $$(@D)/in
	@cp $(2) $$(@D)/in/golden.v && cp $(2).boxes $$(@D)/in/golden.v.boxes
	@cp $(PORTRAIT_EQ_DIR)/$(3)/net.v $$(@D)/in/netlist.v && cp -r $(PORTRAIT_EQ_DIR)/$(3)/stages $$(@D)/in/stages
	@sed -e 's|@KIT@|$(KIT)|g' -e 's|@THREADS@|$(THREADS)|g' -e 's|@GOLDEN_X@|$(4)|g' \
	  $(TOOLS)/eqcheck_portrait.yaml > $$(@D)/job.yaml
	@(cd $$$$(realpath $$(@D)) && eqcheck --config job.yaml > eqcheck.out 2>&1); status=$$$$?; \
	  python3 $(TOOLS)/portrait_eq_report.py $$(@D)/report.json --name $(1) --status $$$$status > $$@.next; \
	  result=$$$$?; cat $$@.next; [ $$$$result -eq 0 ] && mv $$@.next $$@
endef

# Each copy against its own netlist, to carry the checks below back to its RTL
$(eval $(call portrait_eq_run,copy,$(PORTRAIT_EQ_DIR)/derivative/ref.v,derivative,free))
$(eval $(call portrait_eq_run,copy_id30,$(PORTRAIT_EQ_DIR)/derivative_id30/ref.v,derivative_id30,free))

# 3.0 against the copy with the 3.0 revision: every point equal
$(eval $(call portrait_eq_run,match,$(PORTRAIT_EQ_DIR)/release30/ref.v,derivative_id30,free))

# 3.0 with its ID bits unknown against the copy itself: every point equal. A run of 3.0 against
# the copy as it stands is no proof, since eqcheck stops at the first ID bit that it refutes and
# leaves other points undecided. The golden's other unknowns (defaults of parallel cases) are
# taken as free in the match run above.
$(eval $(call portrait_eq_run,id,$(PORTRAIT_EQ_DIR)/release30_masked/ref.v,derivative,dont_care))

PORTRAIT_EQ_RUNS := $(foreach run,copy copy_id30 match id,$(PORTRAIT_EQ_DIR)/eq_$(run)/verdict.txt)

portrait-equivalence: $(PORTRAIT_EQ_RUNS)
	@echo "portrait-equivalence: 4.0 equals 3.0 but for the ID bits $$(cat $(PORTRAIT_EQ_DIR)/id_points.txt)"

# Bad input: the ID word's block code changed in the copy, outside the revision bits that the
# proof sets aside. The check must fail, and both runs against 3.0 must show it at hrdata[16].
PORTRAIT_EQ_CASE := tests/cases/portrait/equivalence

portrait-equivalence-case:
	@rm -rf $(BUILD)/portrait_eq_case && mkdir -p $(BUILD)
	@if $(MAKE) --no-print-directory -k portrait-equivalence PORTRAIT_EQ_DIR=$(BUILD)/portrait_eq_case \
	  PORTRAIT_EQ_PATCH=$(PORTRAIT_EQ_CASE)/block_code.patch > $(BUILD)/portrait_eq_case.log 2>&1; then \
	  echo "portrait-equivalence-case: the bad input passed"; exit 1; fi
	@grep -E "^(match|id|copy|copy_id30): " $(BUILD)/portrait_eq_case.log
	@for run in match id; do \
	  grep -qE "^$$run: differ \(1\): hrdata\[16\]$$" $(BUILD)/portrait_eq_case.log || \
	    { echo "portrait-equivalence-case: the $$run run did not show the block code at hrdata[16] alone"; exit 1; }; \
	done
	@echo "portrait-equivalence-case: the changed block code fails as it must"

.PHONY: portrait-equivalence portrait-equivalence-case
