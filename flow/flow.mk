SHELL := /bin/bash
NUM_CORES ?= 4
export NUM_CORES
OPENROAD ?= openroad
FLOW_MAKE = $(MAKE) --no-print-directory -f flow/flow.mk
# results of every level go under BUILD_DIR; a second folder keeps a side run apart
BUILD_DIR ?= build
export BUILD_DIR

.PHONY: bank-synth bank-floorplan bank-global-place bank-place bank-cts bank-route bank-eco bank-eco-vt bank-hold-routed bank-hold-routed-vt bank-final bank-views
.PHONY: top-synth top-floorplan top-global-place top-place top-cts top-route top-eco top-vt top-hold top-hold-vt top-hold-routed top-hold-routed-vt top-final
.PHONY: ci-flow check-floorplan

bank-synth:
	@$(FLOW_MAKE) FLOW_LEVEL=rqb_bank level-synth

bank-floorplan: bank-synth
	@$(FLOW_MAKE) FLOW_LEVEL=rqb_bank level-floorplan

bank-global-place: bank-floorplan
	@$(FLOW_MAKE) FLOW_LEVEL=rqb_bank level-global-place

bank-place: bank-global-place
	@$(FLOW_MAKE) FLOW_LEVEL=rqb_bank level-place

bank-cts: bank-place
	@$(FLOW_MAKE) FLOW_LEVEL=rqb_bank level-cts

bank-route: bank-cts
	@$(FLOW_MAKE) FLOW_LEVEL=rqb_bank level-route

bank-eco: bank-route
	@$(FLOW_MAKE) FLOW_LEVEL=rqb_bank level-eco

bank-eco-vt: bank-eco
	@$(FLOW_MAKE) FLOW_LEVEL=rqb_bank level-eco-vt

bank-hold-routed: bank-eco-vt
	@$(FLOW_MAKE) FLOW_LEVEL=rqb_bank level-bank-hold-routed

# threshold-voltage swaps again, on the routed hold stage's new route
bank-hold-routed-vt: bank-hold-routed
	@$(FLOW_MAKE) FLOW_LEVEL=rqb_bank level-hold-routed-vt

bank-final: bank-hold-routed-vt
	@$(FLOW_MAKE) FLOW_LEVEL=rqb_bank level-finish

bank-views: bank-final
	@$(FLOW_MAKE) FLOW_LEVEL=rqb_bank level-views

top-synth:
	@$(FLOW_MAKE) FLOW_LEVEL=rqb_top level-synth

top-floorplan: top-synth bank-views
	@$(FLOW_MAKE) FLOW_LEVEL=rqb_top level-floorplan

top-global-place: top-floorplan
	@$(FLOW_MAKE) FLOW_LEVEL=rqb_top level-global-place

top-place: top-global-place
	@$(FLOW_MAKE) FLOW_LEVEL=rqb_top level-place

top-cts: top-place
	@$(FLOW_MAKE) FLOW_LEVEL=rqb_top level-cts

top-route: top-cts
	@$(FLOW_MAKE) FLOW_LEVEL=rqb_top level-route

top-eco: top-route
	@$(FLOW_MAKE) FLOW_LEVEL=rqb_top level-eco

# the top's layout takes in the routed bank's
# threshold-voltage swaps on the routed top's extracted parasitics (flow/scripts/eco_vt.tcl)
top-vt: top-route
	@$(FLOW_MAKE) FLOW_LEVEL=rqb_top level-vt

# hold repair by delay cells at the failing endpoints, with a new route (flow/scripts/eco_hold.tcl)
top-hold: top-vt
	@$(FLOW_MAKE) FLOW_LEVEL=rqb_top level-hold

# threshold-voltage swaps again, on the hold stage's new route
top-hold-vt: top-hold
	@$(FLOW_MAKE) FLOW_LEVEL=rqb_top level-hold-vt

# delay cells at the endpoints that are still failing on that route, or on their paths, with the clock wires
# kept and the other nets routed again (flow/scripts/eco_hold_routed.tcl), and swaps again after it
top-hold-routed: top-hold-vt
	@$(FLOW_MAKE) FLOW_LEVEL=rqb_top level-hold-routed

top-hold-routed-vt: top-hold-routed
	@$(FLOW_MAKE) FLOW_LEVEL=rqb_top level-hold-routed-vt

top-final: top-hold-routed-vt bank-final
	@$(FLOW_MAKE) FLOW_LEVEL=rqb_top level-finish

# the bank through global placement, held to its constraints, supplies and macro placement
ci-flow: bank-global-place
	@$(FLOW_MAKE) FLOW_LEVEL=rqb_bank level-ci

# the placed levels against the floorplan and scan targets
check-floorplan:
	@$(FLOW_MAKE) FLOW_LEVEL=rqb_bank level-check; bank=$$?; $(FLOW_MAKE) FLOW_LEVEL=rqb_top level-check && exit $$bank

# levels whose clock tree is balanced by groups of sinks after the tree builder, and whose scan chains are then
# stitched again leaf by leaf (flow/scripts/balance.tcl, flow/scripts/scan_order.tcl)
CTS_BALANCE_LEVELS = rqb_top
# levels repaired on extracted parasitics after routing (flow/scripts/eco.tcl). The top takes
# threshold-voltage swaps (flow/scripts/eco_vt.tcl) and then delay cells for hold with a new route
# (flow/scripts/eco_hold.tcl); its repair stage with a new route of every net (flow/scripts/eco_top.tcl,
# make top-eco) is kept for its records but is not on the way to the top's GDS.
ECO_LEVELS = rqb_bank
# levels without hold repair on global-route parasitics
ROUTE_HOLD_SKIP_LEVELS = rqb_top
# levels whose route stage reads its constraints again on the global route's parasitics, so that the ports'
# budgets count from the register that sign-off takes as nearest the mean clock arrival, and whose setup
# repair there keeps every buffer (flow/scripts/route.tcl). The bank keeps the form that made bank-8.
ROUTE_CONSTRAINTS_ON_GRT_LEVELS = rqb_top
ROUTE_KEEP_BUFFERS_LEVELS = rqb_top

ifdef FLOW_LEVEL
export CTS_BALANCE = $(if $(filter $(FLOW_LEVEL),$(CTS_BALANCE_LEVELS)),1)
export ROUTE_HOLD_REPAIR = $(if $(filter $(FLOW_LEVEL),$(ROUTE_HOLD_SKIP_LEVELS)),0,1)
export ROUTE_CONSTRAINTS_ON_GRT = $(if $(filter $(FLOW_LEVEL),$(ROUTE_CONSTRAINTS_ON_GRT_LEVELS)),1,0)
export ROUTE_SETUP_KEEP_BUFFERS = $(if $(filter $(FLOW_LEVEL),$(ROUTE_KEEP_BUFFERS_LEVELS)),1,0)
FLOW_CONFIG ?= flow/$(FLOW_LEVEL)/config.mk
include $(FLOW_CONFIG)
export FLOW_LEVEL

# The top's detailed routing stops after eleven passes (the router counts them from 0, so the last is
# number 10), fewer than its configuration gives. Beside the bank pin
# fields it converged too slowly to end within a working day (run top-8), and a route with violations left
# still goes on to finishing and sign-off, where they are counted.
# The repair stage routes every net again from its own global route, with more passes. At the bank, one
# spacing fault to a supply via stack stayed from the 39th pass on, and passes past the 40th took 7 to
# 10 minutes each (run bank-11), so the stage stops at 40 and leaves what remains to sign-off.
ifeq ($(FLOW_LEVEL),rqb_top)
DETAILED_ROUTE_END_ITERATION = 10
ECO_ROUTE_END_ITERATION = 16
else
ECO_ROUTE_END_ITERATION = 40
endif
export ECO_ROUTE_END_ITERATION

.PHONY: level-synth level-floorplan level-global-place level-place level-cts level-route level-eco level-vt level-hold
.PHONY: level-hold-vt level-hold-routed level-hold-routed-vt level-eco-vt level-bank-hold-routed
.PHONY: level-finish level-views
.PHONY: level-ci level-check level-run

LEVEL_DIR = $(BUILD_DIR)/$(FLOW_LEVEL)
SYNTH_DIR = $(LEVEL_DIR)/synth
NETLIST = $(SYNTH_DIR)/1_2_yosys.v
SDC = constraints/$(FLOW_LEVEL).sdc
LEVEL_FILES = $(FLOW_CONFIG) flow/scripts/load.tcl $(SDC)
export FLOW_NETLIST = $(NETLIST)
export FLOW_SDC = $(SDC)
export FLOW_DIR = $(LEVEL_DIR)

# A stage runs again only when the content of its inputs changes: the hash of its inputs is kept beside
# its output, and a stage whose output exists with the same hash is skipped.
# $(call stage,NAME,INPUTS,OUTPUT,COMMAND)
define stage
	@mkdir -p $(LEVEL_DIR)/logs $(LEVEL_DIR)/reports
	@set -o pipefail; hash=$$(sha256sum $(2) | sha256sum | cut -c1-32) || exit 1; \
	if [ -f $(3) ] && [ "$$hash" = "$$(cat $(3).hash 2>/dev/null)" ]; then \
	  echo "$(FLOW_LEVEL) $(1): up to date"; \
	else \
	  rm -f $(3).hash; \
	  echo "$(FLOW_LEVEL) $(1): running, log in $(LEVEL_DIR)/logs/$(1).log"; \
	  start=$$(date +%s); \
	  if ! ( $(4) ) > $(LEVEL_DIR)/logs/$(1).log 2>&1; then \
	    tail -n 40 $(LEVEL_DIR)/logs/$(1).log; echo "$(FLOW_LEVEL) $(1): failed"; exit 1; \
	  fi; \
	  echo "$$hash" > $(3).hash; \
	  echo "$(FLOW_LEVEL) $(1): done in $$(( $$(date +%s) - start )) s"; \
	fi
endef

run_openroad = $(OPENROAD) -exit -no_init -threads $(NUM_CORES) flow/scripts/$(1)

# synthesis
# ORFS decides by dates, so its results are cleared whenever the hashed inputs change. Only the netlist is
# made: the top's would not load into a database before the bank's abstract exists.
RTL_FILES = $(shell jq -r '.files[]' $(DESIGN_JSON))
ORFS_SYNTH = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_CONFIG) \
  WORK_HOME=$(abspath $(SYNTH_DIR)) RESULTS_DIR=$(abspath $(SYNTH_DIR)) LOG_DIR=$(abspath $(SYNTH_DIR))/logs \
  OBJECTS_DIR=$(abspath $(SYNTH_DIR))/objects REPORTS_DIR=$(abspath $(SYNTH_DIR))/reports \
  DONT_USE_CELLS='$(SYNTH_DONT_USE)'

# The synthesis settings are written out, so that other settings of the level leave the netlist alone.
SYNTH_SETTINGS = DESIGN_NAME VERILOG_FILES SYNTH_HDL_FRONTEND SYNTH_BLACKBOXES SYNTH_CANONICALIZE_TCL \
  ABC_CLOCK_PERIOD_IN_PS ADDER_MAP_FILE CORNER ASAP7_USE_VT SYNTH_DONT_USE ADDITIONAL_LEFS ADDITIONAL_LIBS
define newline


endef

level-synth:
	@mkdir -p $(LEVEL_DIR)
	@printf '%s\n' $(foreach name,$(SYNTH_SETTINGS),'$(name) = $($(name))') > $(LEVEL_DIR)/synth.settings
	$(call stage,synth,$(RTL_FILES) $(DESIGN_JSON) $(LEVEL_DIR)/synth.settings $(SDC) $(SYNTH_CANONICALIZE_TCL),$(NETLIST),\
	  rm -rf $(SYNTH_DIR) && $(ORFS_SYNTH) $(abspath $(NETLIST)))

# own OpenROAD stages
level-floorplan:
	$(call stage,floorplan,$(NETLIST) $(FLOORPLAN_INPUTS) $(LEVEL_FILES) flow/scripts/floorplan_$(FLOW_LEVEL).tcl \
	  flow/scripts/pdn_$(FLOW_LEVEL).tcl flow/scripts/outline.tcl flow/scripts/scan_swap.tcl,\
	  $(LEVEL_DIR)/2_floorplan.odb,$(call run_openroad,floorplan_$(FLOW_LEVEL).tcl))

level-global-place:
	$(call stage,global_place,$(LEVEL_DIR)/2_floorplan.odb $(LEVEL_FILES) flow/scripts/global_place.tcl \
	  flow/scripts/scan_stitch.tcl flow/scripts/netlist.tcl flow/scripts/port_cones.tcl,$(LEVEL_DIR)/3_1_global_place.odb,\
	  $(call run_openroad,global_place.tcl))

# The pictures come from an offscreen GUI session.
level-place:
	$(call stage,place,$(LEVEL_DIR)/3_1_global_place.odb $(LEVEL_FILES) flow/scripts/place.tcl \
	  flow/scripts/report_timing.tcl flow/scripts/image.tcl,$(LEVEL_DIR)/3_place.odb,\
	  $(call run_openroad,place.tcl) && QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init -gui \
	  -threads $(NUM_CORES) flow/scripts/image.tcl)

level-cts:
	$(call stage,cts,$(LEVEL_DIR)/3_place.odb $(LEVEL_FILES) flow/scripts/cts.tcl flow/scripts/clock.tcl \
	  flow/scripts/stage_report.tcl $(if $(CTS_BALANCE),flow/scripts/balance.tcl flow/scripts/scan_order.tcl flow/scripts/netlist.tcl \
	  $(FLOORPLAN_INPUTS)),$(LEVEL_DIR)/4_cts.odb,$(call run_openroad,cts.tcl))

# The global route is kept as 5_1_grt.odb with its guides. Route settings that this file sets rather than the
# level's configuration are written out, so that a change to them runs the stage again.
level-route:
	@mkdir -p $(LEVEL_DIR)
	@printf '%s\n' 'ROUTE_HOLD_REPAIR = $(ROUTE_HOLD_REPAIR)' 'ROUTE_CONSTRAINTS_ON_GRT = $(ROUTE_CONSTRAINTS_ON_GRT)' \
	  'ROUTE_SETUP_KEEP_BUFFERS = $(ROUTE_SETUP_KEEP_BUFFERS)' \
	  'DETAILED_ROUTE_END_ITERATION = $(DETAILED_ROUTE_END_ITERATION)' > $(LEVEL_DIR)/route.settings
	$(call stage,route,$(LEVEL_DIR)/4_cts.odb $(LEVEL_FILES) $(LEVEL_DIR)/route.settings flow/scripts/route.tcl \
	  flow/scripts/stage_report.tcl,$(LEVEL_DIR)/5_route.odb,$(call run_openroad,route.tcl))

# The layout is streamed by KLayout with the platform's script. Its technology file names the LEFs relative to
# the DEF's folder, so a copy is written for each level under the build folder.
PYTHON_EXE ?= python3
CELL_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,$(ASAP7_USE_VT),$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(patsubst %VT,%,$(vt))_1x_220121a.lef)
CELL_GDS = $(foreach vt,$(ASAP7_USE_VT),$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(patsubst %VT,%,$(vt))_220121a.gds)
STREAM = mkdir -p $(LEVEL_DIR)/objects && \
  $(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
  --output $(LEVEL_DIR)/objects/klayout.lyt --lef-files $(CELL_LEFS) $(FLOW_MACRO_LEFS) --reference-dir $(LEVEL_DIR) && \
  GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=$(FLOW_LEVEL) -rd in_def=$(LEVEL_DIR)/6_final.def \
  -rd in_files='$(CELL_GDS) $(FLOW_MACRO_GDS)' -rd seal_file= -rd out_file=$(LEVEL_DIR)/6_final.gds \
  -rd tech_file=$(LEVEL_DIR)/objects/klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py

# Repair on extracted parasitics, for the levels that take it; the others finish from the routed database.
# The top takes threshold-voltage swaps on its route's parasitics, which leave its wires in place, and then
# delay cells for hold with a new route, and swaps again on that route; then delay cells for the endpoints
# still failing, with every wire but the clock wires routed again, and swaps again.
HOLD_VT_DIR = $(LEVEL_DIR)/hold_vt
HOLD_ROUTED_VT_DIR = $(LEVEL_DIR)/hold_routed_vt
ECO_VT_DIR = $(LEVEL_DIR)/eco_vt
ECO_ODB = $(if $(filter $(FLOW_LEVEL),rqb_top $(ECO_LEVELS)),$(HOLD_ROUTED_VT_DIR)/5_3_vt.odb,$(LEVEL_DIR)/5_route.odb)
export FLOW_FINISH_ODB = $(strip $(ECO_ODB))
ECO_SCRIPT = $(if $(filter $(FLOW_LEVEL),rqb_top),eco_top.tcl,eco.tcl)
ECO_SETTINGS = $(LEVEL_DIR)/eco.settings
level-eco:
	@mkdir -p $(LEVEL_DIR)
	@printf '%s\n' 'ECO_ROUTE_END_ITERATION = $(ECO_ROUTE_END_ITERATION)' > $(ECO_SETTINGS)
	$(call stage,eco,$(LEVEL_DIR)/5_route.odb $(LEVEL_FILES) flow/scripts/$(ECO_SCRIPT) $(ECO_SETTINGS),\
	  $(LEVEL_DIR)/5_2_eco.odb,$(call run_openroad,$(ECO_SCRIPT)))

level-vt:
	$(call stage,vt,$(LEVEL_DIR)/5_route.odb $(LEVEL_FILES) flow/scripts/eco_vt.tcl,\
	  $(LEVEL_DIR)/5_3_vt.odb,VT_STEP=extract $(call run_openroad,eco_vt.tcl) && $(call run_openroad,eco_vt.tcl))

# The vt stage's parasitics serve the hold stage too: its swaps leave every wire in place.
level-hold:
	$(call stage,hold,$(LEVEL_DIR)/5_3_vt.odb $(LEVEL_DIR)/5_route.spef $(LEVEL_FILES) flow/scripts/eco_hold.tcl,\
	  $(LEVEL_DIR)/5_4_hold.odb,FLOW_HOLD_INPUT=$(LEVEL_DIR)/5_3_vt.odb FLOW_HOLD_SPEF=$(LEVEL_DIR)/5_route.spef \
	  FLOW_HOLD_OUTPUT=$(LEVEL_DIR)/5_4_hold.odb $(call run_openroad,eco_hold.tcl))

# The hold stage routes every net again, so the swaps made on the route before it are judged again: the vt
# stage's script, unchanged, runs in a folder of its own whose routed database is the hold stage's. In run
# top-15 the hold stage's new route read setup -19.8 ps on 27 endpoints at SS, where top-14's swaps had left
# -8.8 ps on one, and hold -9.5 ps on 24 at FF.
level-hold-vt:
	$(call stage,hold_vt,$(LEVEL_DIR)/5_4_hold.odb $(LEVEL_FILES) flow/scripts/eco_vt.tcl,$(HOLD_VT_DIR)/5_3_vt.odb,\
	  mkdir -p $(HOLD_VT_DIR) && ln -sfn ../5_4_hold.odb $(HOLD_VT_DIR)/5_route.odb && \
	  FLOW_DIR=$(HOLD_VT_DIR) VT_STEP=extract $(call run_openroad,eco_vt.tcl) && \
	  FLOW_DIR=$(HOLD_VT_DIR) $(call run_openroad,eco_vt.tcl))

# The second vt stage's parasitics serve the routed hold stage: its swaps leave every wire in place.
level-hold-routed:
	$(call stage,hold_routed,$(HOLD_VT_DIR)/5_3_vt.odb $(HOLD_VT_DIR)/5_route.spef $(LEVEL_FILES) \
	  flow/scripts/eco_hold_routed.tcl,$(LEVEL_DIR)/5_5_hold_routed.odb,\
	  FLOW_HOLD_INPUT=$(HOLD_VT_DIR)/5_3_vt.odb FLOW_HOLD_SPEF=$(HOLD_VT_DIR)/5_route.spef \
	  FLOW_HOLD_OUTPUT=$(LEVEL_DIR)/5_5_hold_routed.odb $(call run_openroad,eco_hold_routed.tcl))

# The last vt stage of each level aims setup at a margin, repairs slew by swaps, and judges all three
# corners (flow/scripts/eco_vt.tcl has the reasons). Its settings are written out, so that a change runs it
# again.
LAST_VT_SETTINGS = VT_SETUP_TARGET=5 VT_SLEW_REPAIR=1 VT_SETUP_DELAY_CELLS=1 FLOW_CORNERS='slow typical fast'
# At the top, the leaf buffer of two lane output registers that run top-18 clocked 51.7 ps (TT) and 52.2 ps
# (FF) after the mean of the port registers goes to SLVT, 6.7 ps earlier at TT in a side session (run top-20).
TOP_CLOCK_SWAPS = clkbuf_leaf_13_u_batch_former.g_lane[1].out_gated_clk:SL
# The bank's clock swaps are made in its first vt stage (below), so its last one takes none. The last vt
# stage may also take a flip-flop that launches a hold miss one step slower: after the routed hold stage
# no route follows to move the slacks again, and a miss between two adjacent flip-flops has no other cell
# to swap (run bank-15).
HOLD_ROUTED_VT_SETTINGS = $(LAST_VT_SETTINGS) VT_HOLD_REGISTERS=1 $(if $(filter $(FLOW_LEVEL),rqb_top),VT_CLOCK_SWAPS='$(TOP_CLOCK_SWAPS)')
level-hold-routed-vt:
	@mkdir -p $(LEVEL_DIR)
	@printf '%s\n' "$(HOLD_ROUTED_VT_SETTINGS)" > $(LEVEL_DIR)/hold_routed_vt.settings
	$(call stage,hold_routed_vt,$(LEVEL_DIR)/5_5_hold_routed.odb $(LEVEL_FILES) flow/scripts/eco_vt.tcl \
	  $(LEVEL_DIR)/hold_routed_vt.settings,$(HOLD_ROUTED_VT_DIR)/5_3_vt.odb,\
	  mkdir -p $(HOLD_ROUTED_VT_DIR) && ln -sfn ../5_5_hold_routed.odb $(HOLD_ROUTED_VT_DIR)/5_route.odb && \
	  FLOW_DIR=$(HOLD_ROUTED_VT_DIR) VT_STEP=extract $(call run_openroad,eco_vt.tcl) && \
	  FLOW_DIR=$(HOLD_ROUTED_VT_DIR) $(HOLD_ROUTED_VT_SETTINGS) $(call run_openroad,eco_vt.tcl))

# The bank takes the same swaps on its repair stage's route (run bank-9), and first takes the clock gate of
# its write port registers and four of their leaf buffers, with the buffer that drives those, to faster
# versions (run bank-10): the four leaves clocked their 68 registers about 45 ps after the gate's other ten.
BANK_CLOCK_SWAPS = u_write.u_port_gate.u_icg:L clkbuf_1_0__f_u_write.port_clk:SL \
  clkbuf_leaf_9_u_write.port_clk:SL clkbuf_leaf_10_u_write.port_clk:SL clkbuf_leaf_11_u_write.port_clk:SL \
  clkbuf_leaf_12_u_write.port_clk:SL
ECO_VT_SETTINGS = $(LAST_VT_SETTINGS) VT_CLOCK_SWAPS='$(BANK_CLOCK_SWAPS)'
level-eco-vt:
	@mkdir -p $(LEVEL_DIR)
	@printf '%s\n' "$(ECO_VT_SETTINGS)" > $(LEVEL_DIR)/eco_vt.settings
	$(call stage,eco_vt,$(LEVEL_DIR)/5_2_eco.odb $(LEVEL_FILES) flow/scripts/eco_vt.tcl \
	  $(LEVEL_DIR)/eco_vt.settings,$(ECO_VT_DIR)/5_3_vt.odb,\
	  mkdir -p $(ECO_VT_DIR) && ln -sfn ../5_2_eco.odb $(ECO_VT_DIR)/5_route.odb && \
	  FLOW_DIR=$(ECO_VT_DIR) VT_STEP=extract $(call run_openroad,eco_vt.tcl) && \
	  FLOW_DIR=$(ECO_VT_DIR) $(ECO_VT_SETTINGS) $(call run_openroad,eco_vt.tcl))

# After its vt stage the bank takes the routed hold stage's script as an ECO of its routed database
# (settings in flow/scripts/eco_hold_routed.tcl): slew repair and a buffer on each long net still over the
# limit, delay cells within 5 ps, cells within 10 um of a new one free to move, and every net but the clock
# nets routed again.
# Run bank-11's repair stage left 1 endpoint at -21.3 ps at FF and 9 pins over the slew limit at SS. The
# stage's new route moves hold again (run bank-12: -12.9 ps at SS on one scan input), so the bank then takes
# the last vt stage, as the top does (level-hold-routed-vt).
BANK_HOLD_ROUTED_SETTINGS = FLOW_CORNERS='slow typical fast' HOLD_ROUTED_SLEW=1 \
  HOLD_ROUTED_REACH=10 HOLD_ROUTED_PADDING=0 HOLD_ROUTED_TARGET=5 HOLD_ROUTED_END_ITERATION=$(ECO_ROUTE_END_ITERATION)
level-bank-hold-routed:
	@mkdir -p $(LEVEL_DIR)
	@printf '%s\n' "$(BANK_HOLD_ROUTED_SETTINGS)" > $(LEVEL_DIR)/hold_routed.settings
	$(call stage,hold_routed,$(ECO_VT_DIR)/5_3_vt.odb $(ECO_VT_DIR)/5_route.spef $(LEVEL_FILES) \
	  flow/scripts/eco_hold_routed.tcl $(LEVEL_DIR)/hold_routed.settings,$(LEVEL_DIR)/5_5_hold_routed.odb,\
	  FLOW_HOLD_INPUT=$(ECO_VT_DIR)/5_3_vt.odb FLOW_HOLD_SPEF=$(ECO_VT_DIR)/5_route.spef \
	  FLOW_HOLD_OUTPUT=$(LEVEL_DIR)/5_5_hold_routed.odb \
	  $(BANK_HOLD_ROUTED_SETTINGS) $(call run_openroad,eco_hold_routed.tcl))

level-finish:
	$(call stage,finish,$(ECO_ODB) $(LEVEL_FILES) flow/scripts/finish.tcl flow/scripts/stage_report.tcl \
	  $(FLOW_MACRO_GDS),$(LEVEL_DIR)/6_final.gds,$(call run_openroad,finish.tcl) && $(STREAM))

# One session a corner: with several corners loaded, every view would take the slow clock-to-output.
level-views:
	$(call stage,views,$(LEVEL_DIR)/6_final.odb $(LEVEL_DIR)/6_final.spef $(LEVEL_FILES) flow/scripts/views.tcl,\
	  $(LEVEL_DIR)/views/$(FLOW_LEVEL).lef,\
	  for corner in slow fast typical; do FLOW_VIEW_CORNER=$$corner $(call run_openroad,views.tcl) || exit 1; done)

# checks
run_check = $(1) $(call run_openroad,$(2)) > $(LEVEL_DIR)/logs/$(3).log 2>&1; status=$$?; \
  grep -E '^(check|open|fail)' $(LEVEL_DIR)/logs/$(3).log; \
  if [ $$status -ne 0 ]; then tail -n 5 $(LEVEL_DIR)/logs/$(3).log; exit 1; fi

level-ci:
	@mkdir -p $(LEVEL_DIR)/logs
	@$(call run_check,FLOW_CHECK=supplies,ci_checks.tcl,ci_supplies)
	@$(call run_check,FLOW_CHECK=func,ci_checks.tcl,ci_func)
	@$(call run_check,FLOW_CHECK=shift,ci_checks.tcl,ci_shift)

level-check:
	@mkdir -p $(LEVEL_DIR)/logs
	@$(call run_check,,check_floorplan.tcl,check_floorplan)

# analysis in the level's settings: make -f flow/flow.mk FLOW_LEVEL=rqb_top level-run SCRIPT=file.tcl
level-run:
	$(OPENROAD) -exit -no_init -threads $(NUM_CORES) $(SCRIPT)
endif

# static drop trial of the top's grid and bumps on its placed database, for sizing them ahead of sign-off
.PHONY: grid-trial
grid-trial:
	tclsh flow/scripts/bumps.tcl 401.76 200.88 > $(BUILD_DIR)/rqb_top/reports/bumps.txt
	for rail in VDD VSS; do \
	  TRIAL_NET=$$rail TRIAL_PDN=flow/scripts/pdn_rqb_top.tcl TRIAL_POINTS=$(BUILD_DIR)/rqb_top/reports/bumps.txt \
	    $(FLOW_MAKE) FLOW_LEVEL=rqb_top level-run SCRIPT=flow/scripts/grid_trial.tcl \
	    > $(BUILD_DIR)/rqb_top/logs/grid_trial_$$rail.log 2>&1 || { tail -5 $(BUILD_DIR)/rqb_top/logs/grid_trial_$$rail.log; exit 1; }; \
	  grep -A 12 'IR report' $(BUILD_DIR)/rqb_top/logs/grid_trial_$$rail.log | grep -E 'Net|Worstcase IR|Percentage'; \
	done

# hand-off views of both levels: layout, abstract, timing models, netlist, parasitics and constraints
.PHONY: handoff
HANDOFF_DIR = $(BUILD_DIR)/handoff
handoff: bank-views top-final
	@mkdir -p $(HANDOFF_DIR)
	cp $(BUILD_DIR)/rqb_bank/views/rqb_bank.lef $(BUILD_DIR)/rqb_bank/views/rqb_bank_*.lib $(HANDOFF_DIR)/
	for level in rqb_bank rqb_top; do \
	  for kind in gds v spef odb; do cp $(BUILD_DIR)/$$level/6_final.$$kind $(HANDOFF_DIR)/$$level.$$kind || exit 1; done; \
	done
	@ls $(HANDOFF_DIR)

# hand-off constraints of each level, mode and corner, read on the parasitics of the level's sign-off run
# and checked against the reference registers that it used
HANDOFF_SIGNOFF_DIR ?= $(BUILD_DIR)/signoff
.PHONY: handoff-sdc
handoff-sdc:
	@mkdir -p $(HANDOFF_DIR)
	@failed=0; \
	for level in rqb_bank rqb_top; do \
	  for mode in func shift; do \
	    for corner in SS TT FF; do \
	      log=$(HANDOFF_DIR)/$${level}_$${mode}_$$corner.sdc.log; \
	      HANDOFF_DIR=$(abspath $(HANDOFF_DIR)) HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner \
	        HANDOFF_SIGNOFF_RUN=$(abspath $(HANDOFF_SIGNOFF_DIR))/$$level \
	        $(MAKE) --no-print-directory -f flow/flow.mk FLOW_LEVEL=$$level NUM_CORES=1 level-run \
	        SCRIPT=flow/scripts/handoff_sdc.tcl > $$log 2>&1; code=$$?; \
	      grep -E '^(handoff|fail:)' $$log; \
	      if [ $$code -ne 0 ]; then failed=1; grep -q '^fail:' $$log || { tail -n 5 $$log; echo "fail: handoff $$level $$mode $$corner: stopped ($$code)"; }; fi; \
	    done; \
	  done; \
	done; \
	exit $$failed
