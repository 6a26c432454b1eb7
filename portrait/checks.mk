# Floorplan rules of the portrait layout on its placed DEF, and bad cases that must fail
PORTRAIT_FLOORPLAN_CASE := tests/cases/floorplan_portrait
PORTRAIT_CHECK_LOGS ?= $(PORTRAIT_BUILD)/check_case

portrait-check: $(PORTRAIT_DESIGN)
	@$(PORTRAIT_MAKE) layout-check

# Every case must exit with 1, and each line of the expected list (a case, a rule and
# part of its failure) must be found among the failures.
portrait-check-case:
	@mkdir -p $(PORTRAIT_CHECK_LOGS)
	@status=0; \
	for case in $(PORTRAIT_FLOORPLAN_CASE)/*.def; do \
	  log=$(PORTRAIT_CHECK_LOGS)/$$(basename $$case .def).log; \
	  LAYOUT_GRADE=portrait/settings.tcl python3 scripts/check_floorplan.py $$case > $$log; code=$$?; \
	  echo "$$case:"; cat $$log; \
	  if [ $$code -ne 1 ]; then echo "portrait-check-case: $$case exited with $$code, not 1"; status=1; fi; \
	done; \
	while read -r case rest; do \
	  rule=$${rest%%:*}; detail=$${rest#*: }; \
	  grep "^FAIL $$rule:" $(PORTRAIT_CHECK_LOGS)/$${case%.def}.log | grep -qF -- "$$detail" || \
	    { echo "portrait-check-case: no failure of $$rule in $$case ($$detail)"; status=1; }; \
	done < $(PORTRAIT_FLOORPLAN_CASE)/expected_failures.txt; \
	if [ $$status -ne 0 ]; then exit 1; fi; \
	echo "portrait-check-case: every expected failure seen"

.PHONY: portrait-check portrait-check-case
