export DESIGN_NAME = rqb_top
export DESIGN_NICKNAME = rqb_top
export PLATFORM = asap7
export DESIGN_JSON = design.json

# synthesis, with the bank partition as a black box
export VERILOG_FILES = $(addprefix $(CURDIR)/,$(shell jq -r '.files[]' $(CURDIR)/$(DESIGN_JSON)))
export SDC_FILE = $(CURDIR)/constraints/rqb_top.sdc
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES = rqb_bank
export SYNTH_CANONICALIZE_TCL = $(CURDIR)/flow/scripts/synth_unparameterize.tcl
export ABC_CLOCK_PERIOD_IN_PS = 1000
# Without the platform's adder map, ABC builds the counters and timers for speed: the half-adder ripple
# chains of the map made the 16-bit ones the slowest paths.
export ADDER_MAP_FILE =
export CORNER = WC
# LVT gives the flops and clock buffers; SLVT is kept for the few gates that need it.
export ASAP7_USE_VT = LVT RVT SLVT
# DFFHQx4 has no scan twin; the platform's list is repeated because it is passed on make's command line.
export SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
export ADDITIONAL_LEFS = $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef
# The bank's ring macro is read too, so that the black-boxed bank's sources elaborate.
export ADDITIONAL_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_64x256.lib

# macros and views for the own stages: the bank's abstract and its timing model at each corner
BANK_VIEWS = $(abspath $(BUILD_DIR))/rqb_bank/views
export FLOW_MACRO_LEFS = $(ADDITIONAL_LEFS) $(BANK_VIEWS)/rqb_bank.lef
export FLOW_MACRO_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib $(BANK_VIEWS)/rqb_bank_@CORNER@.lib
FLOORPLAN_INPUTS = $(BANK_VIEWS)/rqb_bank.lef $(BANK_VIEWS)/rqb_bank_slow.lib $(BANK_VIEWS)/rqb_bank_fast.lib

# floorplan
export FLOORPLAN_UTIL = 48
export FLOORPLAN_ASPECT = 2.0
export MACRO_HALO = 2
# Plain channels between the banks: the two halos and one more micron.
export BANK_CHANNEL = 5.4
# The table row ends this far from the east edge, for the result lanes' logic.
export TABLE_EAST_GAP = 30
export TABLE_CHANNEL = 8

# power grid
export M7_STRAP_PITCH = 5.4

# scan: clock and scan port of each chain, then the banks that each chain runs through
export SCAN_CHAINS = core_clk 0 core_clk 1 core_clk 2 core_clk 3 ring_clk 4
export SCAN_BLOCKS = u_bank0 u_bank1 u_bank2 u_bank3
export SCAN_STRIP = 10

# placement
# At 0.58 the top's setup at global route was -90.0 ps, and at 0.52 -13.0 ps (run top-9 and its side run).
export PLACE_DENSITY = 0.52
# Partial blockages (x1 y1 x2 y2 in um, then the density each allows in %) south of each boundary between two
# banks, where one bank's read pins meet the next bank's write pins (flow/scripts/floorplan_rqb_top.tcl). Up to
# top-10 most violations lay at the first boundary, and in top-11, with only that one held, at the second
# (376 of 516); the third had 16 and is held less. In top-12 the router's violations lay in the lane column
# beside the ready ports (44 of 121), where the handshake's cones are gathered (flow/scripts/port_cones.tcl),
# and at the south edge by the result ports near x 67 um (26), in the edge row at 76% to 86% of cell area
# against about 65% around: a fourth patch over the cones' square and a fifth along that edge row. In top-27
# the route stage left 30 of its 49 violations, and the hold stage 60 of its 75, in the lane column beside the
# last bank's south-east corner (x 355 to 385 um, y 62 to 100 um), where the leaf buffers of lane 0's entry
# gates lay within 8 um of each other: a sixth patch there. The patches follow the outline of the RTL with the
# shared result store (419.580 x 209.790 um): the bank row's south edge at y 93.12 um, the ready ports at
# y 141.1 um on the east edge.
export PATCH_BLOCKAGE = 50 58.64 130 91.64 50  144 58.64 224 91.64 50  237 58.64 317 91.64 60  403.28 133 419.04 149 50 \
  40 0 110 6 60  355 70.64 385 108.64 50
# a tie cell beside each tie load (flow/scripts/global_place.tcl), and the test mode port buffered and its net
# repaired for slew (flow/scripts/place.tcl)
export TIE_SEPARATION = 0.5
export TEST_MODE_PORT = scan_mode
# the lane handshake's logic, gathered beside the ready ports, at a quarter of the square's area
export PORT_CONES = trv0_ray_ready trv1_ray_ready
export PORT_CONE_DENSITY = 25
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# clock tree
export CTS_BUFFER = BUFx12f_ASAP7_75t_L
export CTS_CLUSTER_SIZE = 20
export CTS_CLUSTER_DIAMETER = 40
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 10
# Input hold is repaired against data this much earlier, in ps (constraints/rqb_top.sdc). At 50 the tree
# stage's hold cells on the quadrant inputs took setup to -73 ps at SS, where they are three times slower.
export INPUT_HOLD_MARGIN = 25

# routing
# With 0.25 on every layer, global routing still overflowed after 25 rounds of rerouting (run top-7);
# the bank's figures left none.
export ROUTE_LAYER_ADJUSTMENTS = M2 0.15 M3 0.1 M4 0.15 M5 0.1 M6 0.15 M7 0.1
export DETAILED_ROUTE_END_ITERATION = 64
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# fill and layout
export TAP_CELL = TAPCELL_ASAP7_75t_L
# the filler needs cells of each threshold voltage's implant
export FILL_CELLS = $(foreach vt,$(patsubst %VT,%,$(ASAP7_USE_VT)),$(addsuffix _ASAP7_75t_$(vt),FILLERxp5 FILLER \
  DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10))
# the SRAM and table macros ship without a layout
export GDS_ALLOW_EMPTY = fake.*
export FLOW_MACRO_GDS = $(abspath $(BUILD_DIR))/rqb_bank/6_final.gds
