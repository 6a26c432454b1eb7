# Divided clock roots of release 4.0 against the dividers of release 3.0, proved with
# SymbiYosys on both copies of clock_reset. Included by portrait/ci.mk.

PORTRAIT_PROOF_DIR ?= $(BUILD)/portrait_clock_proof
PORTRAIT_PROOF_PATCH ?=
PORTRAIT_PROOF_SCRIPTS := portrait/equivalence
PORTRAIT_PROOF_TASKS := rot trk reach
PORTRAIT_PROOF_CELLS := sky130_fd_sc_hd__sdlclkp_4.sv sky130_fd_sc_hd__mux2_2.v sky130_fd_sc_hd__clkdlybuf4s50_1.v
PORTRAIT_PROOF_RTL := sync_2ff.sv reset_sync.sv clock_mux.sv clock_delay.sv clock_gate.sv

# The 3.0 and 4.0 clock_reset side by side, renamed, with the cell models of the 4.0 copy.
# rot and trk prove each root, and reach covers the edges that they speak of.
$(PORTRAIT_PROOF_DIR)/verdict.txt: $(PORTRAIT_DESIGN) $(FAST_DESIGN) $(PORTRAIT_PROOF_PATCH) \
  $(PORTRAIT_PROOF_SCRIPTS)/divided_clock.sby $(PORTRAIT_PROOF_SCRIPTS)/divided_clock.sv
	@rm -rf $(@D) && mkdir -p $(@D)/release40/rtl
	@cp $(PORTRAIT_PROOF_SCRIPTS)/divided_clock.sby $(PORTRAIT_PROOF_SCRIPTS)/divided_clock.sv $(@D)/
	@cp $(addprefix $(PORTRAIT_SRC)/tb/models/,$(PORTRAIT_PROOF_CELLS)) \
	  $(addprefix $(PORTRAIT_SRC)/rtl/,$(PORTRAIT_PROOF_RTL)) $(@D)/
	@cp $(PORTRAIT_SRC)/rtl/clock_reset.sv $(@D)/release40/rtl/
	@$(if $(PORTRAIT_PROOF_PATCH),patch -s -p1 -d $(@D)/release40 < $(PORTRAIT_PROOF_PATCH))
	@sed 's/^module clock_reset\b/module clock_reset_30/' $(FAST_SRC)/rtl/clock_reset.sv > $(@D)/clock_reset_30.sv
	@sed 's/^module clock_reset\b/module clock_reset_40/' $(@D)/release40/rtl/clock_reset.sv > $(@D)/clock_reset_40.sv
	@grep -q '^module clock_reset_30\b' $(@D)/clock_reset_30.sv && grep -q '^module clock_reset_40\b' $(@D)/clock_reset_40.sv || \
	  { echo "portrait-clock-proof: no clock_reset module to rename"; exit 1; }
	@cd $(@D) && sby -f -j $(THREADS) divided_clock.sby $(PORTRAIT_PROOF_TASKS) > sby.log 2>&1; \
	  status=0; for task in $(PORTRAIT_PROOF_TASKS); do \
	    result=$$(cat divided_clock_$$task/status 2>/dev/null || echo "no status"); \
	    echo "clock proof $$task: $$result"; case "$$result" in PASS*) ;; *) status=1;; esac; \
	  done > verdict.next; grep -h "failed assertion" sby.log | sed 's/.*summary: *//' >> verdict.next; \
	  cat verdict.next; [ $$status -eq 0 ] && mv verdict.next verdict.txt

portrait-clock-proof: $(PORTRAIT_PROOF_DIR)/verdict.txt
	@echo "portrait-clock-proof: clk_rot and clk_trk rise on the clk_cir edges where 3.0's dividers rise"

# Bad input: the clk_rot gate enabled by rot_div_q instead of its complement. The clk_rot
# proof must fail and the clk_trk proof must still pass.
PORTRAIT_PROOF_CASE := tests/cases/portrait/rot_gate_inverted.patch

portrait-clock-proof-case:
	@rm -rf $(BUILD)/portrait_clock_proof_case && mkdir -p $(BUILD)
	@if $(MAKE) --no-print-directory portrait-clock-proof PORTRAIT_PROOF_DIR=$(BUILD)/portrait_clock_proof_case \
	  PORTRAIT_PROOF_PATCH=$(PORTRAIT_PROOF_CASE) > $(BUILD)/portrait_clock_proof_case.log 2>&1; then \
	  echo "portrait-clock-proof-case: the bad input passed"; exit 1; fi
	@grep -E "^clock proof|failed assertion" $(BUILD)/portrait_clock_proof_case.log
	@grep -q "^clock proof rot: FAIL" $(BUILD)/portrait_clock_proof_case.log || \
	  { echo "portrait-clock-proof-case: the clk_rot proof did not fail"; exit 1; }
	@grep -q "^clock proof trk: PASS" $(BUILD)/portrait_clock_proof_case.log || \
	  { echo "portrait-clock-proof-case: the clk_trk proof did not pass"; exit 1; }
	@echo "portrait-clock-proof-case: the inverted clk_rot enable fails as it must"

.PHONY: portrait-clock-proof portrait-clock-proof-case
