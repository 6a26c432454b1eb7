# Mutants of the 2.0 RTL that the 2.0 bench must fail, each patched into a copy of its own.
# Included by power/power.mk.

POWER_CASE_DIR := tests/cases/power
POWER_CASE_BUILD := $(BUILD)/power_cases
POWER_CASE_FILES := $(POWER_CASE_DIR)/expected.txt $(wildcard $(POWER_CASE_DIR)/*.patch)

# Each line of expected.txt runs once in the simulator, on the copy with that mutant, and
# passes only if the run fails and its log matches the line's message. Every mutant needs
# a line. The macro models are the copy's, which carry the memory clock monitors.
power-check-cases: $(POWER_DESIGN) $(POWER_CASE_FILES)
	@rm -rf $(POWER_CASE_BUILD)
	@for patch in $(wildcard $(POWER_CASE_DIR)/*.patch); do \
	  grep -qE "^$$(basename $$patch .patch) *\|" $(POWER_CASE_DIR)/expected.txt || \
	    { echo "power-check-cases: $$patch has no line in expected.txt"; exit 1; }; \
	done
	@grep -vE '^(#|$$)' $(POWER_CASE_DIR)/expected.txt | { \
	  failed=0; checks=0; \
	  while IFS='|' read -r mutant run message; do \
	    mutant=$$(echo $$mutant); run=$$(echo $$run); message=$$(echo "$$message" | sed -e 's/^ *//' -e 's/ *$$//'); \
	    checks=$$((checks + 1)); copy=$(POWER_CASE_BUILD)/$$mutant; \
	    if [ ! -d $$copy/src ]; then \
	      mkdir -p $$copy/src && cp -r $(POWER_SRC)/rtl $(POWER_SRC)/tb $$copy/src/ && \
	      patch -s -p1 -d $$copy/src < $(POWER_CASE_DIR)/$$mutant.patch || \
	        { echo "power-check-cases: $$mutant.patch does not apply"; failed=1; continue; }; \
	    fi; \
	    files=$$(python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	      print(" ".join(name.replace(sys.argv[2], sys.argv[3], 1) for name in design["files"] + design["bench"]["files"]))' \
	      $(POWER_DESIGN) $(POWER_SRC) $$copy/src); \
	    start=$$(date +%s); \
	    models="$$copy/src/tb/models/memory_clock_check.sv $(addprefix $$copy/src/,$(MACRO_MODELS))"; \
	    if $(MAKE) --no-print-directory sim SIM_DIR=$$copy/$$checks BENCH_FILES="$$models $$files" \
	      BENCH_RUNS="$$run" > $$copy/$$checks.out 2>&1; then \
	      echo "power-check-cases: $$mutant passes $$run"; failed=1; \
	    elif grep -qE "$$message" $$copy/$$checks/*.log; then \
	      echo "power-check-cases: $$mutant fails $$run as it must ($$(( $$(date +%s) - start )) s)"; \
	    else \
	      echo "power-check-cases: $$mutant fails $$run without '$$message' ($$copy/$$checks)"; failed=1; \
	    fi; \
	  done; \
	  [ $$failed -eq 0 ] && echo "power-check-cases: all $$checks runs fail as they must"; exit $$failed; }

.PHONY: power-check-cases
