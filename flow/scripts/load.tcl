set platform $::env(FLOW_HOME)/platforms/asap7
set level $::env(FLOW_LEVEL)
set level_dir $::env(FLOW_DIR)
file mkdir $level_dir/reports

# timing libraries by corner
# The fast RVT library lacks a few XOR and half-adder arcs of the slow one (STA-1111); reading goes on.
source $platform/liberty_suppressions.tcl
suppress_message STA 1111
# Macro views named with @CORNER@ exist for each corner; the others are typical views read at every corner.
set corners [expr {[info exists ::env(FLOW_CORNERS)] ? $::env(FLOW_CORNERS) : "slow fast"}]
define_corners {*}$corners
foreach corner $corners {
  set tag [dict get {slow SS typical TT fast FF} $corner]
  foreach vt $::env(ASAP7_USE_VT) {
    foreach family {AO INVBUF OA SEQ SIMPLE} {
      set lib [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${tag}_nldm_2*]] 0]
      read_liberty -corner $corner $lib
    }
  }
  foreach lib $::env(FLOW_MACRO_LIBS) {
    read_liberty -corner $corner [string map [list @CORNER@ $corner] $lib]
  }
}

# constraints in functional mode with the test inputs free, and the platform's wire parasitics
proc load_constraints {} {
  set ::sdc_mode func
  set ::sdc_test_free 1
  read_sdc $::env(FLOW_SDC)
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  # The platform gives M8 and M9 no resistance: the extraction rules' figures, with M7's capacitance.
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
  foreach pattern $::env(SYNTH_DONT_USE) {
    set_dont_use [get_lib_cells $pattern]
  }
}

proc load_netlist {} {
  set platform $::env(FLOW_HOME)/platforms/asap7
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $::env(ASAP7_USE_VT) {
    read_lef $platform/lef/asap7sc7p5t_28_[dict get {LVT L RVT R SLVT SL} $vt]_1x_220121a.lef
  }
  foreach lef $::env(FLOW_MACRO_LEFS) {
    read_lef $lef
  }
  read_verilog $::env(FLOW_NETLIST)
  link_design $::env(FLOW_LEVEL)
  load_constraints
}

proc load_database {odb} {
  read_db $odb
  load_constraints
}
