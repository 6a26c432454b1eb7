# Mutants of the 3.0 copy that the 3.0 bench must fail at the grade's clock, each patched into
# a copy of its own. Included by fast/fast.mk.

FAST_CASE_DIR := tests/cases/fast
FAST_CASE_BUILD := $(BUILD)/fast_cases
FAST_CASE_FILES := $(FAST_CASE_DIR)/expected.txt $(wildcard $(FAST_CASE_DIR)/*.patch)

# Each line of expected.txt runs once in the simulator at FAST_PERIOD, on the copy with that
# mutant, and passes only if the run fails, its log shows the grade's clk_cir period and it
# matches the line's message. Every mutant needs a line. The macro models are the copy's,
# which carry the memory clock monitors.
fast-check-cases: $(FAST_DESIGN) $(FAST_CASE_FILES) fast-check-release
	@rm -rf $(FAST_CASE_BUILD)
	@for patch in $(wildcard $(FAST_CASE_DIR)/*.patch); do \
	  grep -qE "^$$(basename $$patch .patch) *\|" $(FAST_CASE_DIR)/expected.txt || \
	    { echo "fast-check-cases: $$patch has no line in expected.txt"; exit 1; }; \
	done
	@grep -vE '^(#|$$)' $(FAST_CASE_DIR)/expected.txt | { \
	  failed=0; checks=0; \
	  while IFS='|' read -r mutant run message; do \
	    mutant=$$(echo $$mutant); run=$$(echo $$run); message=$$(echo "$$message" | sed -e 's/^ *//' -e 's/ *$$//'); \
	    checks=$$((checks + 1)); copy=$(FAST_CASE_BUILD)/$$mutant; \
	    if [ ! -d $$copy/src ]; then \
	      mkdir -p $$copy/src && cp -r $(FAST_SRC)/rtl $(FAST_SRC)/tb $$copy/src/ && \
	      patch -s -p1 -d $$copy/src < $(FAST_CASE_DIR)/$$mutant.patch || \
	        { echo "fast-check-cases: $$mutant.patch does not apply"; failed=1; continue; }; \
	    fi; \
	    files=$$(python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	      print(" ".join(name.replace(sys.argv[2], sys.argv[3], 1) for name in design["files"] + design["bench"]["files"]))' \
	      $(FAST_DESIGN) $(FAST_SRC) $$copy/src); \
	    start=$$(date +%s); \
	    models="$$copy/src/tb/models/memory_clock_check.sv $(addprefix $$copy/src/,$(MACRO_MODELS))"; \
	    if $(MAKE) --no-print-directory sim SIM_DIR=$$copy/$$checks BENCH_FILES="$$models $$files" \
	      BENCH_PERIOD=$(FAST_PERIOD) BENCH_RUNS="$$run" > $$copy/$$checks.out 2>&1; then \
	      echo "fast-check-cases: $$mutant passes $$run"; failed=1; \
	    elif ! grep -qF "clk_cir $(FAST_PERIOD) ns" $$copy/$$checks/*.log; then \
	      echo "fast-check-cases: $$mutant did not run at $(FAST_PERIOD) ns ($$copy/$$checks)"; failed=1; \
	    elif grep -qE "$$message" $$copy/$$checks/*.log; then \
	      echo "fast-check-cases: $$mutant fails $$run as it must ($$(( $$(date +%s) - start )) s)"; \
	    else \
	      echo "fast-check-cases: $$mutant fails $$run without '$$message' ($$copy/$$checks)"; failed=1; \
	    fi; \
	  done; \
	  [ $$failed -eq 0 ] && echo "fast-check-cases: all $$checks runs fail as they must"; exit $$failed; }

# The release fix of reset_ahb moves nothing at 83.2 MHz: the 3.0 bench with and without it
# passes reset_ahb at 12.0192 ns, and both logs are the same line for line. The bench's log
# alone does not show a release moved by a cycle, so a probe bound into the bench prints
# every hresetn edge to the picosecond.
FAST_RELEASE_BUILD := $(BUILD)/fast_release
FAST_RELEASE_PERIOD := 12.0192
FAST_RELEASE_RUN := +test=reset_ahb +seed=3
FAST_RELEASE_PROBE := $(FAST_CASE_DIR)/release_probe.sv

fast-check-release: $(FAST_DESIGN) $(FAST_CASE_DIR)/release_negative.patch $(FAST_RELEASE_PROBE)
	@rm -rf $(FAST_RELEASE_BUILD) && mkdir -p $(FAST_RELEASE_BUILD)/unfixed
	@cp -r $(FAST_SRC)/rtl $(FAST_SRC)/tb $(FAST_RELEASE_BUILD)/unfixed/
	@patch -s -p1 -d $(FAST_RELEASE_BUILD)/unfixed < $(FAST_CASE_DIR)/release_negative.patch
	@status=0; for bench in fixed unfixed; do \
	  source=$(FAST_SRC); [ $$bench = unfixed ] && source=$(FAST_RELEASE_BUILD)/unfixed; \
	  files=$$(python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	    print(" ".join(name.replace(sys.argv[2], sys.argv[3], 1) for name in design["files"] + design["bench"]["files"]))' \
	    $(FAST_DESIGN) $(FAST_SRC) $$source); \
	  models="$$source/tb/models/memory_clock_check.sv $(addprefix $$source/,$(MACRO_MODELS))"; \
	  $(MAKE) --no-print-directory sim SIM_DIR=$(FAST_RELEASE_BUILD)/$$bench BENCH_FILES="$$models $$files $(FAST_RELEASE_PROBE)" \
	    BENCH_PERIOD=$(FAST_RELEASE_PERIOD) BENCH_RUNS="$(FAST_RELEASE_RUN)" || status=1; \
	  grep -qF "clk_cir $(FAST_RELEASE_PERIOD) ns" $(FAST_RELEASE_BUILD)/$$bench/*.log || \
	    { echo "fast-check-release: the $$bench bench did not run at $(FAST_RELEASE_PERIOD) ns"; status=1; }; \
	done; \
	grep -q 'release probe: hresetn 1' $(FAST_RELEASE_BUILD)/fixed/*.log || \
	  { echo "fast-check-release: the probe printed no release"; status=1; }; \
	cmp -s $(FAST_RELEASE_BUILD)/fixed/*.log $(FAST_RELEASE_BUILD)/unfixed/*.log || \
	  { echo "fast-check-release: the logs with and without the fix differ"; \
	    diff $(FAST_RELEASE_BUILD)/fixed/*.log $(FAST_RELEASE_BUILD)/unfixed/*.log | head -4; status=1; }; \
	[ $$status -eq 0 ] && echo "fast-check-release: reset_ahb passes at $(FAST_RELEASE_PERIOD) ns with and without the fix, same log"; \
	exit $$status

.PHONY: fast-check-cases fast-check-release
