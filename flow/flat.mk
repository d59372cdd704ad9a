BUILD_DIR ?= build
FLAT_DIR ?= $(BUILD_DIR)/flat

.PHONY: flat-timing ir-shared

# flat timing of the top with each bank copy, from the sign-off runs of both levels
FLAT_TOP_RUN ?= $(BUILD_DIR)/signoff/rqb_top
FLAT_BANK_RUN ?= $(BUILD_DIR)/signoff/rqb_bank
FLAT_TOP_NETLIST ?= $(FLAT_TOP_RUN)/layout/final.v
FLAT_BANK_NETLIST ?= $(FLAT_BANK_RUN)/layout/final.v
FLAT_TOP_SPEF ?= $(FLAT_TOP_RUN)/parasitics/@CORNER@.spef
FLAT_BANK_SPEF ?= $(FLAT_BANK_RUN)/parasitics/@CORNER@.spef
FLAT_BANKS ?= u_bank0 u_bank1 u_bank2 u_bank3
FLAT_MODES ?= func shift
FLAT_CORNERS ?= SS FF
FLAT_CLOCK_TREE ?= 1
FLAT_UNANNOTATED_MAX ?= 0
FLAT_TIMEOUT ?= 3600
FLAT_VT = $(sort $(shell sed -n 's/^export ASAP7_USE_VT = //p' flow/rqb_top/config.mk flow/rqb_bank/config.mk))
FLAT_MACRO_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_64x256.lib \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib
FLAT_SESSIONS = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)_$(corner)))
FLAT_ENV = FLAT_DIR=$(FLAT_DIR) FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_BANK_NETLIST=$(FLAT_BANK_NETLIST) \
  FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_BANK_SPEF=$(FLAT_BANK_SPEF) FLAT_BANKS='$(FLAT_BANKS)' \
  FLAT_CLOCK_TREE=$(FLAT_CLOCK_TREE) FLAT_UNANNOTATED_MAX=$(FLAT_UNANNOTATED_MAX) FLAT_VT='$(FLAT_VT)' \
  FLAT_MACRO_LIBS='$(FLAT_MACRO_LIBS)'

# One session for each mode and corner, side by side with one thread each. With both corners in one
# session, the timer would mix their clock latencies.
flat-timing:
	@mkdir -p $(FLAT_DIR)
	@pids=; for session in $(FLAT_SESSIONS); do \
	  $(FLAT_ENV) FLAT_MODE=$${session%_*} FLAT_CORNER=$${session#*_} timeout $(FLAT_TIMEOUT) \
	    sta -no_init -no_splash -exit flow/scripts/flat_timing.tcl > $(FLAT_DIR)/$$session.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	status=0; set -- $(FLAT_SESSIONS); \
	for pid in $$pids; do \
	  log=$(FLAT_DIR)/$$1.log; wait $$pid; code=$$?; \
	  grep -E '^(flat |fail:)' $$log; \
	  if [ $$code -ne 0 ]; then \
	    status=1; grep -q '^fail:' $$log || { tail -n 5 $$log; echo "fail: flat $$1: stopped ($$code), see $$log"; }; \
	  fi; \
	  shift; \
	done; \
	exit $$status

# static drop of each rail, the bank's and the top's added, from the sign-off runs of both levels
IR_BANK_REPORT ?= $(FLAT_BANK_RUN)/report.json
IR_TOP_REPORT ?= $(FLAT_TOP_RUN)/report.json
IR_RAIL_PCT ?= 3

ir-shared:
	@IR_BANK_REPORT=$(IR_BANK_REPORT) IR_TOP_REPORT=$(IR_TOP_REPORT) IR_RAIL_PCT=$(IR_RAIL_PCT) \
	  tclsh flow/scripts/ir_shared.tcl
