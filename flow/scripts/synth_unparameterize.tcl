# OpenROAD's netlist reader takes no parameters on an instance, so the black-boxed banks lose theirs here.
foreach type $::env(SYNTH_BLACKBOXES) {
  set text [tee -q -s result.string dump t:$type]
  set unset {}
  foreach {match name} [regexp -all -inline {parameter \\(\S+)} $text] {
    if {$name ni $unset} {
      lappend unset $name
    }
  }
  if {[llength $unset]} {
    setparam {*}[concat {*}[lmap name $unset {list -unset $name}]] t:$type
  }
  puts "synthesis: parameters $unset taken off the instances of $type"
}
