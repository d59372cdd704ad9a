set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set banks $::env(FLAT_BANKS)
set unannotated_max $::env(FLAT_UNANNOTATED_MAX)
set reports $::env(FLAT_DIR)
file mkdir $reports

proc fail {message} {
  puts "fail: flat $::mode $::corner: $message"
  exit 1
}

# inputs
set top_netlist $::env(FLAT_TOP_NETLIST)
set bank_netlist $::env(FLAT_BANK_NETLIST)
set top_spef [string map [list @CORNER@ $corner] $::env(FLAT_TOP_SPEF)]
set bank_spef [string map [list @CORNER@ $corner] $::env(FLAT_BANK_SPEF)]
set missing {}
foreach file [list $top_netlist $bank_netlist $top_spef $bank_spef] {
  if {![file readable $file]} {
    lappend missing $file
  }
}
if {[llength $missing]} {
  fail "missing [join $missing {, }]"
}
foreach {file design} [list $top_spef rqb_top $bank_spef rqb_bank] {
  set channel [open $file]
  set header [read $channel 2000]
  close $channel
  if {![regexp {\*DESIGN\s+"([^"]*)"} $header -> name] || $name ne $design} {
    fail "$file is no SPEF of $design"
  }
}

# cell libraries of the corner and the macros' typical views
# The fast RVT library lacks a few XOR and half-adder arcs of the slow one (STA-1111), and some cells
# carry timing groups on output pins (STA-1212), as the platform notes. Reading goes on.
suppress_msg 1111 1212
set platform $::env(FLOW_HOME)/platforms/asap7
if {![llength $::env(FLAT_VT)]} {
  fail "no threshold voltage flavour given"
}
foreach vt $::env(FLAT_VT) {
  foreach family {AO INVBUF OA SEQ SIMPLE} {
    set lib [lindex [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${corner}_nldm_2*]] 0]
    if {$lib eq ""} {
      fail "no $family $vt library at $corner"
    }
    read_liberty $lib
  }
}
foreach lib $::env(FLAT_MACRO_LIBS) {
  read_liberty $lib
}

# the top, with every bank copy linked to the bank's netlist
read_verilog $top_netlist
read_verilog $bank_netlist
if {[catch {link_design -no_black_boxes rqb_top} message] || ![sta::network_is_linked]} {
  fail "rqb_top does not link with $bank_netlist (see the log)"
}
set copies [lsort [lmap cell [get_cells -quiet *] {
  expr {[get_property $cell ref_name] eq "rqb_bank" ? [get_full_name $cell] : [continue]}
}]]
if {$copies ne [lsort $banks]} {
  fail "the top holds bank copies {$copies}, not {$banks}"
}
foreach bank $banks {
  if {![get_property [get_cells $bank] is_hierarchical]} {
    fail "$bank is not linked to a netlist"
  }
}

# Both levels' parasitics, the bank's once under each copy. A read that cannot place nets or pins of the
# file in the netlist warns, and more warnings than unannotated nets allowed fail the run.
proc read_parasitics {} {
  sta::redirect_string_begin
  set failed [catch {
    read_spef $::top_spef
    foreach bank $::banks {
      read_spef -path $bank $::bank_spef
    }
  } message]
  set log [sta::redirect_string_end]
  if {$failed} {
    fail "reading parasitics: $message"
  }
  set warnings [lsearch -all -inline -regexp [split $log \n] {^Warning}]
  if {[llength $warnings] > $::unannotated_max} {
    puts [join [lrange $warnings 0 4] \n]
    fail "[llength $warnings] warnings reading parasitics"
  }
}
read_parasitics

# While shifting, every clock gate's test enable is left undecided before the constraints are read
# (flow/scripts/shift_gates.tcl has the reason).
source flow/scripts/shift_gates.tcl
set undecided {}
if {$mode eq "shift"} {
  if {[catch {leave_gate_enables_undecided} enables]} {
    fail $enables
  }
  foreach enable $enables {
    dict set undecided $enable 1
  }
  puts "flat $mode $corner: [llength $enables] clock gates timed as open"
}

# constraints of the top in this mode
set sdc_mode $mode
set clock_tree_built $::env(FLAT_CLOCK_TREE)
read_sdc constraints/rqb_top.sdc
# The ring macro inside the bank has only a typical view. The bank's constraints derate it and the top's
# do not, so the same derate is set here.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_64x256]

# The ports' budgets count from the register nearest the mean clock arrival of the registers that the
# session sees; here the banks' own registers are among them, where the top's sign-off sees each bank as
# its timing model. The register taken is named, since it moves every input and output budget.
if {![array exists ::clock_arrival::chosen]} {
  fail "the constraints named no reference register for the ports' budgets"
}
foreach key [lsort [array names ::clock_arrival::chosen]] {
  puts "flat $mode $corner: the budgets of [lindex [split $key ,] 0] count from [join [lrange [split $key ,] 1 end] ,]"
}

# The port budgets measure the clock tree, so the parasitics were read before the constraints. Loads that
# the constraints set are timed only once the parasitics are read again.
read_parasitics

# annotation of every driver that has a load
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> count]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  fail "annotation report not understood"
}
set section [string range $annotation 0 [string first "partially unannotated" $annotation]]
set unloaded 0
foreach line [split $section \n] {
  if {![regexp {^ (\S+)$} $line -> name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [sta::get_port_pin [get_ports $name]]
  }
  set loads 0
  set edges [[lindex [$pin vertices] end] out_edge_iterator]
  while {[$edges has_next]} {
    incr loads [expr {[[$edges next] role] eq "wire"}]
  }
  $edges finish
  incr unloaded [expr {$loads == 0}]
}
set unannotated [expr {$count - $unloaded + $partial}]
set annotation_line "$unannotated loaded drivers unannotated or in part ($partial in part), $unloaded without load"
if {$unannotated > $unannotated_max} {
  set file $reports/${mode}_$corner.unannotated.rpt
  set channel [open $file w]
  puts $channel $annotation
  close $channel
  fail "$annotation_line, over $unannotated_max (list in $file)"
}
puts "flat $mode $corner: $annotation_line"

# every endpoint timed
# An endpoint that is not held constant in this mode and has no setup check is untimed, for instance a
# register whose clock stops at a gate. A test enable left undecided above has no arrival of its own.
set untimed {}
foreach pin [sta::endpoints] {
  if {[sta::pin_sim_logic_value $pin] in {0 1} || [dict exists $undecided [get_full_name $pin]]} continue
  if {[get_property $pin slack_max] eq "INF"} {
    lappend untimed [get_full_name $pin]
  }
}
if {[llength $untimed]} {
  set file $reports/${mode}_$corner.untimed.rpt
  set channel [open $file w]
  puts $channel [join [lsort $untimed] \n]
  close $channel
  fail "[llength $untimed] endpoints untimed, such as [lrange [lsort $untimed] 0 2] (list in $file)"
}
puts "flat $mode $corner: [llength [sta::endpoints]] endpoints, all timed or held constant"

# slack of the whole design
proc figure {command pattern} {
  sta::redirect_string_begin
  {*}$command
  set text [sta::redirect_string_end]
  if {![regexp -line $pattern $text -> value] || ![string is double -strict $value]} {
    fail "'$command' gave '[string trim $text]'"
  }
  return $value
}
set setup_wns [figure {report_worst_slack -max -digits 1} {^worst slack max (\S+)}]
set setup_tns [figure {report_tns -max -digits 1} {^tns max (\S+)}]
set hold_wns [figure {report_worst_slack -min -digits 1} {^worst slack min (\S+)}]
set hold_tns [figure {report_tns -min -digits 1} {^tns min (\S+)}]
puts "flat $mode $corner: setup WNS $setup_wns ps TNS $setup_tns ps, hold WNS $hold_wns ps TNS $hold_tns ps"

set name $reports/${mode}_$corner
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > $name.setup.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > $name.hold.rpt

# paths across the bank boundary
set boundary [get_pins [lmap bank $banks {string cat $bank /*}]]
report_checks -path_delay max -through $boundary -group_path_count 10 -fields {slew capacitance fanout} \
  -digits 1 > $name.boundary_setup.rpt
report_checks -path_delay min -through $boundary -group_path_count 10 -fields {slew capacitance fanout} \
  -digits 1 > $name.boundary_hold.rpt
foreach bank $banks {
  foreach {check side} {setup max hold min} {
    set worst ""
    foreach end [find_timing_paths -path_delay $side -through [get_pins $bank/*]] {
      set slack [get_property $end slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set from [get_full_name [get_property $end startpoint]]
        set to [get_full_name [get_property $end endpoint]]
      }
    }
    if {$worst eq ""} {
      fail "no $check path crosses the boundary of $bank"
    }
    puts [format "flat %s %s: %s %s %.1f ps, %s to %s" $mode $corner $bank $check $worst $from $to]
  }
}

# verdict
set misses {}
foreach {check value} [list setup $setup_wns hold $hold_wns] {
  if {$value < 0} {
    lappend misses "$check WNS $value ps"
  }
}
if {[llength $misses]} {
  fail "[join $misses {, }] (paths in $name.setup.rpt and $name.hold.rpt)"
}
puts "flat $mode $corner: pass"
