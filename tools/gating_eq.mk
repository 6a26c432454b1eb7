# Release 5.0 against release 2.0, with the 66 new clock gates taken as enables. Included from
# tools.mk, before power.mk and gating.mk, so their paths are spelled out here.

GATING_EQ_DIR ?= $(BUILD)/gating_eq
GATING_EQ_PATCH ?=
GATING_EQ_GATES := 66
GATING_EQ_POWER := $(BUILD)/power
GATING_EQ_GATING := $(BUILD)/gating
GATING_EQ_SCRIPTS := gating/equivalence
GATING_EQ_ID_POINTS := power/equivalence/id_points.py
GATING_EQ_LIBS := --lib $(CELL_LIB) $(addprefix --lib ,$(MACRO_LIBS))
gating_eq_files = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(1)"))["files"]))')

$(GATING_EQ_DIR)/inputs.sha256: force $(GATING_EQ_POWER)/design.json $(GATING_EQ_GATING)/design.json
	$(call content_hash,$(GATING_EQ_POWER)/src/inputs.sha256 $(GATING_EQ_GATING)/src/inputs.sha256 $(GATING_EQ_PATCH) \
	  $(wildcard $(addprefix $(GATING_EQ_SCRIPTS)/*.,py sv sby txt)) $(GATING_EQ_ID_POINTS) $(TOOLS)/synth.tcl $(TOOLS)/gating_eq.mk \
	  $(TOOLS)/eqcheck_gating.yaml $(TOOLS)/gating_eq_report.py,$(SYNTH_VERSION) $(shell yosys -V) $(GATING_EQ_GATES))

# Copies of the RTL:
#   gated      the 5.0 copy, with the case's patch if any
#   enables    the same with the 66 new gates as enables, each counted once elaborated
#   golden     2.0 with the gated copy's sequencer, whose format_open is kept unread, so that
#              the point-by-point run can pair every register; a run below proves it equal to 2.0
#   proof20,   2.0 and the enables copy with the feature unit's gate as an enable too, for the
#   proof50    receiver proof on one clock
$(GATING_EQ_DIR)/copies.txt: $(GATING_EQ_DIR)/inputs.sha256
	@cd $(GATING_EQ_DIR) && rm -rf gated enables golden proof20 proof50
	@mkdir -p $(GATING_EQ_DIR)/gated && cp -r $(GATING_EQ_GATING)/src/rtl $(GATING_EQ_DIR)/gated/
	@$(if $(GATING_EQ_PATCH),patch -s -p1 -d $(GATING_EQ_DIR)/gated < $(GATING_EQ_PATCH))
	@python3 $(GATING_EQ_SCRIPTS)/gates_as_enables.py --rtl $(GATING_EQ_DIR)/gated/rtl --files $(GATING_EQ_GATING)/design.json \
	  --out $(GATING_EQ_DIR)/enables/rtl --new-since $(GATING_EQ_POWER)/src/rtl --expect $(GATING_EQ_GATES) \
	  $(GATING_EQ_LIBS) > $@.next || { cat $@.next; exit 1; }
	@python3 $(GATING_EQ_SCRIPTS)/golden_copy.py --rtl $(GATING_EQ_POWER)/src/rtl \
	  --take $(GATING_EQ_DIR)/gated/rtl/sequencer.sv --keep format_open --out $(GATING_EQ_DIR)/golden/rtl >> $@.next || \
	  { cat $@.next; exit 1; }
	@python3 $(GATING_EQ_SCRIPTS)/gates_as_enables.py --rtl $(GATING_EQ_POWER)/src/rtl --files $(GATING_EQ_POWER)/design.json \
	  --out $(GATING_EQ_DIR)/proof20/rtl --gate sts_combiner.u_gate_feat --expect 1 $(GATING_EQ_LIBS) > $@.proof || \
	  { cat $@.proof; exit 1; }
	@python3 $(GATING_EQ_SCRIPTS)/gates_as_enables.py --rtl $(GATING_EQ_DIR)/gated/rtl --files $(GATING_EQ_GATING)/design.json \
	  --out $(GATING_EQ_DIR)/proof50/rtl --new-since $(GATING_EQ_POWER)/src/rtl --gate sts_combiner.u_gate_feat \
	  --expect $$(( $(GATING_EQ_GATES) + 1 )) $(GATING_EQ_LIBS) >> $@.proof || { cat $@.proof; exit 1; }
	@python3 $(GATING_EQ_ID_POINTS) $(GATING_EQ_POWER)/src/rtl/ahb_slave.sv $(GATING_EQ_DIR)/gated/rtl/ahb_slave.sv \
	  > $(GATING_EQ_DIR)/id_points.txt
	@test -s $(GATING_EQ_DIR)/id_points.txt || { echo "gating-equivalence: the copy has the 2.0 ID"; exit 1; }
	@echo "gating-equivalence: ID bits that differ: $$(cat $(GATING_EQ_DIR)/id_points.txt)" >> $@.next
	@rm $@.proof && mv $@.next $@
	@grep -v "^gates_as_enables: taking" $@

$(GATING_EQ_DIR)/id_points.txt: $(GATING_EQ_DIR)/copies.txt
	@test -s $@

# Synthesis of a copy with its release's constraints. Arguments: copy, design.json, SDC.
define gating_eq_synth
$(GATING_EQ_DIR)/$(1)/net.v: $(GATING_EQ_DIR)/copies.txt
	@rm -rf $(GATING_EQ_DIR)/$(1)/stages
	@gatesyn --run-record $(GATING_EQ_DIR)/$(1)/run.json $(TOOLS)/synth.tcl $$@ $(GATING_EQ_DIR)/$(1)/stages \
	  $(GATING_EQ_DIR)/$(1)/reports $(THREADS) $(3) \
	  $$(patsubst $$(dir $$(firstword $$(call gating_eq_files,$(2))))%,$(GATING_EQ_DIR)/$(1)/rtl/%,$$(call gating_eq_files,$(2))) \
	  > $(GATING_EQ_DIR)/$(1)/synth.log 2>&1 || { tail -20 $(GATING_EQ_DIR)/$(1)/synth.log; exit 1; }
endef

$(eval $(call gating_eq_synth,enables,$(GATING_EQ_GATING)/design.json,$(GATING_EQ_GATING)/src/constraints/func.sdc))
$(eval $(call gating_eq_synth,golden,$(GATING_EQ_POWER)/design.json,$(GATING_EQ_POWER)/src/constraints/func.sdc))

# References of the enables copy and of 2.0 as it stands
$(GATING_EQ_DIR)/enables/ref.v: $(GATING_EQ_DIR)/copies.txt
	@gatesyn ref --top sts_combiner $(GATING_EQ_LIBS) -o $@ --findings $(GATING_EQ_DIR)/enables/ref.findings \
	  $(patsubst $(GATING_EQ_GATING)/src/rtl/%,$(GATING_EQ_DIR)/enables/rtl/%,$(call gating_eq_files,$(GATING_EQ_GATING)/design.json)) \
	  > $(GATING_EQ_DIR)/enables/ref.log 2>&1 || { tail -20 $(GATING_EQ_DIR)/enables/ref.log; exit 1; }

$(GATING_EQ_DIR)/release20/ref.v: $(GATING_EQ_DIR)/inputs.sha256
	@mkdir -p $(@D)
	@gatesyn ref --top sts_combiner $(GATING_EQ_LIBS) -o $@ --findings $(@D)/ref.findings \
	  $(call gating_eq_files,$(GATING_EQ_POWER)/design.json) > $(@D)/ref.log 2>&1 || { tail -20 $(@D)/ref.log; exit 1; }

# One eqcheck run in the real path of its folder, inputs one level below. Arguments: run, kind of
# run (free or points), golden, folder of the candidate netlist, files of the points that must
# differ (points runs only).
define gating_eq_run
$(GATING_EQ_DIR)/eq_$(1)/verdict.txt: $(3) $(4)/net.v $(5)
	@rm -rf $$(@D) && mkdir -p $$(@D)/in
	@cp $(3) $$(@D)/in/golden.v && $(if $(filter free,$(2)),cp $(3).boxes $$(@D)/in/golden.v.boxes,true)
	@cp $(4)/net.v $$(@D)/in/netlist.v && cp -r $(4)/stages $$(@D)/in/stages
	@sed -e '/^$(if $(filter free,$(2)),points,free): /d' -e 's/^$(2): //' -e 's|@KIT@|$(KIT)|g' \
	  -e 's|@THREADS@|$(THREADS)|g' $(TOOLS)/eqcheck_gating.yaml > $$(@D)/job.yaml
	@(cd $$$$(realpath $$(@D)) && eqcheck --config job.yaml > eqcheck.out 2>&1); status=$$$$?; \
	  python3 $(TOOLS)/gating_eq_report.py $$(@D)/report.json --name $(1) --status $$$$status \
	    $(if $(5),--accept $(5)) > $$@.next; result=$$$$?; cat $$@.next; [ $$$$result -eq 0 ] && mv $$@.next $$@
endef

# Each netlist against its RTL: the enables copy, and the golden copy against 2.0 as it stands
$(eval $(call gating_eq_run,copy,free,$(GATING_EQ_DIR)/enables/ref.v,$(GATING_EQ_DIR)/enables))
$(eval $(call gating_eq_run,golden,free,$(GATING_EQ_DIR)/release20/ref.v,$(GATING_EQ_DIR)/golden))

# Point by point, registers paired: the two netlists differ exactly at the ID bits and at the
# formatter registers that the receiver proof covers
$(eval $(call gating_eq_run,points,points,$(GATING_EQ_DIR)/golden/net.v,$(GATING_EQ_DIR)/enables,\
  $(GATING_EQ_SCRIPTS)/formatter_points.txt $(GATING_EQ_DIR)/id_points.txt))

GATING_EQ_RUNS := $(foreach run,copy golden points,$(GATING_EQ_DIR)/eq_$(run)/verdict.txt)

# The receiver proof: 2.0's and 5.0's receivers side by side in SymbiYosys, k-induction. It
# restates the top's enables of the feature unit's and formatter's gates, which are checked
# here against the copies. If a proof fails, a bounded run from reset looks for a trace.
GATING_EQ_PROOF := $(GATING_EQ_DIR)/receiver
GATING_EQ_UNITS := sequencer write_formatter feature_unit receiver
GATING_EQ_FEAT_ENABLE := assign clk_feat_enable = (phase == 2'd1) || (test_mode);
GATING_EQ_FORMAT_ENABLE := assign clk_format_enable = (format_enable) || (test_mode);

$(GATING_EQ_PROOF)/verdict.txt: $(GATING_EQ_DIR)/copies.txt
	@rm -rf $(@D) && mkdir -p $(@D)
	@grep -qxF "  $(GATING_EQ_FEAT_ENABLE)" $(GATING_EQ_DIR)/proof20/rtl/sts_combiner.sv && \
	  grep -qxF "  $(GATING_EQ_FEAT_ENABLE)" $(GATING_EQ_DIR)/proof50/rtl/sts_combiner.sv && \
	  grep -qxF "  $(GATING_EQ_FORMAT_ENABLE)" $(GATING_EQ_DIR)/proof50/rtl/sts_combiner.sv || \
	  { echo "receiver proof: the top's gate enables are no longer those that receiver_pair.sv restates"; exit 1; }
	@cp $(GATING_EQ_SCRIPTS)/receiver.sby $(GATING_EQ_SCRIPTS)/receiver_pair.sv $(GATING_EQ_SCRIPTS)/feature_pair.sv $(@D)/
	@cp $(GATING_EQ_DIR)/proof50/rtl/sync_2ff.sv $(GATING_EQ_DIR)/proof50/rtl/config_receiver.sv $(@D)/
	@for release in 20 50; do python3 $(GATING_EQ_SCRIPTS)/module_copy.py --suffix _$$release \
	  $(foreach unit,$(GATING_EQ_UNITS),$(GATING_EQ_DIR)/proof$$release/rtl/$(unit).sv) \
	  --out $(@D)/receiver_$$release.sv > /dev/null || exit 1; done
	@cd $(@D) && sby -f -j $(THREADS) receiver.sby receiver feature > sby.log 2>&1; \
	  status=0; for task in receiver feature; do \
	    result=$$(cat receiver_$$task/status 2>/dev/null || echo "no status"); \
	    echo "receiver proof, $$task: $$result"; case "$$result" in PASS*) ;; *) status=1;; esac; \
	  done > verdict.next; \
	  products=$$(grep -c "making all cell outputs cutpoints" receiver_feature/model/design.log 2>/dev/null); \
	  echo "receiver proof, feature: $$products products cut" >> verdict.next; \
	  [ "$$products" = 24 ] || status=1; \
	  if [ $$status -ne 0 ]; then sby -f receiver.sby trace > trace.log 2>&1; \
	    echo "receiver proof, receiver pair over 16 cycles from reset: $$(cat receiver_trace/status 2>/dev/null || echo 'no status')" >> verdict.next; \
	    for place in $$(grep -ho "[a-z]*_pair.sv:[0-9]*" receiver_*/engine_0/logfile*.txt | sort -u); do \
	      file=$$(echo $$place | cut -d: -f1); line=$$(echo $$place | cut -d: -f2); \
	      echo "receiver proof, fails: $$(sed -n "$${line}p" $$file | sed 's/^ *//')"; done >> verdict.next; \
	  fi; cat verdict.next; [ $$status -eq 0 ] && mv verdict.next verdict.txt

gating-equivalence: $(GATING_EQ_RUNS) $(GATING_EQ_PROOF)/verdict.txt
	@echo "gating-equivalence: 5.0 equals 2.0 with test_mode and scan_en held at 0 and the $(GATING_EQ_GATES) new gates as enables, but for the ID bits $$(cat $(GATING_EQ_DIR)/id_points.txt) and the formatter registers that the receiver proof covers"

# Bad inputs, each of which must fail at the points that its .expected file names. A patch's
# head may give the number of new gates that its copy has ("gates: N").
GATING_EQ_CASE := tests/cases/gating_equivalence
GATING_EQ_CASES := neighbour_entry backward_without_restart format_closes_early lane_gate sum_past_window \
                   extra_load extra_gate

gating-equivalence-case:
	@rm -rf $(BUILD)/gating_eq_case && mkdir -p $(BUILD)/gating_eq_case
	@status=0; for case in $(GATING_EQ_CASES); do \
	  log=$(BUILD)/gating_eq_case/$$case.log; patch=$(GATING_EQ_CASE)/$$case.patch; \
	  gates=$$(sed -n 's/^gates: \([0-9]*\)$$/\1/p' $$patch); \
	  if $(MAKE) --no-print-directory -k gating-equivalence GATING_EQ_DIR=$(BUILD)/gating_eq_case/$$case \
	    GATING_EQ_PATCH=$$patch GATING_EQ_GATES=$${gates:-$(GATING_EQ_GATES)} > $$log 2>&1; then \
	    echo "$$case: passed ($$log)"; status=1; continue; fi; \
	  missing=0; while IFS= read -r line; do \
	    grep -qF -- "$$line" $$log || { echo "$$case: no line '$$line' ($$log)"; missing=1; }; \
	  done < $(GATING_EQ_CASE)/$$case.expected; \
	  if [ $$missing -eq 0 ]; then echo "$$case: fails as it must"; else status=1; fi; \
	  grep -F -f $(GATING_EQ_CASE)/$$case.expected $$log | cut -c1-160 | sed 's/^/  /'; \
	done; exit $$status

.PHONY: gating-equivalence gating-equivalence-case
