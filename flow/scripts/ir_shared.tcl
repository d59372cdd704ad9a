package require json

set rail_limit $::env(IR_RAIL_PCT)

proc fail {message} {
  puts "fail: ir $message"
  exit 1
}

# static drop of each rail, in percent of the supply, from a level's sign-off report
proc rail_drops {file} {
  if {![file readable $file]} {
    fail "no report $file"
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {[catch {::json::json2dict $text} report]} {
    fail "$file is not readable as JSON"
  }
  if {![dict exists $report figures ir_drop_pct]} {
    fail "$file has no figure ir_drop_pct"
  }
  if {![dict exists $report checks ir items]} {
    fail "$file has no items of the check ir"
  }
  set drops {}
  foreach item [dict get $report checks ir items] {
    if {![regexp {^drop/(.+)$} [dict get $item name] -> net]} continue
    if {![regexp {^(\S+) %} [dict get $item text] -> share] || ![string is double -strict $share]} {
      fail "$file: drop/$net reads '[dict get $item text]'"
    }
    dict set drops $net $share
  }
  if {![dict size $drops]} {
    fail "$file gives no drop for any rail"
  }
  return $drops
}

set bank [rail_drops $::env(IR_BANK_REPORT)]
set top [rail_drops $::env(IR_TOP_REPORT)]
if {[lsort [dict keys $bank]] ne [lsort [dict keys $top]]} {
  fail "the bank's rails {[dict keys $bank]} differ from the top's {[dict keys $top]}"
}

# The drops of the two levels add along a rail from the top's sources to a bank's cells.
set status 0
foreach net [lsort [dict keys $bank]] {
  set sum [expr {[dict get $bank $net] + [dict get $top $net]}]
  set line [format "%s: bank %.3f %%, top %.3f %%, both %.3f %% (at most %g %%)" \
    $net [dict get $bank $net] [dict get $top $net] $sum $rail_limit]
  if {$sum > $rail_limit} {
    puts "fail: ir $line"
    set status 1
  } else {
    puts "ir $line"
  }
}
exit $status
