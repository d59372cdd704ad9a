# constraints of the finished level for one mode and corner, written flat for chip integration
# The ports' budgets count from the register nearest the mean clock arrival, which the constraints pick
# as they are read. They are read here as sign-off reads them, one session a mode and corner on the
# parasitics that sign-off extracted, and every register so named must be the one that sign-off named.
set mode $::env(HANDOFF_MODE)
set tag $::env(HANDOFF_CORNER)
set signoff_run $::env(HANDOFF_SIGNOFF_RUN)
set ::env(FLOW_CORNERS) [dict get {SS slow TT typical FF fast} $tag]
source flow/scripts/load.tcl
set handoff $::env(HANDOFF_DIR)
file mkdir $handoff

proc fail {message} {
  puts "fail: handoff $::level $::mode $::tag: $message"
  exit 1
}

# sign-off's parasitics and its constraints as read
set spef $signoff_run/parasitics/$tag.spef
set signed [lindex [glob -nocomplain $signoff_run/timing/$mode/$tag/*.sdc] 0]
foreach file [list $spef $signed] {
  if {$file eq "" || ![file readable $file]} {
    fail "sign-off's [expr {$file eq $spef ? "parasitics" : "constraints"}] not found under $signoff_run"
  }
}

read_db $level_dir/6_final.odb
read_spef $spef
# While shifting, sign-off times the registers behind the clock gates, whose test enables are held open;
# here each test enable is left undecided before the constraints are read (flow/scripts/shift_gates.tcl),
# so that the reference registers are picked among the same registers. The written constraints keep
# the set_logic_dc lines that this gives.
if {$mode eq "shift"} {
  source flow/scripts/shift_gates.tcl
  if {[catch {leave_gate_enables_undecided} enables]} {
    fail $enables
  }
  puts "handoff $level $mode $tag: [llength $enables] clock gates timed as open"
}
set ::sdc_mode $mode
set ::sdc_test_free 0
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set written $handoff/${level}_${mode}_$tag.sdc
write_sdc -no_timestamp $written

# reference registers by clock
proc references {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set found {}
  foreach line [split $text \n] {
    if {![regexp {^set_(input|output)_delay } $line]} continue
    # a braced name holds brackets of its own: the whole name inside the braces, else up to the bracket
    if {![regexp {\-reference_pin\s+\[get_pins\s+(?:\{([^\}]+)\}|([^\]\s]+))\]} $line -> braced bare]} continue
    set pin [expr {$braced ne "" ? $braced : $bare}]
    if {![regexp {\-clock\s+\[get_clocks\s+\{?([^\]\}\s]+)\}?\]} $line -> clock]} {
      fail "no clock on a delay with a reference register in $file: $line"
    }
    dict set found $clock [string map {\\ ""} $pin] 1
  }
  return $found
}
set ours [references $written]
set theirs [references $signed]
if {![dict size $theirs]} {
  fail "sign-off's constraints $signed name no reference register"
}
foreach clock [lsort -unique [concat [dict keys $ours] [dict keys $theirs]]] {
  set mine [expr {[dict exists $ours $clock] ? [lsort [dict keys [dict get $ours $clock]]] : {}}]
  set sign [expr {[dict exists $theirs $clock] ? [lsort [dict keys [dict get $theirs $clock]]] : {}}]
  if {$mine ne $sign} {
    fail "$clock counts from [join $mine ", "] in $written and from [join $sign ", "] in sign-off's $signed"
  }
  puts "handoff $level $mode $tag: $clock counts from [join $mine ", "], as in sign-off"
}
puts "handoff: $written"
