# scan chains of one level
read_db $::env(SCAN_ODB)
set block [ord::get_db_block]
source flow/scripts/netlist.tcl
set out_dir $::env(SCAN_OUT_DIR)
set level [$block getName]

if {$::env(SCAN_WRITE_NETLIST) ne ""} {
  write_verilog $::env(SCAN_WRITE_NETLIST)
}

# the hardened block's chains, each an edge string (H rising, L falling) and its inverter count
set block_chains {}
if {[info exists ::env(SCAN_BLOCK_TABLE)] && $::env(SCAN_BLOCK_TABLE) ne ""} {
  set table [open $::env(SCAN_BLOCK_TABLE)]
  foreach line [split [read $table] "\n"] {
    if {[llength $line] == 5} {
      lassign $line index clock flops inverters edges
      dict set block_chains $index [list $clock $inverters $edges]
    }
  }
  close $table
}

# the next scan input reached from a net through buffers and inverters, with the inverters passed
proc next_scan_input {net index} {
  set found {}
  set queue [list [list $net 0]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net inverters
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName] $inverters]
      }
    }
    foreach sink [$net getITerms] {
      if {[$sink isOutputSignal]} continue
      set inst [$sink getInst]
      set master [$inst getMaster]
      set pin [[$sink getMTerm] getName]
      if {[$master isBlock]} {
        if {$pin eq "scan_in\[$index\]"} {
          lappend found [list block $inst $inverters]
        }
      } elseif {[string match SDF* [$master getName]]} {
        if {$pin eq "SI"} {
          lappend found [list flop $inst $inverters]
        }
      } elseif {[regexp {^(BUF|HB|CKBUF)} [$master getName]]} {
        lappend queue [list [[$inst findITerm Y] getNet] $inverters]
      } elseif {[regexp {^(INV|CKINV)} [$master getName]]} {
        lappend queue [list [[$inst findITerm Y] getNet] [expr {$inverters + 1}]]
      }
    }
  }
  return $found
}

set table [open $out_dir/$level.chains w]
set plusargs [open $out_dir/$level.plusargs w]
set failures 0
set on_chains 0
for {set index 0} {$index < 5} {incr index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set edges ""
  set inverters 0
  set clocks {}
  set flops 0
  set fault ""
  while {1} {
    if {$net eq "NULL"} {
      set fault "unconnected after $flops flops"
      break
    }
    set found [next_scan_input $net $index]
    if {[llength $found] != 1} {
      set fault "[llength $found] scan inputs after $flops flops"
      break
    }
    lassign [lindex $found 0] kind object passed
    incr inverters $passed
    if {$kind eq "port"} {
      if {$object ne "scan_out\[$index\]"} {
        set fault "ends on $object"
      }
      break
    } elseif {$kind eq "flop"} {
      append edges [expr {[string match SDFL* [[$object getMaster] getName]] ? "L" : "H"}]
      incr inverters
      incr flops
      dict set clocks [clock_port [$object findITerm CLK]] 1
      set net [[$object findITerm QN] getNet]
    } else {
      if {![dict exists $block_chains $index]} {
        set fault "reaches [$object getName] with no chain table for it"
        break
      }
      lassign [dict get $block_chains $index] block_clock block_inverters block_edges
      append edges $block_edges
      incr inverters $block_inverters
      dict set clocks $block_clock 1
      set net [[$object findITerm "scan_out\[$index\]"] getNet]
    }
  }
  incr on_chains $flops
  if {$fault eq "" && [dict size $clocks] != 1} {
    set fault "flops on clocks [dict keys $clocks]"
  }
  if {$fault ne ""} {
    puts "scan chains: $level chain $index: $fault"
    incr failures
    continue
  }

  # Shifted bits enter after a rising edge and are sampled before one. A falling-edge flop takes its bit half
  # a cycle after the flop before it, where a rising-edge flop after a rising one takes a whole cycle.
  set half 0
  foreach edge [split $edges ""] {
    set parity [expr {$edge eq "H" ? 0 : 1}]
    incr half [expr {($half % 2 == $parity) ? 2 : 1}]
  }
  set delay [expr {$half / 2}]
  set length [string length $edges]
  set invert [expr {$inverters % 2}]
  set clock [lindex [dict keys $clocks] 0]
  puts $table [list $index $clock $length $inverters $edges]
  puts $plusargs "+length$index=$length +delay$index=$delay +invert$index=$invert"
  puts [format "scan chains: %s chain %d on %s: %d flops (%d falling-edge), %d inversions, %d shift cycles" \
    $level $index $clock $length [regexp -all L $edges] $inverters $delay]
}
close $table
close $plusargs

# every scan flop of the level on one chain
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
puts "scan chains: $level has $scan_flops scan flops, $on_chains of them on its own chain segments"
if {$on_chains != $scan_flops} {
  incr failures
}
if {$failures} {
  error "scan chains: $failures faults in $level"
}
