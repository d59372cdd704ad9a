# every result is rebuilt from committed files; build/ may be a link to a cache folder
SHELL := /bin/bash
THREADS ?= 4
export NUM_CORES := $(THREADS)

.PHONY: all lock ci ci-function-top ci-function-bank ci-early-bank ci-early-top ci-place
all: handoff

include model/model.mk
include tb/bench.mk
include tb/checks.mk
include flow/flow.mk
include flow/flat.mk

lock:
	signoff lock

# continuous integration: the function checks of both levels, the bank through global placement with
# its checks and on to legal placement for the floorplan check, the four-state reset simulation, the ring
# reset tearing simulation, the proof of the crossbar's grant selection, and early sign-off of both levels;
# the parts run side by side
ci:
	$(MAKE) --no-print-directory -j 3 ci-function-top ci-function-bank ci-place
	$(MAKE) --no-print-directory reset-x
	$(MAKE) --no-print-directory ring-reset-tear
	$(MAKE) --no-print-directory grant-proof
	$(MAKE) --no-print-directory -j 2 ci-early-bank ci-early-top

ci-function-top:
	signoff run signoff/rqb_top.toml -j 4 --only lock,design,bench,coverage,mutants --out build/ci/function_top

ci-function-bank:
	signoff run signoff/rqb_bank.toml -j 4 --only lock,design,bench,coverage,mutants --out build/ci/function_bank

ci-place:
	$(MAKE) --no-print-directory ci-flow bank-place top-synth
	$(MAKE) --no-print-directory -f flow/flow.mk FLOW_LEVEL=rqb_bank level-check

ci-early-bank: ci-place
	signoff run signoff/rqb_bank.toml -j 4 --early build/rqb_bank/3_1_global_place.odb --out build/ci/early_bank

ci-early-top: ci-place
	signoff run signoff/rqb_top.toml -j 4 --early build/rqb_top/synth/1_2_yosys.v --out build/ci/early_top

# the pictures in doc/images, scaled from the placement pictures of the last top and bank runs, and
# pictures of the finished levels where they exist
.PHONY: images
images:
	convert $(BUILD_DIR)/rqb_top/reports/place.png -resize 800x400 doc/images/layout.png
	convert $(BUILD_DIR)/rqb_bank/reports/place.png -resize 341x452 doc/images/bank_place.png
	for level in rqb_bank rqb_top; do \
	  if [ -f $(BUILD_DIR)/$$level/6_final.odb ]; then \
	    QT_QPA_PLATFORM=offscreen $(MAKE) --no-print-directory -f flow/flow.mk FLOW_LEVEL=$$level level-run \
	      OPENROAD='openroad -gui' SCRIPT=flow/scripts/final_image.tcl > $(BUILD_DIR)/$$level/logs/final_image.log 2>&1 \
	      || { tail -5 $(BUILD_DIR)/$$level/logs/final_image.log; exit 1; }; \
	  fi; \
	done
	if [ -f $(BUILD_DIR)/rqb_bank/reports/final.png ]; then \
	  convert $(BUILD_DIR)/rqb_bank/reports/final.png -resize 341x452 doc/images/bank_final.png; fi
	if [ -f $(BUILD_DIR)/rqb_top/reports/final.png ]; then \
	  convert $(BUILD_DIR)/rqb_top/reports/final.png -resize 800x400 doc/images/top_final.png; fi

# sign-off of both levels from a clean checkout: the flow to GDS, the command at each level, then the
# project's own checks of what it does not measure; every part runs, and any failure fails the target
.PHONY: signoff
signoff: handoff
	@failed=0; \
	signoff run signoff/rqb_bank.toml -j $(THREADS) -D build=$(BUILD_DIR) --out $(BUILD_DIR)/signoff/rqb_bank || failed=1; \
	signoff run signoff/rqb_top.toml -j $(THREADS) -D build=$(BUILD_DIR) --out $(BUILD_DIR)/signoff/rqb_top || failed=1; \
	$(MAKE) --no-print-directory check-floorplan || failed=1; \
	$(MAKE) --no-print-directory reset-x || failed=1; \
	$(MAKE) --no-print-directory ring-reset-tear || failed=1; \
	$(MAKE) --no-print-directory grant-proof || failed=1; \
	$(MAKE) --no-print-directory scan-shift SCAN_BANK_ODB=$(BUILD_DIR)/rqb_bank/6_final.odb \
	  SCAN_TOP_ODB=$(BUILD_DIR)/rqb_top/6_final.odb || failed=1; \
	$(MAKE) --no-print-directory flat-timing || failed=1; \
	$(MAKE) --no-print-directory ir-shared || failed=1; \
	$(MAKE) --no-print-directory handoff-sdc || failed=1; \
	if [ $$failed -ne 0 ]; then echo "signoff: some parts failed, see above"; exit 1; fi
