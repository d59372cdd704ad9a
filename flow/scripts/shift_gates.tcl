# A clock gate whose test enable is held at 1 is open, but OpenSTA then passes no rising edge through it,
# since the condition of a falling arc disables the default one. While shifting, each gate's test enable
# is left undecided, so that the registers behind the gates are timed on a clock through the open gate.
# Called before the constraints are read, whose reference register for the ports' budgets is then picked
# among the gated registers too, as sign-off picks it. Returns the test enable pins so left.
proc leave_gate_enables_undecided {} {
  set gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"]
  if {![llength $gates]} {
    error "no clock gate found"
  }
  suppress_msg 1521
  set enables {}
  foreach gate $gates {
    set enable [get_pins [get_full_name $gate]/SE]
    set_logic_dc $enable
    lappend enables [get_full_name $enable]
  }
  return $enables
}
