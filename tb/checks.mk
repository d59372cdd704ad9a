SHELL := /bin/bash
BUILD_DIR ?= build
CHECK_DIR ?= $(BUILD_DIR)/checks
ASAP7_VERILOG ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
MEMORY_MODELS = tb/models/fakeram7_64x256.sv tb/models/fakeregfile_128x64.sv
OPENROAD ?= openroad

.PHONY: reset-x ring-reset-tear scan-shift grant-proof

# four-state reset simulation of the top in Icarus, on the RTL of design.json or on RESET_X_RTL
RESET_X_RTL ?= $(shell jq -r '.files[]' design.json)
RESET_X_DIR ?= $(CHECK_DIR)/reset_x

reset-x:
	@mkdir -p $(RESET_X_DIR)
	@set -o pipefail; \
	if ! iverilog -g2012 -s rqb_reset_x_tb -o $(RESET_X_DIR)/reset_x.vvp tb/reset_x_tb.sv $(RESET_X_RTL) \
	  $(MEMORY_MODELS) $(ASAP7_VERILOG)/asap7sc7p5t_SEQ_RVT_TT_220101.v $(ASAP7_VERILOG)/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
	  > $(RESET_X_DIR)/compile.log 2>&1; then \
	  grep -v 'sorry: ' $(RESET_X_DIR)/compile.log | tail -n 20; echo "reset-x: compile failed"; exit 1; \
	fi; \
	timeout 600 vvp -n $(RESET_X_DIR)/reset_x.vvp 2>&1 | tee $(RESET_X_DIR)/reset_x.log | grep '^reset-x\|^RESET-X'; \
	grep -qx 'RESET-X PASS' $(RESET_X_DIR)/reset_x.log && ! grep -q 'RESET-X FAIL' $(RESET_X_DIR)/reset_x.log

# ring reset at the edge that starts a register access, in two copies of the node whose flops the reset reaches
# on either side of that edge, on the node in rtl/ or on RING_TEAR_RTL
RING_TEAR_RTL ?= rtl/rqb_sync.sv rtl/rqb_csr_node.sv
RING_TEAR_DIR ?= $(CHECK_DIR)/ring_reset_tear

ring-reset-tear:
	@mkdir -p $(RING_TEAR_DIR)
	@set -o pipefail; \
	if ! iverilog -g2012 -s rqb_ring_reset_tear_tb -o $(RING_TEAR_DIR)/ring_reset_tear.vvp tb/ring_reset_tear_tb.sv $(RING_TEAR_RTL) \
	  > $(RING_TEAR_DIR)/compile.log 2>&1; then \
	  grep -v 'sorry: ' $(RING_TEAR_DIR)/compile.log | tail -n 20; echo "ring-reset-tear: compile failed"; exit 1; \
	fi; \
	timeout 600 vvp -n $(RING_TEAR_DIR)/ring_reset_tear.vvp 2>&1 | tee $(RING_TEAR_DIR)/ring_reset_tear.log | grep '^ring-reset-tear\|^RING-RESET-TEAR'; \
	grep -qx 'RING-RESET-TEAR PASS' $(RING_TEAR_DIR)/ring_reset_tear.log && ! grep -q 'RING-RESET-TEAR FAIL' $(RING_TEAR_DIR)/ring_reset_tear.log

# the crossbar's grant selection proved by k-induction (tb/formal/grant_select.sv), then the same properties
# on a copy of the crossbar whose grant always takes the paired requests, where a bounded search must find a
# counterexample, so that the proof is seen to fail on a bad input
GRANT_PROOF_DIR ?= $(CHECK_DIR)/grant_proof
GRANT_MUTANT = s/grant\[b\] = pairing ? (same_kind ? granted\[1\] : granted\[2\]) : granted\[0\];/grant[b] = granted[1];/

grant-proof:
	@rm -rf $(GRANT_PROOF_DIR); mkdir -p $(GRANT_PROOF_DIR)
	@failed=0; \
	timeout 900 sby -f -d $(GRANT_PROOF_DIR)/proof tb/formal/grant_select.sby > $(GRANT_PROOF_DIR)/proof.log 2>&1; \
	if grep -q 'DONE (PASS' $(GRANT_PROOF_DIR)/proof.log; then echo "grant-proof: proof passes"; \
	else failed=1; tail -n 5 $(GRANT_PROOF_DIR)/proof.log; echo "grant-proof: proof does not pass"; fi; \
	sed '$(GRANT_MUTANT)' rtl/rqb_crossbar.sv > $(GRANT_PROOF_DIR)/rqb_crossbar.sv; \
	if cmp -s rtl/rqb_crossbar.sv $(GRANT_PROOF_DIR)/rqb_crossbar.sv; then \
	  failed=1; echo "grant-proof: the mutant's line was not found in the crossbar"; \
	else \
	  sed -e 's/^mode prove/mode bmc/' -e 's/^depth 2/depth 6/' \
	    -e 's|^rtl/rqb_crossbar.sv|$(GRANT_PROOF_DIR)/rqb_crossbar.sv|' \
	    tb/formal/grant_select.sby > $(GRANT_PROOF_DIR)/mutant.sby; \
	  timeout 900 sby -f -d $(GRANT_PROOF_DIR)/mutant $(GRANT_PROOF_DIR)/mutant.sby > $(GRANT_PROOF_DIR)/mutant.log 2>&1; \
	  if grep -q 'DONE (FAIL' $(GRANT_PROOF_DIR)/mutant.log && grep -q 'failed assertion' $(GRANT_PROOF_DIR)/mutant.log; then \
	    echo "grant-proof: the mutant fails, $$(grep -o 'failed assertion.*' $(GRANT_PROOF_DIR)/mutant.log | head -n 1)"; \
	  else failed=1; tail -n 5 $(GRANT_PROOF_DIR)/mutant.log; echo "grant-proof: the mutant is not caught"; fi; \
	fi; \
	if [ $$failed -ne 0 ]; then echo "GRANT-PROOF FAIL"; exit 1; fi; echo "GRANT-PROOF PASS"

# scan shift through every chain of both levels, on netlists written from the placed databases unless given
SCAN_BANK_ODB ?= $(BUILD_DIR)/rqb_bank/3_place.odb
SCAN_TOP_ODB ?= $(BUILD_DIR)/rqb_top/3_place.odb
SCAN_DIR ?= $(CHECK_DIR)/scan_shift
SCAN_BANK_NETLIST ?= $(SCAN_DIR)/rqb_bank.placed.v
SCAN_TOP_NETLIST ?= $(SCAN_DIR)/rqb_top.placed.v
ASAP7_COMBINATIONAL = asap7sc7p5t_AO_RVT_TT_201020 asap7sc7p5t_INVBUF_RVT_TT_201020 asap7sc7p5t_OA_RVT_TT_201020 \
  asap7sc7p5t_SIMPLE_RVT_TT_201020 empty

# $(call scan_level,LEVEL,DATABASE,CHAIN TABLE OF THE BLOCK,NETLISTS)
define scan_level
	SCAN_ODB=$(2) SCAN_OUT_DIR=$(SCAN_DIR) SCAN_WRITE_NETLIST=$(SCAN_DIR)/$(1).placed.v SCAN_BLOCK_TABLE=$(3) \
	  $(OPENROAD) -exit -no_init -threads 1 tb/scan_chains.tcl > $(SCAN_DIR)/$(1).chains.log 2>&1; \
	grep '^scan chains' $(SCAN_DIR)/$(1).chains.log || tail -n 5 $(SCAN_DIR)/$(1).chains.log; \
	if ! grep -q "^scan chains: $(1) has" $(SCAN_DIR)/$(1).chains.log || grep -q 'Error' $(SCAN_DIR)/$(1).chains.log; then \
	  echo "scan-shift: $(1) chains could not be traced"; failed=1; \
	elif ! iverilog -g2012 -DSCAN_TOP=$(1) -s rqb_scan_shift_tb -o $(SCAN_DIR)/$(1).vvp tb/scan_shift_tb.sv $(4) \
	  $(SCAN_DIR)/cells/*.v $(MEMORY_MODELS) > $(SCAN_DIR)/$(1).compile.log 2>&1; then \
	  grep -v 'sorry: ' $(SCAN_DIR)/$(1).compile.log | tail -n 20; echo "scan-shift: $(1) compile failed"; failed=1; \
	else \
	  timeout 3600 vvp -n $(SCAN_DIR)/$(1).vvp $$(cat $(SCAN_DIR)/$(1).plusargs) > $(SCAN_DIR)/$(1).log 2>&1; \
	  grep '^scan-shift\|^SCAN-SHIFT' $(SCAN_DIR)/$(1).log | sed 's/^/$(1) /'; \
	  grep -qx 'SCAN-SHIFT PASS' $(SCAN_DIR)/$(1).log || failed=1; \
	fi
endef

scan-shift:
	@rm -rf $(SCAN_DIR); mkdir -p $(SCAN_DIR)/cells
	@for vt in R L SL; do \
	  for name in $(ASAP7_COMBINATIONAL); do \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $(ASAP7_VERILOG)/$$name.v > $(SCAN_DIR)/cells/$${name}_$$vt.v || exit 1; \
	  done; \
	  sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" tb/models/asap7_sequential.v > $(SCAN_DIR)/cells/sequential_$$vt.v; \
	done
	@failed=0; \
	$(call scan_level,rqb_bank,$(SCAN_BANK_ODB),,$(SCAN_BANK_NETLIST)); \
	$(call scan_level,rqb_top,$(SCAN_TOP_ODB),$(SCAN_DIR)/rqb_bank.chains,$(SCAN_TOP_NETLIST) $(SCAN_BANK_NETLIST)); \
	if [ $$failed -ne 0 ]; then echo "scan-shift: FAIL"; exit 1; fi; echo "scan-shift: PASS"
