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
# Flops behind a clock gate count like every other flop. The gates' own clock pins are not sinks:
# they are hung early on purpose, by the delay of the gate and its tree.
set cells [get_cells *]
set sinks {}
foreach pin [get_pins -of_objects $cells -filter "direction == input"] {
  if {![get_property $pin is_register_clock]} { continue }
  if {[get_property [get_cells -of_objects $pin] ref_name] eq "sg13g2_slgcp_1"} { continue }
  set names [lmap clock [get_property $pin clocks] { get_name $clock }]
  if {"clk" in $names} { lappend sinks $pin }
}

# GATED FLOPS
# Each gate's flops are found through its tree, and each must be among the sinks.
proc clock_pins_behind {output} {
  set found {}
  foreach load [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
    if {[get_property $load is_register_clock]} {
      lappend found $load
      continue
    }
    set next [get_pins -quiet -of_objects [get_cells -of_objects $load] -filter "direction == output"]
    if {[llength $next] == 1} { lappend found {*}[clock_pins_behind $next] }
  }
  return $found
}

set gates [get_cells -filter "ref_name == sg13g2_slgcp_1" *]
set gated {}
set empty_gates {}
foreach gate $gates {
  set clock_pins [clock_pins_behind [get_pins -of_objects $gate -filter "lib_pin_name == GCLK"]]
  if {[llength $clock_pins] == 0} { lappend empty_gates [get_full_name $gate] }
  foreach pin $clock_pins { dict set gated [get_full_name $pin] [get_full_name $gate] }
}
set sink_names [lmap pin $sinks { get_full_name $pin }]
set missing_gated [lmap name [dict keys $gated] { expr {$name in $sink_names ? [continue] : $name} }]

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
puts "clk sinks [llength $sinks], of them SRAM clock pins $srams, behind [llength $gates] clock gates [dict size $gated]"
set failures {}
if {[llength $empty_gates]} { lappend failures "[llength $empty_gates] clock gates clock no flop, e.g. [lindex $empty_gates 0]" }
if {[llength $missing_gated]} { lappend failures "[llength $missing_gated] flops behind gates are not clk sinks, e.g. [lindex $missing_gated 0]" }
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

  # Each gate's flops against the mean of the flops on the free clock (SRAM pins aside). A gate whose
  # flops lie on average further from it than the skew limit is unbalanced, whatever the total skew.
  set total 0.0
  set count 0
  set by_gate [dict create]
  foreach entry $arrivals {
    lassign $entry arrival name
    if {[dict exists $gated $name]} {
      dict lappend by_gate [dict get $gated $name] $arrival
    } elseif {![string match */?_CLK $name]} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  set mean [expr {$count > 0 ? $total / $count : 0.0}]
  set offsets {}
  dict for {gate values} $by_gate {
    set gate_mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$values]] / [llength $values]}]
    lappend offsets [list [expr {$gate_mean - $mean}] [expr {[tcl::mathfunc::min {*}$values] - $mean}] \
      [expr {[tcl::mathfunc::max {*}$values] - $mean}] $gate]
  }
  if {[llength $offsets]} {
    set offsets [lsort -real -index 0 $offsets]
    puts [format "ungated flops: mean %.3f ns; gated flops from %+.3f to %+.3f ns of it" $mean \
      [tcl::mathfunc::min {*}[lmap entry $offsets { lindex $entry 1 }]] [tcl::mathfunc::max {*}[lmap entry $offsets { lindex $entry 2 }]]]
    foreach entry [concat [lrange $offsets 0 2] [lrange $offsets end-2 end]] {
      puts [format "  gate mean %+.3f ns (%+.3f .. %+.3f) %s" {*}$entry]
    }
    foreach entry $offsets {
      if {abs([lindex $entry 0]) > $skew_limit} {
        lappend failures [format "clock gate %s unbalanced: its flops %+.3f ns from the ungated flops' mean" [lindex $entry 3] [lindex $entry 0]]
      }
    }
  }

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
