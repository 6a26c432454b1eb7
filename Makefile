# sts_combiner: synthesis, layout and checks. Tool commands are in tools/tools.mk, the
# layout stages in flow/flow.mk.

BUILD := build
THREADS ?= 4
NETLIST := $(BUILD)/synth/sts_combiner.v
SDC := constraints/func.sdc
SCAN_SDC := constraints/scan.sdc
RTL := $(or $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null),\
         $(sort $(wildcard rtl/*.sv)))
SIGNOFF_CONFIG := signoff/sts_combiner.toml
export THREADS

all: ci-flow

# A stage's hash file is rewritten only when the content of its inputs (files, then
# words such as a tool's version) changes. Stages depend on it, not on file dates.
define content_hash
@mkdir -p $(@D)
@{ for file in $(1); do echo "$$file"; cat "$$file" || exit 1; done; echo '$(2)'; } | sha256sum > $@.next
@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi
endef

include tools/tools.mk
include flow/flow.mk
include flow/route.mk
include eco/eco.mk
include metal/metal.mk
include power/power.mk
include fast/fast.mk
include portrait/portrait.mk
include gating/gating.mk
include control/control.mk
include status/status.mk

# Stages
LAYOUT_STAGES := floorplan macros taps power pins scan_swap global_place scan_stitch \
                 detail_place cts global_route repair detail_route eco finish
$(foreach stage,$(LAYOUT_STAGES),$(eval $(stage): layout-$(stage)))
place: global_place detail_place

# Layout repair reads copies of the SRAM views with 0.08 ns on the address and mask pins in
# place of the kit's 0.04 ns, which it cannot reach with buffers and on which it stops at ss.
# The inverter pairs that drive those pins are placed by script, and the finish stage and
# sign-off hold the pins to the kit's 0.04 ns.
MACRO_VIEWS := $(BUILD)/macro_views
SRAM_VIEWS := $(addprefix $(MACRO_VIEWS)/,sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
                                           sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib)
export MACRO_VIEWS

$(MACRO_VIEWS)/%.lib: $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/%.lib
	@mkdir -p $(@D)
	@sed -E 's/max_transition( *): *0\.04 *;/max_transition\1: 0.08;/' $< > $@.next
	@test "$$(grep -c 'max_transition *: 0.08;' $@.next)" -eq 3 && ! grep -q ': 0.04;' $@.next || \
	  { echo "$<: expected three pin limits of 0.04 ns"; rm $@.next; exit 1; }
	@mv $@.next $@

macro-views: $(SRAM_VIEWS)
$(LAYOUT_BUILD)/1_floorplan.sum: $(SRAM_VIEWS)

# Checks
ci-flow: synth equivalence global_place

# Everything that runs on a landing: the model's self-checks and its committed cases, the
# bench with coverage and mutants, the patched 1.1 to 6.1 benches, the flow through
# placement with scan, the equivalence proofs, the early constraint check and the floorplan
# rules with their bad cases
ci: ci-model ci-faults ci-signoff ci-eco ci-metal ci-power ci-fast ci-portrait ci-gating ci-control ci-status ci-flow \
    equivalence-placed ci-early layout-check layout-check-case portrait-check-case

ci-model:
	python3 model/test_model.py
	@rm -rf $(BUILD)/cases && mkdir -p $(BUILD)/cases
	python3 model/gen_cases.py --out $(BUILD)/cases > /dev/null
	@for file in tests/cases/*.case; do cmp -s $$file $(BUILD)/cases/$$(basename $$file) || \
	  { echo "$$file differs from what model/gen_cases.py writes"; exit 1; }; done

# One-line RTL faults at the ports, each applied to a copy of the 1.0 sources and of the
# 6.1 patched copy. Each line of tests/cases/faults/expected.txt runs once in the simulator,
# with the release's macro models, and passes only if the run fails and its log matches the
# line's message. Every patch needs a line for each release.
FAULT_DIR := tests/cases/faults
FAULT_BUILD := $(BUILD)/faults
FAULT_FILES := python3 -c 'import json, sys, tomllib; \
  design = json.load(open(sys.argv[1])); config = tomllib.load(open(sys.argv[2], "rb")); \
  names = [name for macro in config.get("macro", []) for name in macro.get("model", [])]; \
  names = list(dict.fromkeys(names + design["files"] + design["bench"]["files"])); \
  local = lambda name: name[len(sys.argv[3]):] if sys.argv[3] and name.startswith(sys.argv[3]) else name; \
  print(" ".join(sys.argv[4] + "/" + local(name) if local(name).startswith(("rtl/", "tb/")) else name for name in names))'

ci-faults: $(STATUS_DESIGN) $(FAULT_DIR)/expected.txt $(wildcard $(FAULT_DIR)/*.patch)
	@rm -rf $(FAULT_BUILD)
	@for patch in $(wildcard $(FAULT_DIR)/*.patch); do for release in 1.0 6.1; do \
	  grep -qE "^$$(basename $$patch .patch) *\| *$$release *\|" $(FAULT_DIR)/expected.txt || \
	    { echo "ci-faults: $$patch has no line for $$release in expected.txt"; exit 1; }; \
	done; done
	@grep -vE '^(#|$$)' $(FAULT_DIR)/expected.txt | { \
	  failed=0; checks=0; \
	  while IFS='|' read -r mutant release run message; do \
	    mutant=$$(echo $$mutant); release=$$(echo $$release); run=$$(echo $$run); \
	    message=$$(echo "$$message" | sed -e 's/^ *//' -e 's/ *$$//'); \
	    checks=$$((checks + 1)); copy=$(FAULT_BUILD)/$$mutant-$$release; \
	    case $$release in \
	      1.0) src=.; design=design.json; config=$(SIGNOFF_CONFIG); prefix="";; \
	      6.1) src=$(STATUS_SRC); design=$(STATUS_DESIGN); config=$(STATUS_CONFIG); prefix=$(STATUS_SRC)/;; \
	      *) echo "ci-faults: $$mutant: no release $$release"; failed=1; continue;; \
	    esac; \
	    mkdir -p $$copy/src && cp -r $$src/rtl $$src/tb $$copy/src/ && \
	    patch -s -p1 -d $$copy/src < $(FAULT_DIR)/$$mutant.patch || \
	      { echo "ci-faults: $$mutant.patch does not apply to $$release"; failed=1; continue; }; \
	    files=$$($(FAULT_FILES) $$design $$config "$$prefix" $$copy/src) || { failed=1; continue; }; \
	    if $(MAKE) --no-print-directory sim SIM_DIR=$$copy/sim BENCH_FILES="$$files" BENCH_RUNS="$$run" \
	      > $$copy/sim.out 2>&1; then \
	      echo "ci-faults: $$mutant passes $$run on $$release"; failed=1; \
	    elif ! ls $$copy/sim/*.log > /dev/null 2>&1; then \
	      echo "ci-faults: $$mutant left no log for $$run on $$release ($$copy/sim.out)"; failed=1; \
	    elif grep -qE "$$message" $$copy/sim/*.log; then \
	      echo "ci-faults: $$mutant fails $$run on $$release as it must"; \
	    else \
	      echo "ci-faults: $$mutant fails $$run on $$release without '$$message' ($$copy/sim)"; failed=1; \
	    fi; \
	  done; \
	  [ $$failed -eq 0 ] && echo "ci-faults: all $$checks runs fail as they must"; exit $$failed; }

# The goals need the bench's figures and the die area, which the placement check gives on the
# placed stage.
ci-signoff: $(LAYOUT_BUILD)/9_detail_place.odb
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants,placement,goals \
	  -D layout=$(LAYOUT_BUILD)/9_detail_place --out $(BUILD)/signoff/ci

ci-early: $(LAYOUT_BUILD)/9_detail_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(LAYOUT_BUILD)/9_detail_place.def --out $(BUILD)/signoff/early

early: $(NETLIST)
	signoff run $(SIGNOFF_CONFIG) --early $(NETLIST) --out $(BUILD)/synth/early

# Our own checks beside the sign-off run: scan shift on the final netlist, reset in four
# states, clock figures, floorplan rules and SRAM pin slew, each check with a case that
# must fail where it has one
signoff-own: scan-sim scan-sim-case xcheck xcheck-case layout-clocks layout-clocks-case \
             layout-check layout-check-case layout-sram-pins layout-sram-pins-case

# Sign-off of release 1.0, of the 1.1 ECO made on it, of the 1.2 metal change made on
# that, of the 2.0 base layer, of the 3.0 speed grade, of the 4.0 portrait derivative, of
# the 5.0 base layer, of the 6.0 base layer and of the 6.1 metal change made on it, and
# every own check on the nine layouts.
# All of them run, and any failing fails the target. A release run records its figures with SIGNOFF_FLAGS=--record.
SIGNOFF_FLAGS ?=
# Two sign-offs run at a time, each with its log beside its folder, which keeps the
# machine within its memory.
SIGNOFF_PAIRS := "$(SIGNOFF_CONFIG):full $(ECO_CONFIG):eco" "$(METAL_CONFIG):metal $(POWER_CONFIG):power" \
                 "$(FAST_CONFIG):fast $(PORTRAIT_CONFIG):portrait" "$(GATING_CONFIG):gating $(CONTROL_CONFIG):control" \
                 "$(STATUS_CONFIG):status"

signoff: layout layout-gds eco-layout metal-layout power-layout fast-layout portrait-layout gating-layout control-layout \
         status-layout
	@mkdir -p $(BUILD)/signoff; status=0; \
	  for pair in $(SIGNOFF_PAIRS); do \
	    pids=""; \
	    for run in $$pair; do \
	      signoff run $${run%%:*} $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$${run##*:} \
	        > $(BUILD)/signoff/$${run##*:}.log 2>&1 & pids="$$pids $$!"; \
	    done; \
	    for pid in $$pids; do wait $$pid || status=1; done; \
	    for run in $$pair; do cat $(BUILD)/signoff/$${run##*:}.log; done; \
	  done; \
	  $(MAKE) --no-print-directory -k signoff-own || status=1; \
	  $(MAKE) --no-print-directory eco-own || status=1; \
	  $(MAKE) --no-print-directory metal-own || status=1; \
	  $(MAKE) --no-print-directory power-own || status=1; \
	  $(MAKE) --no-print-directory fast-own || status=1; \
	  $(MAKE) --no-print-directory portrait-own || status=1; \
	  $(MAKE) --no-print-directory gating-own || status=1; \
	  $(MAKE) --no-print-directory control-own || status=1; \
	  $(MAKE) --no-print-directory status-own || status=1; \
	  $(MAKE) --no-print-directory status-check-case || status=1; exit $$status

force:

.PHONY: all ci ci-model ci-faults ci-signoff ci-early ci-flow early signoff signoff-own place macro-views force $(LAYOUT_STAGES)
