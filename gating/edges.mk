# Edges of the 5.0 clock gates on the workload against the edges that each must pass, counted
# by a probe in a simulation of the RTL and read from the sign-off activity of the layout.
# Included by gating/gating.mk.

GATING_EDGES_BUILD ?= $(BUILD)/gedges
GATING_EDGES_CASE := tests/cases/gate_edges
GATING_EDGES_PROBE := $(GATING_EDGES_CASE)/gate_edge_probe.sv
GATING_EDGES_ACTIVITY ?= $(BUILD)/signoff/gating
GATING_EDGES_CHECK := python3 scripts/gate_edges.py

# The workload in the simulator on a copy of the 5.0 sources ($(1)) with the probe, into $(2).
# The probe reports after the bench's verdict, so the sim target's test of the last line fails,
# and the log is judged here instead. A third argument names other bench runs (separated by ;).
define gating_edges_sim
files=$$(python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
  print(" ".join(name.replace(sys.argv[2], sys.argv[3], 1) for name in design["files"] + design["bench"]["files"]))' \
  $(GATING_DESIGN) $(GATING_SRC) $(1)); \
models="$(1)/tb/models/memory_clock_check.sv $(addprefix $(1)/,$(MACRO_MODELS))"; \
$(MAKE) --no-print-directory sim SIM_DIR=$(2) BENCH_FILES="$$models $$files $(GATING_EDGES_PROBE)" \
  BENCH_RUNS="$(or $(3),+test=workload)" > $(2).out 2>&1; \
log="$(2)/test=workload.log"
endef

# The workload, and the bench runs whose packets end in their pass: the 5.0 cases (short
# packets, packets back to back, re-arms, windows after the Nth) and the register test. The
# runs with a core reset cut packets short, which the rules do not cover.
GATING_EDGES_RUNS := +test=workload;$\
  +test=cases +files=gating/back_to_back,packet64,ppm_plus40,ppm_minus40;$\
  +test=cases +files=gating/late_windows,short_packets,saturation,edges;$\
  +test=cases +files=gating/rearm,framing,arming;$\
  +test=backpressure +files=gating/late_windows,short_packets,saturation +seed=3;$\
  +test=backpressure +files=gating/rearm,short_packets,arming +seed=7;$\
  +test=reset_ahb +seed=3;+test=ahb

gating-edges-rtl: $(GATING_DESIGN)
	@rm -rf $(GATING_EDGES_BUILD)/rtl* && mkdir -p $(GATING_EDGES_BUILD)
	@start=$$(date +%s); \
	$(call gating_edges_sim,$(GATING_SRC),$(GATING_EDGES_BUILD)/rtl,$(GATING_EDGES_RUNS)); \
	status=0; runs=0; \
	for log in $(GATING_EDGES_BUILD)/rtl/*.log; do \
	  runs=$$((runs + 1)); \
	  grep -qx 'BENCH PASS' "$$log" || { echo "gating-edges-rtl: $$log did not pass"; status=1; continue; }; \
	  echo "gating-edges-rtl: $$(basename $$log .log)"; \
	  $(GATING_EDGES_CHECK) --log "$$log" || status=1; \
	done; \
	[ $$runs -eq 8 ] || { echo "gating-edges-rtl: $$runs logs, 8 runs expected"; status=1; }; \
	echo "gating-edges-rtl: $$(( $$(date +%s) - start )) s"; exit $$status

# On the sign-off run of the 5.0 layout, or another run or activity folder
gating-edges:
	@$(GATING_EDGES_CHECK) --activity $(GATING_EDGES_ACTIVITY)

# Each line of expected.txt must fail at its gate and at no other: an RTL mutant (a patch under
# tests/cases) through the probe, or on the activity path the named gate's output given its
# input clock's rate. The activity lines need a sign-off power run of the 5.0 layout, so a
# landing runs the RTL lines alone (gating-edges-case-rtl) and the own checks run them all.
GATING_EDGES_INPUTS ?= rtl activity

gating-edges-case-rtl:
	@$(MAKE) --no-print-directory gating-edges-case GATING_EDGES_INPUTS=rtl
	@echo "gating-edges-case-rtl: the activity lines were not run; they run with gating-own"

gating-edges-case: $(GATING_DESIGN)
	@rm -rf $(GATING_EDGES_BUILD)/cases && mkdir -p $(GATING_EDGES_BUILD)/cases
	@grep -vE '^(#|$$)' $(GATING_EDGES_CASE)/expected.txt | { \
	  failed=0; checks=0; \
	  while IFS='|' read -r name input gate; do \
	    name=$$(echo $$name); input=$$(echo $$input); gate=$$(echo "$$gate" | sed -e 's/^ *//' -e 's/ *$$//'); \
	    case " $(GATING_EDGES_INPUTS) " in *" $$input "*) ;; *) echo "gating-edges-case: $$name on the $$input not run here"; continue;; esac; \
	    checks=$$((checks + 1)); copy=$(GATING_EDGES_BUILD)/cases/$$checks-$$(basename $$name)-$$input; \
	    if [ "$$input" = rtl ]; then \
	      mkdir -p $$copy/src && cp -r $(GATING_SRC)/rtl $(GATING_SRC)/tb $$copy/src/ && \
	      patch -s -p1 -d $$copy/src < tests/cases/$$name.patch || \
	        { echo "gating-edges-case: tests/cases/$$name.patch does not apply"; failed=1; continue; }; \
	      $(call gating_edges_sim,$$copy/src,$$copy/sim); \
	      $(GATING_EDGES_CHECK) --log "$$log" > $$copy/verdict.txt; status=$$?; \
	    else \
	      python3 $(GATING_EDGES_CASE)/hold_open.py $(GATING_EDGES_ACTIVITY) "$$gate" $$copy || \
	        { echo "gating-edges-case: no activity to alter in $(GATING_EDGES_ACTIVITY)"; failed=1; continue; }; \
	      $(GATING_EDGES_CHECK) --activity $$copy > $$copy/verdict.txt; status=$$?; \
	    fi; \
	    differ=$$(sed -n 's/^differs: \([^ ]*\) .*/\1/p' $$copy/verdict.txt | tr '\n' ' ' | sed 's/ $$//'); \
	    if [ $$status -eq 1 ] && [ "$$differ" = "$$gate" ] && ! grep -qE '^(missing|unknown):' $$copy/verdict.txt; then \
	      echo "gating-edges-case: $$name on the $$input fails at $$gate as it must"; \
	    else \
	      echo "gating-edges-case: $$name on the $$input exits $$status, differing [$$differ] ($$copy/verdict.txt)"; \
	      failed=1; \
	    fi; \
	  done; \
	  [ $$failed -eq 0 ] && echo "gating-edges-case: all $$checks cases fail as they must"; exit $$failed; }

.PHONY: gating-edges-rtl gating-edges gating-edges-case gating-edges-case-rtl
