source flow/scripts/load.tcl
source flow/scripts/clock.tcl
source flow/scripts/stage_report.tcl
load_database $level_dir/3_place.odb
set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
clock_wire_rc

# clock tree
# Macros stay on the tree builder's macro tree, which balances them to the registers' latency: hardened
# blocks by the insertion delay of their timing models. The bank's SRAMs were also tried off that tree.
# Hung on the nearest register leaf, at the end of 70 um of wire to their clock pins on the north edge,
# they were clocked 250 ps after the registers. On buffers of their own fed from the tree's first level,
# 245 um of wire from the root left them no earlier than the registers after global routing.
repair_clock_inverters
set buffer $::env(CTS_BUFFER)
clock_tree_synthesis -buf_list $buffer -root_buf $buffer -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -obstruction_aware -repair_clock_nets -apply_ndr none

# tree buffers off the macros
# The tree builder leaves some buffers over a macro, from where legalising moved a leaf buffer 88 um from
# its registers (460 ps of clock slew). Each such buffer first goes to the middle of its loads.
set halo [ord::microns_to_dbu $::env(MACRO_HALO)]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $buffer} continue
  lassign [$inst getLocation] x y
  set inside 0
  foreach box $macro_boxes {
    lassign $box x1 y1 x2 y2
    if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
      set inside 1
    }
  }
  set net [[$inst findITerm Y] getNet]
  if {!$inside || $net eq "NULL"} continue
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
  if {![llength $loads]} continue
  set sum_x 0
  set sum_y 0
  foreach load $loads {
    lassign [$load getAvgXY] found load_x load_y
    incr sum_x $load_x
    incr sum_y $load_y
  }
  $inst setLocation [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]
  incr moved
}
puts "cts: $moved tree buffers moved off the macros"

# registers on a branch of the tree
# The tree builder can hang a register on a net that also drives the tree's next buffers: one buffer
# short of its neighbours, at the end of that net's long wire. In run bank-14, u_write.port_slot[5] on
# clknet_2_0_0_core_clk_regs had 74.4 ps of clock slew at TT against 60 ps. Each such register gets a
# buffer of the tree's kind of its own, at its clock pin.
set given 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set buffers 0
  set registers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master getName] eq $buffer} {
      incr buffers
    } elseif {![$master isBlock] && ![string match ICG* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend registers $iterm
    }
  }
  if {!$buffers} continue
  foreach iterm $registers {
    set name "[string map {\\ {}} [[$iterm getInst] getName]]/CLK"
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      error "cts: no pin $name"
    }
    lassign [$iterm getAvgXY] found x y
    set inserted [insert_buffer -buffer_cell $buffer -load_pins [list $pin] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name clkbuf_branch_$given -net_name clknet_branch_$given]
    # insert_buffer appends a number to the names given
    set inst [sta::sta_to_db_inst $inserted]
    [[$inst findITerm Y] getNet] setSigType CLOCK
    puts "cts: $name on branch net [$net getName] gets [$inst getName]"
    incr given
  }
}
puts "cts: $given registers on a branch of the tree given a buffer"

# port budgets against the built tree
set ::clock_tree_built 1
load_constraints
clock_wire_rc
estimate_parasitics -placement
if {[info exists ::env(CTS_BALANCE)] && $::env(CTS_BALANCE) eq "1"} {
  source flow/scripts/balance.tcl
  estimate_parasitics -placement
}

# legal placement of the tree
detailed_placement
estimate_parasitics -placement
puts "cts: before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# setup and hold repair at both corners
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -verbose
# The SRAM inputs need about 50 ps of hold, some five buffers an input. The platform bars its delay
# cells with the other *xp* cells; freed for hold repair alone, they take fewer cells.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 60 -verbose
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $level_dir/4_cts.odb

estimate_parasitics -placement
report_stage cts
