# SCAN-ENABLE TREE: SLEW AND CAPACITANCE AGAINST THEIR LIMITS AT ONE CORNER
# A report for the ECO's run record, not a check of make signoff: it runs eco/misses.tcl in the
# same session (same environment: CORNER, CHECK_DB, SPEF_DIR, MODE_SDC), then asks the timer, net
# by net over the tree that misses.tcl traced, for the pin nearest its slew and its capacitance
# limit, and prints the worst of each with its value, limit and ratio. It fails when misses.tcl
# fails, when a net of the tree gives no entry that it can parse, or when the tree is empty.
# Every exit of misses.tcl, in a procedure or not, ends the sourced script with its status.
rename exit misses_exit
proc exit {{code 0}} { return -code error -errorcode [list MISSES_EXIT $code] "exit $code" }
set sourced [catch {source [file join [file dirname [info script]] misses.tcl]} message options]
rename exit {}
rename misses_exit exit
set misses_status 1
if {$sourced && [lindex [dict get $options -errorcode] 0] eq "MISSES_EXIT"} {
  set misses_status [lindex [dict get $options -errorcode] 1]
} elseif {$sourced} {
  puts "FAIL: eco/misses.tcl stopped: $message"
}
if {$misses_status != 0} { puts "FAIL: eco/misses.tcl failed"; exit 1 }
if {![info exists tree_nets] || [llength $tree_nets] < 2} { puts "FAIL: no scan-enable tree"; exit 1 }

# The worst entry of one check on one net, as {value limit pin}; a net that the timer does not
# report (no driver that it times) gives nothing.
proc net_worst {net kind} {
  set report [sta::redirect_string_begin]
  report_check_types -net [get_nets [$net getName]] -max_$kind -verbose -digits 4
  set report [sta::redirect_string_end]
  set pin {}
  set limit {}
  set value {}
  foreach line [split $report "\n"] {
    if {[regexp {^Pin (\S+) [\^v]} $line -> pin]} { continue }
    if {[regexp "^max $kind\\s+(\[-0-9.eE\]+)" $line -> limit]} { continue }
    if {[regexp "^$kind\\s+(\[-0-9.eE\]+)" $line -> value]} { continue }
    if {[regexp {^Slack\s+([-0-9.eE]+)} $line]} {
      if {$pin eq "" || $limit eq "" || $value eq ""} { puts "FAIL: unparsed $kind entry on [$net getName]"; exit 1 }
      return [list $value $limit $pin]
    }
  }
  if {[string trim $report] ne ""} { puts "FAIL: unparsed $kind report on [$net getName]: [string range $report 0 200]"; exit 1 }
  return {}
}

foreach kind {slew capacitance} {
  set worst {}
  set worst_ratio -1.0
  set reported 0
  foreach net $tree_nets {
    set entry [net_worst $net $kind]
    if {$entry eq {}} { continue }
    incr reported
    lassign $entry value limit pin
    if {$limit <= 0} { continue }
    set ratio [expr {$value / $limit}]
    if {$ratio > $worst_ratio} { set worst_ratio $ratio; set worst $entry }
  }
  if {$worst eq {}} { puts "FAIL: no $kind entry on the tree's nets"; exit 1 }
  lassign $worst value limit pin
  puts [format "tree %s at %s: worst %s %s against %s (%.1f%% of the limit), %d of %d nets reported" \
    $kind $corner_name $pin $value $limit [expr {100.0 * $worst_ratio}] $reported [llength $tree_nets]]
}
puts "PASS: margins of the scan-enable tree at $corner_name"
exit 0
