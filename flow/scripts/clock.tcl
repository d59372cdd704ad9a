# clock wires on M5, whose resistance is well under the platform's estimate for clock nets
proc clock_wire_rc {} {
  set_wire_rc -clock -layer M5
}
