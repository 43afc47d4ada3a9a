source [file join [file dirname [info script]] corner.tcl]

# CLOCK-PATH LIMITS
# The SDC is read through a wrapper that notes every set_max_transition -clock_path as it runs, so a limit
# set through variables or loops is seen exactly as the timer sees it.
set clock_path_limits {}
rename set_max_transition set_max_transition_sdc
proc set_max_transition {args} {
  if {"-clock_path" in $args} {
    set words [lsearch -all -inline -not -regexp $args {^-(clock_path|data_path|rise|fall)$}]
    set objects [lmap object [lindex $words 1] { get_name $object }]
    lappend ::clock_path_limits [list [lindex $words 0] $objects]
  }
  uplevel 1 [list set_max_transition_sdc {*}$args]
}
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set mode [file rootname [file tail $::env(MODE_SDC)]]
set_propagated_clock [all_clocks]
set parasitics [load_parasitics]

# CLOCK NETWORK PINS
# Every leaf pin that the timer places in a clock network: buffers, gates, muxes, inverters and the
# clock pins of registers and SRAMs. The pad pin itself only sees the SDC's input transition.
set worst {}
set over {}
set pins 0
foreach pin [get_pins -of_objects [get_cells *]] {
  if {![sta::is_clock $pin]} { continue }
  if {[get_property $pin lib_pin_name] eq "pad"} { continue }
  incr pins
  set slew [get_property $pin slew_max]
  if {$worst eq "" || $slew > [lindex $worst 0]} { set worst [list $slew [get_full_name $pin]] }
  set names [lmap clock [get_property $pin clocks] { get_name $clock }]
  foreach entry $clock_path_limits {
    lassign $entry limit clocks
    foreach name $names {
      if {$name in $clocks && $slew > $limit} { lappend over [list $slew $limit [get_full_name $pin]] }
    }
  }
}

puts "corner $corner_name, mode $mode, parasitics: $parasitics, clock network pins $pins"
if {$pins == 0} {
  puts "FAIL: no clock network pin found"
  exit 1
}
puts [format "worst clock pin slew %.3f ns at %s" {*}$worst]
# With no limit in the SDC there is nothing to judge, and that is no pass.
if {[llength $clock_path_limits] == 0} {
  puts "FAIL: nothing to check at $corner in $mode, the SDC sets no set_max_transition -clock_path"
  exit 1
}
foreach entry [lrange [lsort -real -decreasing -index 0 $over] 0 9] {
  puts [format "over: %.3f ns against %.3f ns at %s" {*}$entry]
}
if {[llength $over]} {
  puts "FAIL: [llength $over] clock pins over the SDC clock-path slew limit at $corner in $mode"
  exit 1
}
puts "PASS: every clock pin within the SDC clock-path slew limit at $corner in $mode"
