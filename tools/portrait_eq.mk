# Release 4.0 against release 3.0: the same RTL but for the ID revision and the divided clock
# roots of portrait/clock.patch. Included from tools.mk, before fast.mk and portrait.mk, so
# their paths are spelled out here.

PORTRAIT_EQ_DIR ?= $(BUILD)/portrait_eq
PORTRAIT_EQ_PATCH ?=
PORTRAIT_EQ_FAST := $(BUILD)/fast
PORTRAIT_EQ_PORTRAIT := $(BUILD)/portrait
PORTRAIT_EQ_CLOCK := portrait/clock.patch
PORTRAIT_EQ_SDC := $(PORTRAIT_EQ_PORTRAIT)/src/constraints/func.sdc
PORTRAIT_EQ_LIBS := --lib $(CELL_LIB) $(addprefix --lib ,$(MACRO_LIBS))
PORTRAIT_EQ_ID_POINTS := power/equivalence/id_points.py
PORTRAIT_EQ_ROOTS := u_clock_reset.u_mux_rot.clk0 u_clock_reset.u_mux_trk.clk0
portrait_eq_files = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(1)"))["files"]))')
portrait_eq_rtl = $(patsubst $(PORTRAIT_EQ_PORTRAIT)/src/rtl/%,$(PORTRAIT_EQ_DIR)/$(1)/rtl/%,$(call portrait_eq_files,$(PORTRAIT_EQ_PORTRAIT)/design.json))

$(PORTRAIT_EQ_DIR)/inputs.sha256: force $(PORTRAIT_EQ_FAST)/design.json $(PORTRAIT_EQ_PORTRAIT)/design.json
	$(call content_hash,$(PORTRAIT_EQ_FAST)/src/inputs.sha256 $(PORTRAIT_EQ_PORTRAIT)/src/inputs.sha256 \
	  $(PORTRAIT_EQ_PATCH) $(PORTRAIT_EQ_CLOCK) $(PORTRAIT_EQ_ID_POINTS) $(TOOLS)/synth.tcl \
	  $(TOOLS)/portrait_eq.mk $(TOOLS)/eqcheck_portrait.yaml $(TOOLS)/portrait_eq_report.py,$(SYNTH_VERSION))

# Copies of the RTL:
#   derivative          the 4.0 copy, with the case's patch if any
#   derivative_id30     the same with the 3.0 revision
#   release30           the 3.0 copy
#   release30_clock     the 3.0 copy with the RTL part of portrait/clock.patch, which must
#                       change clock_reset.sv alone
#   *_cut               the same copies with clk0 of both divided root muxes tied to 0
$(PORTRAIT_EQ_DIR)/copies.txt: $(PORTRAIT_EQ_DIR)/inputs.sha256
	@cd $(PORTRAIT_EQ_DIR) && rm -rf derivative derivative_id30 release30 release30_clock *_cut *_masked
	@mkdir -p $(PORTRAIT_EQ_DIR)/derivative $(PORTRAIT_EQ_DIR)/release30
	@cp -r $(PORTRAIT_EQ_PORTRAIT)/src/rtl $(PORTRAIT_EQ_DIR)/derivative/
	@$(if $(PORTRAIT_EQ_PATCH),patch -s -p1 -d $(PORTRAIT_EQ_DIR)/derivative < $(PORTRAIT_EQ_PATCH))
	@cp -r $(PORTRAIT_EQ_FAST)/src/rtl $(PORTRAIT_EQ_DIR)/release30/
	@cp -r $(PORTRAIT_EQ_DIR)/derivative $(PORTRAIT_EQ_DIR)/derivative_id30
	@revision=$$(sed -nE "s/.*localparam logic \[15:0\] REVISION *= *(16'h[0-9A-Fa-f]+);.*/\1/p" \
	  $(PORTRAIT_EQ_FAST)/src/rtl/ahb_slave.sv); \
	  sed -i -E "s/(localparam logic \[15:0\] REVISION *= *)16'h[0-9A-Fa-f]+;/\1$$revision;/" \
	    $(PORTRAIT_EQ_DIR)/derivative_id30/rtl/ahb_slave.sv; \
	  grep -q "REVISION *= *$$revision;" $(PORTRAIT_EQ_DIR)/derivative_id30/rtl/ahb_slave.sv || \
	    { echo "portrait-equivalence: no 3.0 revision in the copy"; exit 1; }
	@cp -r $(PORTRAIT_EQ_DIR)/release30 $(PORTRAIT_EQ_DIR)/release30_clock
	@awk '/^diff /{keep = ($$NF ~ /^b\/rtl\//)} keep' $(PORTRAIT_EQ_CLOCK) > $(PORTRAIT_EQ_DIR)/clock_rtl.patch
	@patch -s -p1 -d $(PORTRAIT_EQ_DIR)/release30_clock < $(PORTRAIT_EQ_DIR)/clock_rtl.patch || \
	  { echo "portrait-equivalence: the RTL part of $(PORTRAIT_EQ_CLOCK) does not apply to 3.0"; exit 1; }
	@changed=$$(diff -rq $(PORTRAIT_EQ_DIR)/release30/rtl $(PORTRAIT_EQ_DIR)/release30_clock/rtl | awk '{print $$2}' | xargs -r -n1 basename); \
	  [ "$$changed" = "clock_reset.sv" ] || \
	    { echo "portrait-equivalence: $(PORTRAIT_EQ_CLOCK) changes '$$changed', not clock_reset.sv alone"; exit 1; }
	@for copy in derivative release30; do \
	  cp -r $(PORTRAIT_EQ_DIR)/$$copy $(PORTRAIT_EQ_DIR)/$${copy}_cut && \
	  python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	    text, count = re.subn(r"(clock_mux\s+u_mux_(?:rot|trk)\s*\(\s*\.clk0\s*)\([^()]*\)", r"\1(1'"'"'b0)", text); \
	    open(sys.argv[1], "w").write(text); sys.exit(count != 2)' $(PORTRAIT_EQ_DIR)/$${copy}_cut/rtl/clock_reset.sv || \
	    { echo "portrait-equivalence: no divided root muxes to cut in $$copy"; exit 1; }; \
	done
	@python3 $(PORTRAIT_EQ_ID_POINTS) $(PORTRAIT_EQ_FAST)/src/rtl/ahb_slave.sv \
	  $(PORTRAIT_EQ_DIR)/derivative/rtl/ahb_slave.sv > $(PORTRAIT_EQ_DIR)/id_points.txt
	@test -s $(PORTRAIT_EQ_DIR)/id_points.txt || { echo "portrait-equivalence: the copy has the 3.0 ID"; exit 1; }
	@echo "portrait-equivalence: ID bits that differ: $$(cat $(PORTRAIT_EQ_DIR)/id_points.txt)" | tee $@

$(PORTRAIT_EQ_DIR)/id_points.txt: $(PORTRAIT_EQ_DIR)/copies.txt
	@test -s $@

# A 3.0 copy with an unknown in each ID bit that the revisions set apart. Under golden_x:
# dont_care the 4.0 netlist may hold any value there, and must equal 3.0 everywhere else.
# Arguments: copy.
define portrait_eq_mask
$(PORTRAIT_EQ_DIR)/$(1)_masked/rtl/ahb_slave.sv: $(PORTRAIT_EQ_DIR)/id_points.txt
	@rm -rf $(PORTRAIT_EQ_DIR)/$(1)_masked && mkdir -p $(PORTRAIT_EQ_DIR)/$(1)_masked
	@cp -r $(PORTRAIT_EQ_DIR)/$(1)/rtl $(PORTRAIT_EQ_DIR)/$(1)_masked/
	@mask=$$$$(python3 -c 'import re, sys; print("%04x" % sum(1 << int(bit) for bit in re.findall(r"hrdata\[(\d+)\]", sys.argv[1])))' \
	  "$$$$(cat $(PORTRAIT_EQ_DIR)/id_points.txt)"); \
	  sed -i -E "s/(WORD_ID: *hrdata = \{BLOCK_CODE, )revision\};/\1revision ^ (16'h$$$$mask \& {16{1'bx}})};/" $$@; \
	  grep -q "revision ^ (16'h$$$$mask & {16{1'bx}})" $$@ || { echo "portrait-equivalence: no ID word to mask in $(1)"; exit 1; }
endef

$(foreach copy,release30 release30_clock release30_cut,$(eval $(call portrait_eq_mask,$(copy))))

# Synthesis of a 4.0 copy with the grade's constraints
define portrait_eq_synth
$(PORTRAIT_EQ_DIR)/$(1)/net.v: $(PORTRAIT_EQ_DIR)/copies.txt
	@rm -rf $(PORTRAIT_EQ_DIR)/$(1)/stages
	@gatesyn --run-record $(PORTRAIT_EQ_DIR)/$(1)/run.json $(TOOLS)/synth.tcl $$@ $(PORTRAIT_EQ_DIR)/$(1)/stages \
	  $(PORTRAIT_EQ_DIR)/$(1)/reports $(THREADS) $(PORTRAIT_EQ_SDC) $$(call portrait_eq_rtl,$(1)) \
	  > $(PORTRAIT_EQ_DIR)/$(1)/synth.log 2>&1 || { tail -20 $(PORTRAIT_EQ_DIR)/$(1)/synth.log; exit 1; }
endef

$(eval $(call portrait_eq_synth,derivative))
$(eval $(call portrait_eq_synth,derivative_id30))

# The same with clock_mux kept as a black box. The team's script flattens it into its cell,
# so these take the script's libraries and rules as flags. Each root then leaves its box as
# a free net, shared by name with the golden's, and each box pin is a compare point.
PORTRAIT_EQ_PLATFORM := $(FLOW_HOME)/platforms/sky130hd
PORTRAIT_EQ_BOXED := $(PORTRAIT_EQ_LIBS) --lef $(PORTRAIT_EQ_PLATFORM)/lef/sky130_fd_sc_hd.tlef \
  --lef $(PORTRAIT_EQ_PLATFORM)/lef/sky130_fd_sc_hd_merged.lef --sdc $(PORTRAIT_EQ_SDC) --sdc-dir /opt/signoff \
  --same-polarity --registers keep $(foreach cell,probe_* probec_* lpflow_* sdf* sedf*,--dont-use 'sky130_fd_sc_hd__$(cell)')

define portrait_eq_synth_boxed
$(PORTRAIT_EQ_DIR)/$(1)/boxed_net/net.v: $(PORTRAIT_EQ_DIR)/copies.txt
	@rm -rf $$(@D) && mkdir -p $$(@D)
	@gatesyn --run-record $$(@D)/run.json --top sts_combiner $(PORTRAIT_EQ_BOXED) --blackbox clock_mux \
	  --stages $$(@D)/stages --threads $(THREADS) -o $$@ $$(call portrait_eq_rtl,$(1)) > $$(@D)/synth.log 2>&1 || \
	  { tail -20 $$(@D)/synth.log; exit 1; }
endef

$(eval $(call portrait_eq_synth_boxed,derivative))
$(eval $(call portrait_eq_synth_boxed,derivative_cut))

# References. Arguments: copy, folder of the reference, gatesyn flags, prerequisite.
define portrait_eq_ref
$(PORTRAIT_EQ_DIR)/$(1)/$(2)/ref.v: $(4)
	@mkdir -p $$(@D)
	@gatesyn ref --top sts_combiner $(PORTRAIT_EQ_LIBS) $(3) -o $$@ --findings $$(@D)/ref.findings \
	  $$(call portrait_eq_rtl,$(1)) > $$(@D)/ref.log 2>&1 || { tail -20 $$(@D)/ref.log; exit 1; }
endef

$(foreach copy,derivative derivative_id30 release30_clock,\
  $(eval $(call portrait_eq_ref,$(copy),ref,,$(PORTRAIT_EQ_DIR)/copies.txt)))
$(foreach copy,derivative derivative_cut,\
  $(eval $(call portrait_eq_ref,$(copy),boxed,--blackbox clock_mux,$(PORTRAIT_EQ_DIR)/copies.txt)))
$(eval $(call portrait_eq_ref,release30_clock_masked,ref,,$(PORTRAIT_EQ_DIR)/release30_clock_masked/rtl/ahb_slave.sv))
$(foreach copy,release30_masked release30_cut_masked,\
  $(eval $(call portrait_eq_ref,$(copy),boxed,--blackbox clock_mux,$(PORTRAIT_EQ_DIR)/$(copy)/rtl/ahb_slave.sv)))

# One eqcheck run in the real path of its folder, inputs one level below. Arguments: run,
# golden reference, folder of the candidate netlist, reading of the golden's unknowns, and
# the points that must differ (none for a run that must be equivalent).
define portrait_eq_run
$(PORTRAIT_EQ_DIR)/eq_$(1)/verdict.txt: $(2) $(3)/net.v
	@rm -rf $$(@D) && mkdir -p $$(@D)/in
	@cp $(2) $$(@D)/in/golden.v && cp $(2).boxes $$(@D)/in/golden.v.boxes
	@cp $(3)/net.v $$(@D)/in/netlist.v && cp -r $(3)/stages $$(@D)/in/stages
	@sed -e 's|@KIT@|$(KIT)|g' -e 's|@THREADS@|$(THREADS)|g' -e 's|@GOLDEN_X@|$(4)|g' \
	  $(TOOLS)/eqcheck_portrait.yaml > $$(@D)/job.yaml
	@(cd $$$$(realpath $$(@D)) && eqcheck --config job.yaml > eqcheck.out 2>&1); status=$$$$?; \
	  python3 $(TOOLS)/portrait_eq_report.py $$(@D)/report.json --name $(1) --status $$$$status \
	    $(if $(5),--differ $(5)) > $$@.next; result=$$$$?; cat $$@.next; [ $$$$result -eq 0 ] && mv $$@.next $$@
endef

# Each copy against its own netlist, to carry the checks below back to its RTL
$(eval $(call portrait_eq_run,copy,$(PORTRAIT_EQ_DIR)/derivative/ref/ref.v,$(PORTRAIT_EQ_DIR)/derivative,free))
$(eval $(call portrait_eq_run,copy_id30,$(PORTRAIT_EQ_DIR)/derivative_id30/ref/ref.v,$(PORTRAIT_EQ_DIR)/derivative_id30,free))

# 3.0 with the clock change against the copy with the 3.0 revision: every point equal
$(eval $(call portrait_eq_run,match,$(PORTRAIT_EQ_DIR)/release30_clock/ref/ref.v,$(PORTRAIT_EQ_DIR)/derivative_id30,free))

# 3.0 with the clock change and its ID bits unknown against the copy itself: every point
# equal. A run against the copy as it stands is no proof, since eqcheck stops at the first ID
# bit that it refutes and leaves other points undecided. The golden's other unknowns
# (defaults of parallel cases) are taken as free in the match run above.
$(eval $(call portrait_eq_run,id,$(PORTRAIT_EQ_DIR)/release30_clock_masked/ref/ref.v,$(PORTRAIT_EQ_DIR)/derivative,dont_care))

# Plain 3.0 against 4.0 with the root muxes as boxes. With the muxes' clk0 tied off on both
# sides every point must be equal, since the dividers and the 4.0 gates feed nothing else.
# As they stand, exactly the two clk0 pins must differ. That run stops after its first
# difference and may leave points undecided, which the cut run has decided.
$(eval $(call portrait_eq_run,copy_boxed,$(PORTRAIT_EQ_DIR)/derivative/boxed/ref.v,$(PORTRAIT_EQ_DIR)/derivative/boxed_net,free))
$(eval $(call portrait_eq_run,copy_cut,$(PORTRAIT_EQ_DIR)/derivative_cut/boxed/ref.v,$(PORTRAIT_EQ_DIR)/derivative_cut/boxed_net,free))
$(eval $(call portrait_eq_run,roots_cut,$(PORTRAIT_EQ_DIR)/release30_cut_masked/boxed/ref.v,$(PORTRAIT_EQ_DIR)/derivative_cut/boxed_net,dont_care))
$(eval $(call portrait_eq_run,roots,$(PORTRAIT_EQ_DIR)/release30_masked/boxed/ref.v,$(PORTRAIT_EQ_DIR)/derivative/boxed_net,dont_care,$(PORTRAIT_EQ_ROOTS)))
$(PORTRAIT_EQ_DIR)/eq_roots/verdict.txt: $(PORTRAIT_EQ_DIR)/eq_roots_cut/verdict.txt

PORTRAIT_EQ_RUNS := $(foreach run,copy copy_id30 match id copy_boxed copy_cut roots_cut roots,\
  $(PORTRAIT_EQ_DIR)/eq_$(run)/verdict.txt)

portrait-equivalence: $(PORTRAIT_EQ_RUNS)
	@echo "portrait-equivalence: 4.0 equals 3.0 with the clock change of $(PORTRAIT_EQ_CLOCK) but for the ID bits $$(cat $(PORTRAIT_EQ_DIR)/id_points.txt)"
	@echo "portrait-equivalence: against plain 3.0 it differs at the divided roots alone ($(PORTRAIT_EQ_ROOTS))"

# Bad input: the ID word's block code changed in the copy, outside the revision bits that the
# proof sets aside. The check must fail, and both runs against 3.0 with the clock change must
# show it at hrdata[16].
PORTRAIT_EQ_CASE := tests/cases/portrait/equivalence

portrait-equivalence-case:
	@rm -rf $(BUILD)/portrait_eq_case && mkdir -p $(BUILD)
	@if $(MAKE) --no-print-directory -k portrait-equivalence PORTRAIT_EQ_DIR=$(BUILD)/portrait_eq_case \
	  PORTRAIT_EQ_PATCH=$(PORTRAIT_EQ_CASE)/block_code.patch > $(BUILD)/portrait_eq_case.log 2>&1; then \
	  echo "portrait-equivalence-case: the bad input passed"; exit 1; fi
	@grep -E "^(match|id|copy|copy_id30|copy_boxed|copy_cut|roots_cut|roots): " $(BUILD)/portrait_eq_case.log
	@for run in match id; do \
	  grep -qE "^$$run: differ \(1\): hrdata\[16\]$$" $(BUILD)/portrait_eq_case.log || \
	    { echo "portrait-equivalence-case: the $$run run did not show the block code at hrdata[16] alone"; exit 1; }; \
	done
	@echo "portrait-equivalence-case: the changed block code fails as it must"

.PHONY: portrait-equivalence portrait-equivalence-case
