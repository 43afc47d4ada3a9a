source [file join [file dirname [info script]] corner.tcl]

# BUDGET
# The specification's count-copy budget: flop hold, and 0.3 ns for the spread of the hit net across
# a bank and the residual mismatch of the bundle. Setup is the library's at each pin.
set hold 0.05
set skew 0.3
set ocv 0.05
set period 10.0

# The widest fine bin that the requirements accept: 12 taps a period.
set bin_limit [expr {$period / 12.0}]

# TIMING
# Functional mode at nominal delay, with the duty cycle of CLK_DUTY at the pin (50% when unset). The
# clk edges at the pin are at 0 and 10 x duty ns, and every arrival below counts from the rising one.
set duty [expr {[info exists ::env(CLK_DUTY)] ? $::env(CLK_DUTY) : 50.0}]
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
foreach type {-cell_delay -net_delay} {
  set_timing_derate -early $type 1.0
  set_timing_derate -late $type 1.0
}
set parasitics [load_parasitics]
puts "corner $corner_name, duty cycle at the clk pin $duty%, parasitics: $parasitics"
set failures {}

# DUTY CORRECTION
# Tap 0 is the AND of the line root (A) and its delayed copy (B), so it rises with B and falls with
# A. The timer keeps both arcs for either edge, which would put the falling edge late by the whole
# delay of the copy. Rising edges are read with the A arc cut, falling edges with the B arc cut.
set duty_and [get_cells -quiet u_core.u_tap_line.u_duty.u_and]
if {[llength $duty_and] != 1} {
  puts "FAIL: duty correction u_core.u_tap_line.u_duty.u_and not found"
  exit 1
}
proc edge_view {edge} {
  global duty_and
  unset_disable_timing -from A -to X $duty_and
  unset_disable_timing -from B -to X $duty_and
  set_disable_timing -from [expr {$edge eq "rise" ? "A" : "B"}] -to X $duty_and
}

# BANKS
# Each capture bank has one flop for each line of the bundle: taps 0 to 7, count_gray and
# count_gray_half. The D pin sees the line as it arrives at the bank.
set banks [list]
for {set channel 0} {$channel < 16} {incr channel} {
  lappend banks "u_core.channel_gen\[$channel\].u_channel.u_leading" "u_core.channel_gen\[$channel\].u_channel.u_trailing"
}
lappend banks "u_core.u_t0.u_leading"

set bank_flops [dict create]
foreach cell [get_cells -quiet *.bank_*_q*] {
  if {![regexp {^(.*)\.(bank_taps_q|bank_count_a_q|bank_count_b_q)\[([0-9]+)\]\$_DFF_P_$} [get_full_name $cell] -> bank register bit]} {
    continue
  }
  set pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name == D"]
  if {[llength $pin] == 1} { dict set bank_flops $bank $register $bit $pin }
}

proc bank_pins {bank register bits} {
  set pins {}
  for {set bit 0} {$bit < $bits} {incr bit} {
    if {![dict exists $::bank_flops $bank $register $bit]} { return {} }
    lappend pins [dict get $::bank_flops $bank $register $bit]
  }
  return $pins
}

proc arrival {pin property} {
  set value [get_property $pin $property]
  if {![string is double -strict $value] || abs($value) > 1e9} {
    error "no $property arrival at [get_full_name $pin]"
  }
  return $value
}

# The flop's setup time at each pin, as the timer applies it to the pin's own slew.
proc library_setup {pins} {
  set worst 0.0
  foreach pin $pins {
    sta::redirect_string_begin
    report_checks -to $pin -path_delay max -format json
    set text [sta::redirect_string_end]
    if {![regexp {"margin": ([-0-9.e+]+)} $text -> margin]} {
      error "no setup check at [get_full_name $pin]"
    }
    set worst [expr {max($worst, $margin * 1e9)}]
  }
  return $worst
}

# Earliest and latest change of a count copy, over its bits and both directions.
proc change_span {pins} {
  set early {}
  set late {}
  foreach pin $pins {
    foreach property {arrival_min_rise arrival_min_fall} {
      set value [arrival $pin $property]
      if {$early eq "" || $value < $early} { set early $value }
    }
    foreach property {arrival_max_rise arrival_max_fall} {
      set value [arrival $pin $property]
      if {$late eq "" || $value > $late} { set late $value }
    }
  }
  return [list $early $late]
}

# HALF PERIODS AND WINDOWS
# Each copy must change at least hold plus skew after the start of its own half period and settle
# setup plus skew before its end. 5% of the copy's delay from the start of the half is taken off
# each side for on-chip variation.
set report [open $::env(WINDOW_REPORT) w]
puts $report "bank,high_ns,low_ns,t_a_min_ns,t_a_max_ns,t_b_min_ns,t_b_max_ns,setup_a_ns,setup_b_ns,a_after_start_ns,a_before_end_ns,b_after_start_ns,b_before_end_ns"
set rows {}
foreach bank $banks {
  set taps [bank_pins $bank bank_taps_q 8]
  set count_a [bank_pins $bank bank_count_a_q 16]
  set count_b [bank_pins $bank bank_count_b_q 16]
  if {[llength $taps] != 8 || [llength $count_a] != 16 || [llength $count_b] != 16} {
    lappend failures "bank $bank is incomplete in the database"
    continue
  }
  # count_gray is launched by the rising edge of tap 1, count_gray_half by its falling edge.
  edge_view rise
  set rises [lmap pin $taps { arrival $pin arrival_max_rise }]
  lassign [change_span $count_a] a_early a_late
  edge_view fall
  set falls [lmap pin $taps { arrival $pin arrival_max_fall }]
  lassign [change_span $count_b] b_early b_late
  set rise [lindex $rises 0]
  set fall [lindex $falls 0]
  set high [expr {$fall - $rise}]
  set low [expr {$period + $rise - $fall}]

  set t_a_min [expr {$a_early - $rise}]
  set t_a_max [expr {$a_late - $rise}]
  set t_b_min [expr {$b_early - $fall}]
  set t_b_max [expr {$b_late - $fall}]
  set setup_a [library_setup $count_a]
  set setup_b [library_setup $count_b]
  set a_start [expr {(1 - $ocv) * $t_a_min - $hold - $skew}]
  set a_end [expr {$high - (1 + $ocv) * $t_a_max - $setup_a - $skew}]
  set b_start [expr {(1 - $ocv) * $t_b_min - $hold - $skew}]
  set b_end [expr {$low - (1 + $ocv) * $t_b_max - $setup_b - $skew}]

  lappend rows [list $bank $high $low $t_a_min $t_a_max $t_b_min $t_b_max $a_start $a_end $b_start $b_end \
    $rises $falls]
  puts $report [format "%s,%.3f,%.3f,%.3f,%.3f,%.3f,%.3f,%.3f,%.3f,%.3f,%.3f,%.3f,%.3f" $bank $high $low \
    $t_a_min $t_a_max $t_b_min $t_b_max $setup_a $setup_b $a_start $a_end $b_start $b_end]
}
close $report
if {[llength $rows] == 0} { lappend failures "no capture bank found" }

# SUMMARY
proc span {rows index} {
  set values [lsort -real [lmap row $rows { lindex $row $index }]]
  return [list [lindex $values 0] [lindex $values end]]
}
proc worst {rows index} {
  set best {}
  foreach row $rows {
    if {$best eq "" || [lindex $row $index] < [lindex $best 0]} { set best [list [lindex $row $index] [lindex $row 0]] }
  }
  return $best
}

if {[llength $rows]} {
  puts [format "banks %d, half periods: high %.3f to %.3f ns, low %.3f to %.3f ns" [llength $rows] \
    {*}[span $rows 1] {*}[span $rows 2]]
  puts [format "count_gray changes %.3f to %.3f ns after tap 0 rises, count_gray_half %.3f to %.3f ns after it falls" \
    [lindex [span $rows 3] 0] [lindex [span $rows 4] 1] [lindex [span $rows 5] 0] [lindex [span $rows 6] 1]]
  set labels {7 "count_gray after its half starts" 8 "count_gray before its half ends" \
              9 "count_gray_half after its half starts" 10 "count_gray_half before its half ends"}
  foreach {index label} $labels {
    lassign [worst $rows $index] margin bank
    puts [format "worst margin %s %.3f ns at %s" $label $margin $bank]
    if {$margin < 0} { lappend failures [format "window short: %s by %.3f ns at %s" $label [expr {-$margin}] $bank] }
  }

  # Fine bins of each half: one stage for every position below the last reached one, and the rest
  # of the half for that one. The first half runs on the rising delays, the second on the falling.
  set widest {0.0 {}}
  foreach {half edges length} {first 11 1 second 12 2} {
    set widths {}
    set last_positions {}
    set half_widest {0.0 {}}
    foreach row $rows {
      set times [lindex $row $edges]
      set start [lindex $times 0]
      set half_length [lindex $row $length]
      set position 0
      for {set tap 1} {$tap < 8} {incr tap} {
        if {[lindex $times $tap] - $start < $half_length} { set position $tap }
      }
      set bins {}
      for {set tap 1} {$tap <= $position} {incr tap} {
        lappend bins [expr {[lindex $times $tap] - [lindex $times [expr {$tap - 1}]]}]
      }
      lappend bins [expr {$half_length - ([lindex $times $position] - $start)}]
      lappend widths {*}$bins
      lappend last_positions $position
      set row_widest [tcl::mathfunc::max {*}$bins]
      if {$row_widest > [lindex $half_widest 0]} { set half_widest [list $row_widest [lindex $row 0]] }
    }
    set widths [lsort -real $widths]
    puts [format "%s half: bins %.3f to %.3f ns, last reached position %s, widest at %s" $half \
      [lindex $widths 0] [lindex $widths end] [join [lsort -integer -unique $last_positions] " or "] [lindex $half_widest 1]]
    if {[lindex $half_widest 0] > [lindex $widest 0]} { set widest $half_widest }
  }
  puts [format "widest bin %.3f ns at %s (limit %.3f ns at the typical corner with a 50%% clock)" \
    {*}$widest $bin_limit]
  if {$corner eq "typ" && $duty == 50.0 && [lindex $widest 0] > $bin_limit} {
    lappend failures [format "bin wider than %.3f ns: %.3f ns at %s" $bin_limit {*}$widest]
  }

  # Duty cycle at the pin. A high time of D x 10 ns moves the falling edge and everything launched from
  # it, so count_gray's end margin grows with D and count_gray_half's shrinks. The range is read off
  # this run's margins; the runs at each end of the board's range measure it.
  set a_end [lindex [worst $rows 8] 0]
  set b_end [lindex [worst $rows 10] 0]
  set duty_low [expr {$duty - 10.0 * $a_end}]
  set duty_high [expr {$duty + 10.0 * $b_end}]
  puts [format "duty cycle at the clk pin for which every window holds: %.1f%% to %.1f%%" $duty_low $duty_high]
}

foreach failure $failures { puts "FAIL: $failure" }
if {[llength $failures] == 0} {
  puts [format "PASS: count-copy windows at %s with a %s%% clock, every one of %d banks inside its window" $corner $duty [llength $rows]]
}
exit [expr {[llength $failures] > 0}]
