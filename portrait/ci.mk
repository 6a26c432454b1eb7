# Sign-off and landing of release 4.0. Included by portrait/portrait.mk.

PORTRAIT83_CONFIG := signoff/sts_combiner-portrait83.toml
PORTRAIT83_DESIGN := $(PORTRAIT_BUILD)/design_83.json

# The configurations name build/portrait and build/power. Both runs take the build folders of
# this make call instead, so that a build under another BUILD is judged on its own copies.
PORTRAIT_VARS := -D build=$(PORTRAIT_BUILD)
PORTRAIT83_VARS := -D build=$(PORTRAIT_BUILD) -D power=$(POWER_BUILD)

# The 4.0 design description with clk_cir at the period of the unpatched one (12.0192 ns),
# which the bench and power runs of the 83.2 MHz configuration take
$(PORTRAIT83_DESIGN): $(PORTRAIT_DESIGN) design.json
	@python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); base = json.load(open(sys.argv[2])); \
	  period = [c for c in base["clocks"] if c["port"] == "clk_cir"][0]["period_ns"]; \
	  clock = [c for c in design["clocks"] if c["port"] == "clk_cir"][0]; \
	  clock["period_ns"] = clock["target_ns"] = period; \
	  json.dump(design, open(sys.argv[3] + ".next", "w"), indent=1)' $(PORTRAIT_DESIGN) design.json $@
	@mv $@.next $@

# Sign-off of the 4.0 layout at the grade's clocks, and of the same layout at 83.2 MHz with
# 2.0's constraints and goals
portrait-signoff: portrait-layout
	signoff run $(PORTRAIT_CONFIG) $(SIGNOFF_FLAGS) $(PORTRAIT_VARS) --out $(BUILD)/signoff/portrait

portrait-signoff-83: portrait-layout $(PORTRAIT83_DESIGN) $(POWER_DESIGN)
	signoff run $(PORTRAIT83_CONFIG) $(SIGNOFF_FLAGS) $(PORTRAIT83_VARS) --out $(BUILD)/signoff/portrait83

# Landing: the 4.0 bench on the 4.0 RTL at the grade's clock and at 83.2 MHz, its mutants, the
# equivalence with 3.0 and the proof of the divided clock roots with its bad input
ci-portrait: $(PORTRAIT_DESIGN) $(PORTRAIT83_DESIGN) $(POWER_DESIGN) portrait-check-cases portrait-equivalence \
  portrait-clock-proof portrait-clock-proof-case
	signoff run $(PORTRAIT_CONFIG) --only lock,design,bench $(PORTRAIT_VARS) --out $(BUILD)/signoff/ci_portrait
	signoff run $(PORTRAIT83_CONFIG) --only lock,design,bench $(PORTRAIT83_VARS) --out $(BUILD)/signoff/ci_portrait83

.PHONY: portrait-signoff portrait-signoff-83 ci-portrait

# Mutants of the 4.0 copy that the 4.0 bench must fail
include portrait/cases.mk
# Divided clock roots of 4.0 against 3.0's dividers
include portrait/equivalence/proof.mk
