source [file join [file dirname [info script]] corner.tcl]

set insertion_limit 3.5
set skew_limit 0.8

# FUNCTIONAL CLOCKS
# The SDC is read as after the tree, which creates tap_clock. time_base and its inverted copy then
# leave the clk sinks, since they sit a designed quarter period down the tap line.
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
set parasitics [load_parasitics]

# SINKS
set cells [get_cells *]
set sinks {}
foreach pin [get_pins -of_objects $cells -filter "direction == input"] {
  if {![get_property $pin is_register_clock]} { continue }
  set names [lmap clock [get_property $pin clocks] { get_name $clock }]
  if {"clk" in $names} { lappend sinks $pin }
}

# Every SRAM port clock must be among them, or the check would pass a tree that left a macro out.
set sram_pins [get_pins -of_objects [get_cells -filter "ref_name =~ RM_*" *] -filter "lib_pin_name =~ ?_CLK"]
set missing_srams [lmap pin $sram_pins { expr {$pin in $sinks ? [continue] : [get_full_name $pin]} }]

# ARRIVALS FROM THE PAD
# Every flop here takes the rising edge. The late arrival is used for the spread too, so that the 5%
# derate does not count as skew.
set latest {}
set earliest {}
set srams 0
set unclocked {}
set arrivals {}
foreach pin $sinks {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e9} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  if {[string match RM_* [get_property [get_cells -of_objects $pin] ref_name]]} { incr srams }
  lappend arrivals [list $arrival [get_full_name $pin]]
  if {$latest eq "" || $arrival > [lindex $latest 0]} { set latest [list $arrival [get_full_name $pin]] }
  if {$earliest eq "" || $arrival < [lindex $earliest 0]} { set earliest [list $arrival [get_full_name $pin]] }
}

puts "corner $corner_name, parasitics: $parasitics"
puts "clk sinks [llength $sinks], of them SRAM clock pins $srams"
set failures {}
if {[llength $sinks] == 0} { lappend failures "no clk sink found" }
if {[llength $sram_pins] != 16} { lappend failures "[llength $sram_pins] SRAM port clock pins found, not the 16 of eight macros" }
if {[llength $missing_srams]} { lappend failures "[llength $missing_srams] SRAM clock pins take no clk, e.g. [lindex $missing_srams 0]" }
if {[llength $unclocked]} { lappend failures "[llength $unclocked] sinks have no clk arrival, e.g. [lindex $unclocked 0]" }
if {$latest ne ""} {
  set insertion [lindex $latest 0]
  set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
  puts [format "latest %.3f ns at %s" {*}$latest]
  puts [format "earliest %.3f ns at %s" {*}$earliest]
  # The five earliest and latest sinks, to show whether the spread comes from a few pins or many.
  set arrivals [lsort -real -index 0 $arrivals]
  foreach entry [lrange $arrivals 0 4] { puts [format "  early %.3f ns %s" {*}$entry] }
  foreach entry [lrange $arrivals end-4 end] { puts [format "  late %.3f ns %s" {*}$entry] }
  if {$insertion > $insertion_limit} { lappend failures [format "insertion %.3f ns over %.1f ns" $insertion $insertion_limit] }
  if {$skew > $skew_limit} { lappend failures [format "skew %.3f ns over %.1f ns" $skew $skew_limit] }
}
foreach failure $failures { puts "FAIL: $failure" }
if {[llength $failures] == 0} {
  puts [format "PASS: clock tree at %s, insertion %.3f ns (limit %.1f), skew %.3f ns (limit %.1f)" \
    $corner $insertion $insertion_limit $skew $skew_limit]
} elseif {[info exists insertion]} {
  puts [format "FAIL: clock tree at %s, insertion %.3f ns (limit %.1f), skew %.3f ns (limit %.1f)" \
    $corner $insertion $insertion_limit $skew $skew_limit]
}
exit [expr {[llength $failures] > 0}]
