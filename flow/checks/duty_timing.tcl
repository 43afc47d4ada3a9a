source [file join [file dirname [info script]] corner.tcl]

# TIMING AT ONE END OF THE DUTY RANGE
# Functional mode with the clock of CLK_DUTY at the pin, extracted wires and the SDC's 5% OCV, as
# sign-off times it at 50%. out_clk follows the falling edge of clk at the pin and the beats follow
# the rising one, so the output window moves with the duty cycle. The whole mode is timed too, for
# the other paths that start or end half a period from a rising edge.
set duty $::env(CLK_DUTY)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
set parasitics [load_parasitics]
puts "corner $corner_name, duty cycle at the clk pin $duty%, parasitics: $parasitics"

# The worst path of every group, and the least slack among them.
proc worst_slack {delay args} {
  sta::redirect_string_begin
  report_checks -path_delay $delay -group_path_count 1 -format json {*}$args
  set text [sta::redirect_string_end]
  set endpoints [regexp -all -inline {"endpoint": "[^"]+"} $text]
  set slacks [regexp -all -inline {"slack": [-0-9.e+]+} $text]
  if {[llength $slacks] == 0 || [llength $slacks] != [llength $endpoints]} { return {} }
  set worst {}
  foreach endpoint $endpoints slack $slacks {
    regexp {([-0-9.e+]+)$} $slack -> value
    regexp {"endpoint": "([^"]+)"} $endpoint -> name
    set value [expr {$value * 1e9}]
    if {$worst eq "" || $value < [lindex $worst 0]} { set worst [list $value $name] }
  }
  return $worst
}

set failures {}
set ports [get_ports {out_data* out_valid}]
foreach {label delay scope} [list "output port setup" max [list -to $ports] "output port hold" min [list -to $ports] \
                                  "setup" max {} "hold" min {}] {
  set result [worst_slack $delay {*}$scope]
  if {$result eq ""} {
    lappend failures "no $label path timed"
    continue
  }
  lassign $result slack endpoint
  puts [format "worst %s slack %.3f ns at %s" $label $slack $endpoint]
  if {$slack < 0} { lappend failures [format "%s misses by %.3f ns at %s with a %s%% clock" $label [expr {-$slack}] $endpoint $duty] }
}

foreach failure $failures { puts "FAIL: $failure" }
if {[llength $failures] == 0} {
  puts [format "PASS: functional timing at %s with a %s%% clock, output port included" $corner $duty]
}
exit [expr {[llength $failures] > 0}]
