# SCAN-ENABLE TREE: MISSES AT ONE CORNER
# Reads a routed database with its extracted parasitics at one corner (flow/checks/corner.tcl:
# CORNER, CHECK_DB, SPEF_DIR) and the capture mode with scan_en free (MODE_SDC), traces the tree
# that scan_en drives through its pad, buffers and inverters, and lists every pin of it over a
# slew or capacitance limit (Liberty and SDC, as the timer reports them) or a fanout of
# max_fanout loads (antenna diodes aside). It also gives the tree's size, the slew and arrival at
# the scan-enable pins and how many of the design's scan-enable pins it reaches.
# It also times hold from scan_en at the scan-enable pins: with its earliest change at the clk edge
# of the pin, the enable must not reach a flop before that edge has clocked it.
# MISS_FILE names a list written for the ECO (kind, pin, value, limit; one a line; a hold miss
# gives the endpoint and its slack against 0).
# MISSES_FATAL=1 makes any miss, or a scan-enable pin the tree does not reach, fail the run.
source [file join [file dirname [info script]] .. flow checks corner.tcl]

set max_fanout 8
set diode_master sg13g2_antennanp

read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
set parasitics [load_parasitics]
puts "corner $corner_name, parasitics: $parasitics"

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# TREE
# From the scan_en port through its input pad to every net that a buffer or inverter behind it
# drives, or a gate whose other inputs all sit on tie cells (a spare cell that an ECO has taken
# into the tree as a delay stage).
proc tree_output {inst iterm} {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_buf_* $master]} { return [$inst findITerm X] }
  if {[string match sg13g2_inv_* $master]} { return [$inst findITerm Y] }
  if {[string match sg13g2_*df* $master] || [string match sg13g2_*lgcp* $master] || [string match sg13g2_IOPad* $master]} {
    return NULL
  }
  set outputs {}
  foreach other [$inst getITerms] {
    if {[$other isOutputSignal]} { lappend outputs $other; continue }
    if {![$other isInputSignal] || [$other getMTerm] eq [$iterm getMTerm]} { continue }
    set net [$other getNet]
    if {$net eq "NULL"} { return NULL }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} { return NULL }
  }
  if {[llength $outputs] != 1} { return NULL }
  return [lindex $outputs 0]
}

set port [$block findBTerm scan_en]
if {$port eq "NULL"} { puts "FAIL: no port scan_en"; exit 1 }
set pad {}
foreach iterm [[$port getNet] getITerms] {
  if {[[$iterm getMTerm] getName] eq "pad"} { set pad [$iterm getInst] }
}
if {$pad eq ""} { puts "FAIL: no pad on scan_en"; exit 1 }
set root [[$pad findITerm p2c] getNet]
set tree_nets [list $root]
set tree_cells {}
set pending [list $root]
set loads {}
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set out [tree_output $inst $iterm]
    if {$out ne "NULL"} {
      set next [$out getNet]
      lappend tree_cells $inst
      if {$next ne "NULL"} {
        lappend tree_nets $next
        lappend pending $next
      }
    } elseif {$master ne $diode_master} {
      lappend loads $iterm
    }
  }
}

# Size of the tree: the half perimeters of its nets' pin bounding boxes.
set wire_length 0.0
foreach net $tree_nets {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} { lappend xs $x; lappend ys $y }
  }
  if {[llength $xs] < 2} { continue }
  set wire_length [expr {$wire_length + ([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
}

# SCAN-ENABLE PINS
set all_sce {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} { continue }
  set iterm [$inst findITerm SCE]
  if {$iterm ne "NULL"} { lappend all_sce "[$inst getName]/SCE" }
}
set reached_sce {}
set other_loads {}
foreach iterm $loads {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  if {[[$iterm getMTerm] getName] eq "SCE" && [string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} {
    lappend reached_sce $name
  } else {
    lappend other_loads $name
  }
}
set unreached [expr {[llength $all_sce] - [llength $reached_sce]}]
puts [format "tree: %d buffers, inverters and tied gates, %d nets spanning %.1f mm (half perimeters of pin boxes); scan-enable pins reached %d of %d; other loads %d" \
  [llength $tree_cells] [llength $tree_nets] [expr {$wire_length / 1000.0}] [llength $reached_sce] [llength $all_sce] \
  [llength $other_loads]]
foreach name [lrange $other_loads 0 9] { puts "  other load $name" }

# SLEW AND ARRIVAL AT THE SCAN-ENABLE PINS
set worst_slew {0 none}
set latest {0 none}
foreach name $reached_sce {
  set pin [get_pins $name]
  foreach edge {rise fall} {
    set slew [get_property $pin slew_max_$edge]
    set arrival [get_property $pin arrival_max_$edge]
    if {$slew > [lindex $worst_slew 0]} { set worst_slew [list $slew $name] }
    if {[string is double -strict $arrival] && abs($arrival) < 1e9 && $arrival > [lindex $latest 0]} {
      set latest [list $arrival $name]
    }
  }
}
puts [format "worst slew at a scan-enable pin %.3f ns at %s" {*}$worst_slew]
puts [format "latest arrival at a scan-enable pin %.3f ns at %s (from the clk edge at the pin, input delay included)" {*}$latest]

# MISSES
# Slew and capacitance as the timer judges them, parsed from its violator report and kept where the
# pin belongs to the tree. Fanout counted here, without antenna diodes.
set tree_pins [dict create]
foreach net $tree_nets {
  foreach iterm [$net getITerms] { dict set tree_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" 1 }
}
set report [sta::redirect_string_begin]
report_check_types -max_slew -max_capacitance -violators -verbose -digits 4
set report [sta::redirect_string_end]
set misses {}
set kind {}
set pin {}
set limit {}
set value {}
set parsed 0
foreach line [split $report "\n"] {
  if {[regexp {^Pin (\S+) [\^v]} $line -> pin]} { set limit {}; set value {}; continue }
  if {[regexp {^max (slew|capacitance)\s+([-0-9.eE]+)} $line -> kind limit]} { continue }
  if {[regexp {^(slew|capacitance)\s+([-0-9.eE]+)} $line -> k value]} { continue }
  if {[regexp {^Slack\s+([-0-9.eE]+)} $line -> slack]} {
    incr parsed
    if {$pin eq "" || $limit eq "" || $value eq ""} { puts "FAIL: unparsed violator entry near '$line'"; exit 1 }
    if {[dict exists $tree_pins $pin]} { lappend misses [list $kind $pin $value $limit] }
    set pin {}
  }
}
foreach net $tree_nets {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne $diode_master} { incr count }
  }
  if {$count > $max_fanout} {
    set driver [$net getFirstOutput]
    set name [expr {$driver eq "NULL" ? [$net getName] : "[[$driver getInst] getName]/[[$driver getMTerm] getName]"}]
    lappend misses [list fanout $name $count $max_fanout]
  }
}
puts "violators in the whole design (slew and capacitance): $parsed"

# HOLD FROM THE PIN
# The worst hold path from scan_en, and how many endpoints miss. A path that the timer cannot
# find, with the enable free in this mode, is a fault of the run and fails it.
set hold_paths [find_timing_paths -from [get_ports scan_en] -path_delay min -group_path_count 100000 \
  -endpoint_path_count 1 -slack_max 0.0]
set worst_hold [find_timing_paths -from [get_ports scan_en] -path_delay min]
if {[llength $worst_hold] == 0} { puts "FAIL: no hold path from scan_en"; exit 1 }
set worst_hold [lindex $worst_hold 0]
set hold_slack [get_property $worst_hold slack]
set hold_pin [get_full_name [get_property $worst_hold endpoint]]
if {![string is double -strict $hold_slack]} { puts "FAIL: unparsed hold slack '$hold_slack'"; exit 1 }
puts [format "hold from scan_en: worst slack %.4f ns at %s; %d endpoints below 0" $hold_slack $hold_pin [llength $hold_paths]]
if {$hold_slack < 0} { lappend misses [list hold $hold_pin [format %.4f $hold_slack] 0] }
foreach miss $misses { puts [format "over: %s %s %s against %s" {*}$miss] }
puts "misses on the scan-enable tree at $corner_name: [llength $misses]"
if {[info exists ::env(MISS_FILE)]} {
  set stream [open $::env(MISS_FILE) w]
  foreach miss $misses { puts $stream [join $miss "\t"] }
  close $stream
}

set failures {}
if {[llength $reached_sce] == 0} { lappend failures "the tree reaches no scan-enable pin" }
if {[info exists ::env(MISSES_FATAL)] && $::env(MISSES_FATAL)} {
  if {[llength $misses] > 0} { lappend failures "[llength $misses] misses on the scan-enable tree" }
  if {$unreached > 0} { lappend failures "$unreached scan-enable pins are not on the tree" }
}
foreach failure $failures { puts "FAIL: $failure" }
if {[llength $failures] == 0} { puts "PASS: scan-enable tree listed at $corner_name, [llength $misses] misses" }
exit [expr {[llength $failures] > 0}]
