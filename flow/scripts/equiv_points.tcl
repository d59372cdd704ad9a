# The top's equivalence check leaves open only the banks' scan inputs. The RTL ties them low, and the flow
# rewires them into the chains after synthesis; the bank's own equivalence, proved with its scan inputs free
# and scan_en low, shows that they are unread in functional mode.
proc fail {message} {
  puts "fail: equiv points $message"
  exit 1
}

set file $::env(EQUIV_POINTS)
if {![file readable $file]} {
  fail "no list $file"
}
set channel [open $file]
set lines [split [string trim [read $channel]] "\n"]
close $channel

set expected {}
foreach bank $::env(EQUIV_BANKS) {
  for {set chain 0} {$chain < $::env(EQUIV_CHAINS)} {incr chain} {
    dict set expected "$bank/scan_in\[$chain\]" 0
  }
}
foreach line $lines {
  if {![regexp {^differs macros (\S+)$} $line -> pin] || ![dict exists $expected $pin]} {
    fail "unexpected point: $line"
  }
  dict incr expected $pin
}
dict for {pin count} $expected {
  if {$count != 1} {
    fail "$pin is listed $count times"
  }
}
puts "check equiv points: [llength $lines] open points, each a bank's scan input"
