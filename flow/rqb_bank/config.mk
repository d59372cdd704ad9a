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
# The top's 2:1 outline sets the height: its own cells at 48% of its free area need a top about 249 um
# tall, which leaves (249 - 1.08 - 10) / 2 um, on the 2.16 um row grid, for each bank row.
export FLOORPLAN_HEIGHT = 118.8
export MACRO_HALO = 2
# Channel between the two halves of a ring, for their pins, input hold buffers and the wires of 1,040
# macro pins, which leave it southward on M3 and M5 only. At 12 um its mouth overflowed in global routing.
export MACRO_CHANNEL = 16
export PORT_STRIP = 8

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
