source $::env(FLOW_SETTINGS)

# CLOSING ECO
# The last repair, on the setup ECO's routed database and its extraction, timed as sign-off times
# it: one corner in the session (slow, where setup binds) and the functional mode with scan_en
# held at 0. Two misses of the first release-candidate run were left by the stages before:
# - setup at slow -0.278 ns in the merger (group_time to final_time_q, 29 endpoints, -3.585 ns in
#   all), on the setup ECO's database as routed (-0.151 ns on the database before it). The setup
#   ECO only resizes and swaps pins; an o21ai_1 on the path drives a long wire at 1.02 ns of slew,
#   and no larger o21ai exists to mend it, so this pass first buffers such drivers (below).
# - capacitance 388.5 fF against 300 fF at an inverter in the reset's path that only the test
#   modes use (test_mode = 1): in the functional mode its net is constant, so the electrical
#   passes before never saw it. Here the electrical pass runs in the functional mode and again
#   with test_mode at 1 and scan_en free, which covers shift and capture.
# CLOSE_FROM and CLOSE_TO name the routed stage read and the stage written.
set from $::env(CLOSE_FROM)
set to $::env(CLOSE_TO)
foreach lib $slow_libs { read_liberty $lib }
read_db $::env(FLOW_DIR)/$from.odb
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use [get_lib_cells $dont_use_cells]
set_thread_count $router_threads
read_spef $::env(FLOW_DIR)/${from}_slow.spef

set block [ord::get_db_block]
set reports $::env(FLOW_DIR)/reports
file mkdir $reports

# The output port and the tap line stay as the stages before left them; sign-off times them.
set_false_path -to [get_ports {out_data* out_valid}]
set_false_path -from [get_clocks {tap_clock tap_clock_inverted}]
set_false_path -to [get_clocks {tap_clock tap_clock_inverted}]

set report $reports/${to}_before.rpt
file delete $report
foreach command {
  {report_tns -digits 3}
  {report_worst_slack -max -digits 3}
  {report_worst_slack -min -digits 3}
  {report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -unique_paths_to_endpoint -digits 3 -format end}
  {report_check_types -max_slew -max_capacitance -violators}
} {
  tee -file $report -append $command
}

# SNAPSHOT
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} { dict set pins_before [$net getName] [lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]] }
}
set held_nets {}
foreach inst [$block getInsts] {
  if {![string match {u_core.u_tap_line.*} [$inst getName]]} { continue }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held_nets $net
    }
  }
}
foreach inst [$block getInsts] {
  if {[string match *_hold_delay* [$inst getName]]} { $inst setDoNotTouch 1 }
}

# SLOW DRIVERS ON FAILING PATHS
# The report gives capacitance in the Liberty's pF and slew in ns.
# Repair's own buffering stops here on the routed nets (RSZ-0074: no tree from the global routes of
# a net that the setup ECO rerouted), and without the incremental router its pin swaps crash.
# The failing paths of the first release-candidate run each pass weak cells on long wires
# (o21ai_1 at 1.02 ns of slew into 66.7 fF, nand3_1 at 0.72 ns into 51.8 fF), which have no
# stronger size. So every driver on a path under the margin whose output slew is over
# close_slow_slew ns gets one buffer beside it, and sizing then works on the paths as they are.
set close_setup_margin 0.15
set close_slow_slew 0.4
set close_path_count 200
source flow/electrical_fix.tcl
proc buffer_slow_drivers {block margin slew_limit count} {
  set text [sta::redirect_string_begin; report_checks -path_delay max -group_path_count $count -endpoint_path_count 1 \
    -slack_max $margin -fields {fanout cap slew} -digits 4; sta::redirect_string_end]
  set done [dict create]
  set inserted 0
  foreach line [split $text "\n"] {
    if {![regexp {^\s+\d+\s+([-0-9.]+)\s+([-0-9.]+)\s+[-0-9.]+\s+[-0-9.]+\s+[v^]\s+(\S+)\s+\((\S+)\)} $line -> cap slew pin cell]} { continue }
    if {$slew <= $slew_limit || [string match {u_pad_*} $pin] || [string match {u_core.u_tap_line.*} $pin]} { continue }
    # A driver comes back on every path through it, and after its buffer it drives a new net.
    if {[dict exists $done $pin]} { continue }
    dict set done $pin 1
    set slash [string last / $pin]
    set inst [$block findInst [string map {[ \\[ ] \\]} [string range $pin 0 [expr {$slash - 1}]]]]
    if {$inst eq "NULL"} { set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]] }
    if {$inst eq "NULL"} { error "buffer_slow_drivers: no instance for $pin" }
    set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net isDoNotTouch] || [$net getSigType] eq "CLOCK"} { continue }
    set location [pin_center $iterm]
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [$net getName]] -location $location -buffer_name closing
    puts [format "closing ECO: buffer behind %s (%s, %.3f ns slew into %.1f fF) at %.1f %.1f um" $pin $cell $slew [expr {$cap * 1e3}] {*}$location]
    incr inserted
  }
  return $inserted
}
puts "closing ECO: [buffer_slow_drivers $block $close_setup_margin $close_slow_slew $close_path_count] buffers behind slow drivers"

# ELECTRICAL, FUNCTIONAL AND TEST MODES
# Every net over a limit, or within the ECO's margin of it, gets one buffer beside its driver,
# which then drives the long wire. The earlier stages' pass (flow/electrical_fix.tcl) buffers a
# slew miss at its load and handles one item a net; in the test modes the inverter's net has a
# slew miss at a far load and the capacitance miss at its driver, and a first version of this
# stage that used that pass in rounds buffered the load, then the new buffer's input, then that
# buffer's (the load end of the wire keeps its slew), and never the driver: its report still read
# the inverter at 370 fF.
set buffered_drivers [dict create]
proc buffer_electrical_drivers {block buffer_cell margin label} {
  set done [dict create]
  set inserted 0
  foreach item [electrical_violators $margin] {
    lassign $item name kind
    if {[string match {u_pad_*} $name]} { continue }
    set slash [string last / $name]
    set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} [string range $name 0 [expr {$slash - 1}]]]] }
    if {$inst eq "NULL"} { error "buffer_electrical_drivers: no instance for $name" }
    set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net isDoNotTouch] || [$net getSigType] eq "CLOCK"} { continue }
    if {[dict exists $done [$net getName]]} { continue }
    dict set done [$net getName] 1
    set driver {}
    foreach t [$net getITerms] { if {[$t isOutputSignal]} { set driver $t } }
    if {$driver eq ""} { continue }
    # A driver buffered in the functional pass keeps its extracted wire on its own short net in
    # this session, and is not buffered twice.
    if {[dict exists $::buffered_drivers [$driver getName]]} { continue }
    dict set ::buffered_drivers [$driver getName] 1
    set location [pin_center $driver]
    insert_buffer -buffer_cell $buffer_cell -net [get_nets [$net getName]] -location $location -buffer_name closing_electrical
    puts [format "electrical (%s): %s at %s, buffer beside its driver %s at %.1f %.1f um" $label $kind $name [$driver getName] {*}$location]
    incr inserted
  }
  return $inserted
}
puts "electrical (functional): [buffer_electrical_drivers $block sg13g2_buf_4 $eco_electrical_margin functional] buffers"
unset_case_analysis [get_ports test_mode]
set_case_analysis 1 [get_ports test_mode]
unset_case_analysis [get_ports scan_en]
puts "electrical (test_mode = 1): [buffer_electrical_drivers $block sg13g2_buf_4 $eco_electrical_margin {test_mode = 1}] buffers"
unset_case_analysis [get_ports test_mode]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# CLOCK SKEW
# Run 028's layout read 1.026 ns of skew at the slow corner on sign-off's extraction, against the
# plan's 0.8 ns: the flops behind one leaf of the merger's late gate came 0.51 ns before the mean of
# the free-running flops, and those behind two merger head gates 0.52 ns after it. The tree stage
# balances on estimated wires, which mispredict a sink by 0.1 to 0.3 ns. Here, on the routed wires,
# every driver of register clock pins (leaf buffer, gate or group buffer) whose earliest pin lies
# more than close_skew_target before the latest clk register pin gets a buffer in front of its clock
# input, one at a time and up to close_skew_buffers, while it is still that early. The new buffer
# stands beside the driver, so its wires are short and this session's timing of it holds. An SRAM
# clock buffer keeps most of its designed lead and takes one buffer at most, since the skew limit
# counts SRAM pins too (run 031: FIFO 1's SRAM at 2.136 ns against 2.934 ns at the merger's late_q,
# 0.798 ns on the setup ECO's extraction, with 0.85 ns of setup slack on its read paths at slow and
# +0.154 ns of hold into it at fast). Late drivers stay where they are:
# they could move up the tree only through a long new wire. A net that gains a buffer loses its
# extracted wire in this session, so the spread printed here is only a guide. On run 028's database
# this put 24 buffers in front of three leaves of the late gate and 21 leaves of free-running flops,
# and the clock-tree check then read 0.725 / 0.501 / 0.352 ns of skew at slow / typical / fast on the
# extraction of the result, with setup at slow and hold at fast as before (+0.124 and +0.070 ns).
set close_skew_target 0.72
set close_skew_buffers 3
set close_sram_skew_buffers 1
set close_skew_cell sg13g2_buf_4
proc clk_register_pins {} {
  set pins {}
  foreach pin [get_pins -of_objects [get_cells *] -filter "direction == input"] {
    if {![get_property $pin is_register_clock]} { continue }
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "sg13g2_slgcp_1"} { continue }
    set names [lmap clock [get_property $pin clocks] { get_name $clock }]
    if {"clk" in $names} { lappend pins $pin }
  }
  return $pins
}
proc clock_spread {pins} {
  set arrivals {}
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e9} { lappend arrivals $arrival }
  }
  return [list [tcl::mathfunc::max {*}$arrivals] [tcl::mathfunc::min {*}$arrivals]]
}
set skew_pins [clk_register_pins]
set drivers [dict create]
set driver_cells [dict create]
foreach pin $skew_pins {
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {[llength $driver] != 1} { continue }
  set cell [get_cells -of_objects $driver]
  dict lappend drivers [get_full_name $cell] $pin
  dict set driver_cells [get_full_name $cell] $cell
}
lassign [clock_spread $skew_pins] latest earliest
puts [format "clock skew before: %d clk register pins behind %d drivers, latest %.3f ns, earliest %.3f, spread %.3f" \
  [llength $skew_pins] [dict size $drivers] $latest $earliest [expr {$latest - $earliest}]]
set skew_buffers 0
dict for {name pins} $drivers {
  set cell [dict get $driver_cells $name]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $name]] }
  if {$inst eq "NULL"} { error "clock skew: no instance $name" }
  set master [[$inst getMaster] getName]
  if {[string match {u_core.u_tap_line.*} $name] || [string match {u_pad_*} $name]} { continue }
  set limit $close_skew_buffers
  if {[llength [lmap pin $pins { expr {[string match RM_* [get_property [get_cells -of_objects $pin] ref_name]] ? $pin : [continue]} }]]} {
    set limit $close_sram_skew_buffers
  }
  if {[string match sg13g2_buf_* $master]} {
    set input A
  } elseif {$master eq "sg13g2_slgcp_1"} {
    set input CLK
  } else {
    continue
  }
  for {set added 0} {$added < $limit} {incr added} {
    set first [lindex [clock_spread $pins] 1]
    if {$first >= $latest - $close_skew_target} { break }
    set iterm [$inst findITerm $input]
    set location [pin_center $iterm]
    incr skew_buffers
    insert_buffer -buffer_cell $close_skew_cell -load_pins [get_pins -of_objects $cell -filter "lib_pin_name == $input"] \
      -location $location -buffer_name clock_skew_$skew_buffers -net_name clock_skew_${skew_buffers}_clock
    puts [format "clock skew: %s (%s) earliest %.3f ns, %s in front of its %s at %.1f %.1f um" $name $master $first \
      $close_skew_cell $input {*}$location]
  }
}
lassign [clock_spread $skew_pins] latest earliest
puts [format "clock skew after %d buffers: latest %.3f ns, earliest %.3f, spread %.3f (this session's wires)" \
  $skew_buffers $latest $earliest [expr {$latest - $earliest}]]

# Inserting buffers on routed nets stops the incremental global router (GRT-0703), so it is done
# first, as in the ECO, and the nets whose pins changed lose their wires before the router starts.
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
}
set edited_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial]} { continue }
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    lappend edited_nets $net
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
}
global_route -start_incremental
source flow/opens.tcl
foreach net $edited_nets { mark_for_reroute $net }

# SETUP
# Sizing and pin swaps only, as in the setup ECO. The new buffers' nets have no extracted wire in
# this session (EST-0027); they stand beside their drivers, and the margin holds what their route
# adds.
repair_timing -setup -setup_margin $close_setup_margin -skip_buffering -skip_gate_cloning -skip_buffer_removal \
  -skip_last_gasp
report_worst_slack -max -digits 3
report_tns -digits 3
foreach net $held_nets { $net setDoNotTouch 0 }

# LEGALIZATION
set touched {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend touched $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lrange [dict get $before $name] 1 2] ne [list [$inst getLocation] [$inst getOrient]]} {
    lappend touched $inst
  }
}
set touched [lsort -unique $touched]

# ROUTING OF THE CHANGED NETS
set nets {}
foreach inst $touched {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set nets [$net getName] $net }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} { continue }
  set name [$net getName]
  set pins [lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} { dict set nets $name $net }
}
dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "closing ECO: [llength $touched] new, resized or moved cells, [dict size $nets] nets routed again"
global_route -end_incremental -congestion_report_file $reports/${to}_congestion.rpt
guide_unrouted_nets $block

filler_placement -prefix FILLC_ [concat $decap_cells sg13g2_fill_2 sg13g2_fill_1]
global_connect
check_placement -verbose
set route_args [list -output_drc $reports/${to}_route_drc.rpt -drc_report_iter_step 10 -verbose 1]
detailed_route {*}$route_args

# ANTENNAS
set violations [check_antennas -report_file $reports/${to}_antennas.rpt]
puts "antenna violations after the closing ECO route: $violations"
for {set round 1} {$round <= 3 && $violations > 0} {incr round} {
  set held_nets {}
  foreach net [$block getNets] {
    if {[$net isDoNotTouch] && ![$net isSpecial]} {
      $net setDoNotTouch 0
      lappend held_nets $net
    }
  }
  remove_fillers
  repair_antennas $antenna_diode -iterations 1 -ratio_margin $antenna_margin
  foreach net $held_nets { $net setDoNotTouch 1 }
  detailed_placement
  filler_placement -prefix FILLCA_ [concat $decap_cells sg13g2_fill_2 sg13g2_fill_1]
  global_connect
  check_placement -verbose
  detailed_route {*}$route_args
  set violations [check_antennas -report_file $reports/${to}_antennas.rpt]
  puts "antenna violations after round $round: $violations"
}

write_db $::env(FLOW_DIR)/$to.odb
