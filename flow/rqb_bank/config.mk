export DESIGN_NAME = rqb_bank
export DESIGN_NICKNAME = rqb_bank
export PLATFORM = asap7
export DESIGN_JSON = designs/rqb_bank.json

# synthesis
export VERILOG_FILES = $(addprefix $(CURDIR)/,$(shell jq -r '.files[]' $(CURDIR)/$(DESIGN_JSON)))
export SDC_FILE = $(CURDIR)/constraints/rqb_bank.sdc
export SYNTH_HDL_FRONTEND = slang
export ABC_CLOCK_PERIOD_IN_PS = 1000
# Without the platform's adder map, ABC builds the counters and timers for speed: the half-adder ripple
# chains of the map made the 16-bit ones the slowest paths.
export ADDER_MAP_FILE =
export CORNER = WC
# LVT gives the flops and clock buffers; SLVT is kept for the few gates that need it.
export ASAP7_USE_VT = LVT RVT SLVT
# DFFHQx4 has no scan twin; the platform's list is repeated because it is passed on make's command line.
export SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
export ADDITIONAL_LEFS = $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_64x256.lib

# macros and views for the own stages
export FLOW_MACRO_LEFS = $(ADDITIONAL_LEFS)
export FLOW_MACRO_LIBS = $(ADDITIONAL_LIBS)

# floorplan
export FLOORPLAN_UTIL = 54
export MACRO_HALO = 2
# Channel between the two macro columns, which all 2,080 macro pins face: it holds the write fan-out, the
# read select and the macro input hold buffers, and its mouth takes the port wires on M3 and M5.
export MACRO_CHANNEL = 20

# power grid and the top's M6 bands
export M6_BAND_PERIOD = 10.8

# scan: clock and scan port of each chain
export SCAN_CHAINS = core_clk 0 core_clk 1 core_clk 2 core_clk 3 ring_clk 4
export SCAN_BLOCKS =
export SCAN_STRIP = 10

# placement
export PLACE_DENSITY = 0.45
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M6

# clock tree
export CTS_BUFFER = BUFx12f_ASAP7_75t_L
export CTS_CLUSTER_SIZE = 20
export CTS_CLUSTER_DIAMETER = 40
# A margin of 30 ps (run bank-7) moved the extracted setup miss from -21.6 to -6.7 ps but left hold at
# -18.0 ps and a hold cell's output over the slew limit.
export SETUP_SLACK_MARGIN = 10
# The fast corner keeps 10 ps of hold in hand for the step from estimated to extracted parasitics and the
# few picoseconds more that flat timing finds inside a block. At 20 ps, 1,600 more scan inputs took buffers.
export HOLD_SLACK_MARGIN = 10

# routing
# The wires of 1,040 macro pins leave each ring's channel southward on M3 and M5 alone, so those keep
# most of their capacity. With the platform's 0.25 on every layer, global routing overflowed at the
# channel mouths.
export ROUTE_LAYER_ADJUSTMENTS = M2 0.15 M3 0.1 M4 0.15 M5 0.1 M6 0.15
# The repair stage routes every signal net again, so this route only needs to settle. Past 30 passes the
# router kept two spacing faults at a supply strap and each pass took about 8 minutes (run bank-11).
export DETAILED_ROUTE_END_ITERATION = 30
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# fill and layout
export TAP_CELL = TAPCELL_ASAP7_75t_L
# the filler needs cells of each threshold voltage's implant
export FILL_CELLS = $(foreach vt,$(patsubst %VT,%,$(ASAP7_USE_VT)),$(addsuffix _ASAP7_75t_$(vt),FILLERxp5 FILLER \
  DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10))
# fakeram7_64x256 ships without a layout
export GDS_ALLOW_EMPTY = fakeram.*
export FLOW_MACRO_GDS =
