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

# Stages
LAYOUT_STAGES := floorplan macros taps power pins scan_swap global_place scan_stitch \
                 detail_place cts global_route
$(foreach stage,$(LAYOUT_STAGES),$(eval $(stage): layout-$(stage)))
place: global_place detail_place

# Checks
ci-flow: synth eqcheck global_place

early: $(NETLIST)
	signoff run $(SIGNOFF_CONFIG) --early $(NETLIST) --out $(BUILD)/synth/early

signoff: layout
	signoff run $(SIGNOFF_CONFIG)

force:

.PHONY: all ci-flow early signoff place force $(LAYOUT_STAGES)
