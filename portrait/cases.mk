# Mutants of the 4.0 copy that the 4.0 bench must fail at the grade's clock, each patched into
# a copy of its own. Included by portrait/ci.mk.

PORTRAIT_CASE_DIR := tests/cases/portrait
PORTRAIT_CASE_BUILD := $(BUILD)/portrait_cases
PORTRAIT_CASE_FILES := $(PORTRAIT_CASE_DIR)/expected.txt $(wildcard $(PORTRAIT_CASE_DIR)/*.patch)

# Each line of expected.txt runs once in the simulator at FAST_PERIOD, on the copy with that
# mutant, and passes only if the run fails, its log shows the grade's clk_cir period and it
# matches the line's message. Every mutant needs a line. A listed survivor (run "all",
# message "survives") must pass every bench run of the design description, so that a bench
# that starts to catch it shows here. The macro models are the copy's, which carry the memory
# clock monitors. The reset_ahb release fix is 3.0's, which fast-check-release already runs at
# 83.2 MHz.
portrait-check-cases: $(PORTRAIT_DESIGN) $(PORTRAIT_CASE_FILES)
	@rm -rf $(PORTRAIT_CASE_BUILD)
	@for patch in $(wildcard $(PORTRAIT_CASE_DIR)/*.patch); do \
	  grep -qE "^$$(basename $$patch .patch) *\|" $(PORTRAIT_CASE_DIR)/expected.txt || \
	    { echo "portrait-check-cases: $$patch has no line in expected.txt"; exit 1; }; \
	done
	@grep -vE '^(#|$$)' $(PORTRAIT_CASE_DIR)/expected.txt | { \
	  failed=0; checks=0; survivors=0; \
	  while IFS='|' read -r mutant run message; do \
	    mutant=$$(echo $$mutant); run=$$(echo $$run); message=$$(echo "$$message" | sed -e 's/^ *//' -e 's/ *$$//'); \
	    checks=$$((checks + 1)); copy=$(PORTRAIT_CASE_BUILD)/$$mutant; runs="$$run"; \
	    if [ "$$run" = all ]; then \
	      runs=$$(python3 -c 'import json, sys; print(";".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(PORTRAIT_DESIGN)); \
	    fi; \
	    if [ ! -d $$copy/src ]; then \
	      mkdir -p $$copy/src && cp -r $(PORTRAIT_SRC)/rtl $(PORTRAIT_SRC)/tb $$copy/src/ && \
	      patch -s -p1 -d $$copy/src < $(PORTRAIT_CASE_DIR)/$$mutant.patch || \
	        { echo "portrait-check-cases: $$mutant.patch does not apply"; failed=1; continue; }; \
	    fi; \
	    files=$$(python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	      print(" ".join(name.replace(sys.argv[2], sys.argv[3], 1) for name in design["files"] + design["bench"]["files"]))' \
	      $(PORTRAIT_DESIGN) $(PORTRAIT_SRC) $$copy/src); \
	    start=$$(date +%s); \
	    models="$$copy/src/tb/models/memory_clock_check.sv $(addprefix $$copy/src/,$(MACRO_MODELS))"; \
	    if $(MAKE) --no-print-directory sim SIM_DIR=$$copy/$$checks BENCH_FILES="$$models $$files" \
	      BENCH_PERIOD=$(FAST_PERIOD) BENCH_RUNS="$$runs" > $$copy/$$checks.out 2>&1; then outcome=pass; \
	    else outcome=fail; fi; \
	    if ! ls $$copy/$$checks/*.log > /dev/null 2>&1 || \
	       [ -n "$$(grep -LF "clk_cir $(FAST_PERIOD) ns" $$copy/$$checks/*.log)" ]; then \
	      echo "portrait-check-cases: $$mutant did not run at $(FAST_PERIOD) ns ($$copy/$$checks)"; failed=1; \
	    elif [ "$$message" = survives ] && [ $$outcome = pass ]; then \
	      survivors=$$((survivors + 1)); \
	      echo "portrait-check-cases: $$mutant survives $$(ls $$copy/$$checks/*.log | wc -l) runs, a listed survivor ($$(( $$(date +%s) - start )) s)"; \
	    elif [ "$$message" = survives ]; then \
	      echo "portrait-check-cases: $$mutant is listed as a survivor but fails ($$copy/$$checks.out)"; failed=1; \
	    elif [ $$outcome = pass ]; then \
	      echo "portrait-check-cases: $$mutant passes $$run"; failed=1; \
	    elif grep -qE "$$message" $$copy/$$checks/*.log; then \
	      echo "portrait-check-cases: $$mutant fails $$run as it must ($$(( $$(date +%s) - start )) s)"; \
	    else \
	      echo "portrait-check-cases: $$mutant fails $$run without '$$message' ($$copy/$$checks)"; failed=1; \
	    fi; \
	  done; \
	  [ $$failed -eq 0 ] && echo "portrait-check-cases: all $$((checks - survivors)) mutant runs fail as they must," \
	    "$$survivors listed survivor(s) survive"; exit $$failed; }

.PHONY: portrait-check-cases
