# Cases of the 5.0 bench runs and mutants of the 5.0 RTL. Included by gating/gating.mk.

GATING_CASE_DIR := tests/cases/gating
GATING_CASE_FILES_BUILD := $(BUILD)/gating_case_files

# The committed cases must be what the generator writes now
gating-case-files:
	@rm -rf $(GATING_CASE_FILES_BUILD) && mkdir -p $(GATING_CASE_FILES_BUILD)
	@python3 model/gen_gating_cases.py --out $(GATING_CASE_FILES_BUILD) > /dev/null
	@status=0; \
	for file in $(GATING_CASE_FILES_BUILD)/*.case; do \
	  cmp -s $$file $(GATING_CASE_DIR)/$$(basename $$file) || \
	    { echo "gating-case-files: $(GATING_CASE_DIR)/$$(basename $$file) differs from what model/gen_gating_cases.py writes"; status=1; }; \
	done; \
	for file in $(GATING_CASE_DIR)/*.case; do \
	  [ -f $(GATING_CASE_FILES_BUILD)/$$(basename $$file) ] || \
	    { echo "gating-case-files: model/gen_gating_cases.py no longer writes $$file"; status=1; }; \
	done; \
	[ $$status -eq 0 ] && echo "gating-case-files: $$(ls $(GATING_CASE_DIR)/*.case | wc -l) cases as generated"; \
	exit $$status

GATING_MUTANT_DIR := tests/cases/gating_mutants
GATING_MUTANT_BUILD := $(BUILD)/gating_mutants
GATING_MUTANT_FILES := $(GATING_MUTANT_DIR)/expected.txt $(wildcard $(GATING_MUTANT_DIR)/*.patch)

# Each line of expected.txt runs once in the simulator, on the copy with that mutant, and
# passes only if the run fails and its log matches the line's message. Every mutant needs
# a line. A line whose run is "edges" names a mutant that passes every bench run: its patch
# must apply here, and the gate edge count must catch it. The macro models are the copy's,
# which carry the memory clock monitors.
gating-check-cases: $(GATING_DESIGN) $(GATING_MUTANT_FILES)
	@rm -rf $(GATING_MUTANT_BUILD)
	@for patch in $(wildcard $(GATING_MUTANT_DIR)/*.patch); do \
	  grep -qE "^$$(basename $$patch .patch) *\|" $(GATING_MUTANT_DIR)/expected.txt || \
	    { echo "gating-check-cases: $$patch has no line in expected.txt"; exit 1; }; \
	done
	@grep -vE '^(#|$$)' $(GATING_MUTANT_DIR)/expected.txt | { \
	  failed=0; checks=0; edges=0; \
	  while IFS='|' read -r mutant run message; do \
	    mutant=$$(echo $$mutant); run=$$(echo $$run); message=$$(echo "$$message" | sed -e 's/^ *//' -e 's/ *$$//'); \
	    checks=$$((checks + 1)); copy=$(GATING_MUTANT_BUILD)/$$mutant; \
	    if [ ! -d $$copy/src ]; then \
	      mkdir -p $$copy/src && cp -r $(GATING_SRC)/rtl $(GATING_SRC)/tb $$copy/src/ && \
	      patch -s -p1 -d $$copy/src < $(GATING_MUTANT_DIR)/$$mutant.patch || \
	        { echo "gating-check-cases: $$mutant.patch does not apply"; failed=1; continue; }; \
	    fi; \
	    if [ "$$run" = edges ]; then \
	      edges=$$((edges + 1)); \
	      echo "gating-check-cases: $$mutant applies, and is left to the gate edge count"; continue; \
	    fi; \
	    files=$$(python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	      print(" ".join(name.replace(sys.argv[2], sys.argv[3], 1) for name in design["files"] + design["bench"]["files"]))' \
	      $(GATING_DESIGN) $(GATING_SRC) $$copy/src); \
	    start=$$(date +%s); \
	    models="$$copy/src/tb/models/memory_clock_check.sv $(addprefix $$copy/src/,$(MACRO_MODELS))"; \
	    if $(MAKE) --no-print-directory sim SIM_DIR=$$copy/$$checks BENCH_FILES="$$models $$files" \
	      BENCH_RUNS="$$run" > $$copy/$$checks.out 2>&1; then \
	      echo "gating-check-cases: $$mutant passes $$run"; failed=1; \
	    elif ! ls $$copy/$$checks/*.log > /dev/null 2>&1; then \
	      echo "gating-check-cases: $$mutant left no log for $$run ($$copy/$$checks.out)"; failed=1; \
	    elif grep -qE "$$message" $$copy/$$checks/*.log; then \
	      echo "gating-check-cases: $$mutant fails $$run as it must ($$(( $$(date +%s) - start )) s)"; \
	    else \
	      echo "gating-check-cases: $$mutant fails $$run without '$$message' ($$copy/$$checks)"; failed=1; \
	    fi; \
	  done; \
	  [ $$failed -eq 0 ] && echo "gating-check-cases: all $$((checks - edges)) bench runs fail as they must," \
	    "$$edges mutant(s) left to the edge count"; exit $$failed; }

.PHONY: gating-case-files gating-check-cases
