source $::env(FLOW_SETTINGS)

read_db $::env(ECO_DIR)/6_final.odb
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(ECO_DIR)/reports
file mkdir $reports

# MISSES
# The lists of eco/misses.tcl, one for each corner, name the driver or load pins over a limit.
set miss_nets [dict create]
set hold_misses {}
foreach file [split $::env(MISS_FILES)] {
  if {![file exists $file]} { error "no miss list $file" }
  set stream [open $file]
  foreach line [split [string trim [read $stream]] "\n"] {
    if {$line eq ""} { continue }
    lassign [split $line "\t"] kind pin value limit
    if {$kind eq "hold"} { lappend hold_misses "$value ns at $pin ([file rootname [file tail $file]])"; continue }
    if {![regexp {^(.+)/([^/]+)$} $pin -> inst_name pin_name]} { error "unparsed miss line: $line" }
    set inst [$block findInst [string map {\\ {}} $inst_name]]
    if {$inst eq "NULL"} { error "no instance for the miss at $pin" }
    set net [[$inst findITerm $pin_name] getNet]
    dict lappend miss_nets [$net getName] "$kind $value/$limit at $pin"
  }
  close $stream
}
puts "nets with a miss: [dict size $miss_nets]"
puts "hold misses from scan_en: [llength $hold_misses] [join $hold_misses {; }]"

# FREE SPARE BUFFERS
# A spare buffer is free while its input is on a tie net of its group and its output drives
# nothing. The clock buffers of the spare flops carry the group's name too, and are left out.
proc free_spare_buffers {block} {
  set free {}
  foreach inst [$block getInsts] {
    if {![regexp {^spare_r\d+_c\d+_buf_2$} [$inst getName]]} { continue }
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    if {$input eq "NULL" || [$input getFirstOutput] eq "NULL"} { continue }
    if {![string match sg13g2_tie* [[[[$input getFirstOutput] getInst] getMaster] getName]]} { continue }
    if {$output ne "NULL" && [llength [$output getITerms]] > 1} { continue }
    lappend free $inst
  }
  return $free
}

# SNAPSHOT
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
global_route -start_incremental

# SPLITS
# The loads of a net with a miss are sorted by their distance from its driver, and the farther
# half moves behind the free spare buffer nearest to their centre, which the net then drives in
# their place. An antenna diode goes with the nearer of its neighbouring loads.
set touched_nets [dict create]
set taken {}
dict for {name reasons} $miss_nets {
  set net [$block findNet $name]
  set driver [$net getFirstOutput]
  lassign [$driver getAvgXY] found dx dy
  set loads {}
  set diodes {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    lassign [$iterm getAvgXY] found x y
    set entry [list [expr {abs($x - $dx) + abs($y - $dy)}] $iterm $x $y]
    if {[[[$iterm getInst] getMaster] getName] eq $antenna_diode} { lappend diodes $entry } else { lappend loads $entry }
  }
  set loads [lsort -integer -index 0 $loads]
  set count [llength $loads]
  if {$count < 2} { error "net $name has a miss but fewer than two loads" }
  set far [lrange $loads [expr {$count / 2}] end]
  set near [lrange $loads 0 [expr {$count / 2 - 1}]]
  set cx 0
  set cy 0
  foreach entry $far { incr cx [lindex $entry 2]; incr cy [lindex $entry 3] }
  set cx [expr {$cx / [llength $far]}]
  set cy [expr {$cy / [llength $far]}]

  set best {}
  foreach spare [free_spare_buffers $block] {
    lassign [[$spare findITerm A] getAvgXY] found sx sy
    set distance [expr {abs($sx - $cx) + abs($sy - $cy)}]
    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $spare] }
  }
  if {$best eq ""} { error "no free spare buffer left for net $name" }
  lassign $best distance spare

  # The spares are dont_touch, so that no optimization takes them; the mark is lifted for the edit.
  set tie_net [[$spare findITerm A] getNet]
  dict set touched_nets [$tie_net getName] $tie_net
  set spare_held [$spare isDoNotTouch]
  set tie_held [$tie_net isDoNotTouch]
  $spare setDoNotTouch 0
  $tie_net setDoNotTouch 0
  set old_output [[$spare findITerm X] getNet]
  [$spare findITerm A] disconnect
  [$spare findITerm A] connect $net
  if {$old_output ne "NULL"} {
    [$spare findITerm X] disconnect
    if {[llength [$old_output getITerms]] == 0 && [llength [$old_output getBTerms]] == 0} { odb::dbNet_destroy $old_output }
  }
  set new_net [odb::dbNet_create $block "${name}_eco"]
  [$spare findITerm X] connect $new_net
  foreach entry $far {
    set iterm [lindex $entry 1]
    $iterm disconnect
    $iterm connect $new_net
  }
  foreach diode $diodes {
    lassign $diode _ iterm x y
    set nearest {}
    foreach entry [concat $near $far] {
      set d [expr {abs([lindex $entry 2] - $x) + abs([lindex $entry 3] - $y)}]
      if {$nearest eq "" || $d < [lindex $nearest 0]} { set nearest [list $d [lindex $entry 1]] }
    }
    if {[[lindex $nearest 1] getNet] ne $net} {
      $iterm disconnect
      $iterm connect $new_net
    }
  }
  $spare setDoNotTouch $spare_held
  $tie_net setDoNotTouch $tie_held
  dict set touched_nets $name $net
  dict set touched_nets [$new_net getName] $new_net
  lappend taken [$spare getName]
  lassign [$spare getLocation] sx sy
  puts [format "split %s (%s): %d of %d loads behind %s at (%.1f, %.1f) um, %.0f um from their centre" $name \
    [join $reasons "; "] [llength $far] $count [$spare getName] [expr {$sx / double($dbu)}] [expr {$sy / double($dbu)}] \
    [expr {$distance / double($dbu)}]]
}

# HOLD: A DELAY AT THE ROOT
# The enable may change at the clk edge of its pin (no minimum input delay), and its tree reaches
# the nearest flops in under 1 ns while the clock tree takes up to 2.9 ns at the slow corner
# (-1.63, -1.07 and -0.76 ns of hold at slow, typical and fast on release 1.0). A delay between the
# pad and the tree's first buffer delays every scan-enable pin alike and leaves setup (over 20 ns
# to spare at the 40 ns scan clock) met. It is built from whole spare groups next to the pad, so
# that the pad's net stays short and the long net to the tree's first buffer keeps that buffer's
# large gate (ending it on a small spare gate instead broke the antenna ratio, 797 against 200 on
# Metal3, in a trial on release 1.0's database). In each group the mux (select and second input low), the inverter, the NAND (second input high),
# the NOR (second input low), the AOI (A2 high, B1 low) and the buffer in a row, four inversions
# and so the enable's own polarity. On release 1.0's database two such groups moved the worst
# hold slack from -1.630, -1.073 and -0.758 ns to -0.365, -0.302 and -0.268 ns at the slow,
# typical and fast corners (extracted, in a trial), about 0.63, 0.39 and 0.25 ns a group, so four
# leave about 0.9, 0.5 and 0.2 ns to spare. The miss list after the ECO times hold again and
# fails on any miss.
set hold_groups 4
set hold_stages {
  sg13g2_mux2_1 A0 X {}
  sg13g2_inv_2 A Y {}
  sg13g2_nand2_1 A Y {B}
  sg13g2_nor2_1 A Y {}
  sg13g2_a21oi_1 A1 Y {A2}
  sg13g2_buf_2 A X {}
}
proc free_spare {block group master} {
  regsub {^sg13g2_} $master {} short
  set inst [$block findInst ${group}_$short]
  if {$inst eq "NULL"} { return NULL }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL" && [llength [$net getITerms]] > 1} { return NULL }
    } elseif {[$iterm isInputSignal]} {
      if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} { return NULL }
      if {![string match sg13g2_tie* [[[[$net getFirstOutput] getInst] getMaster] getName]]} { return NULL }
    }
  }
  return $inst
}
set chain {}
set chain_insts {}
if {[llength $hold_misses] > 0} {
  set port [$block findBTerm scan_en]
  set pad {}
  foreach iterm [[$port getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "pad"} { set pad [$iterm getInst] }
  }
  if {$pad eq ""} { error "no pad on scan_en" }
  set root [[$pad findITerm p2c] getNet]
  set root_loads {}
  foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne $antenna_diode} { lappend root_loads $iterm }
  }
  if {[llength $root_loads] == 0} { error "the scan_en pad drives no load" }
  lassign [[$pad findITerm p2c] getAvgXY] found px py

  # Groups whose six gates are all free, nearest to the pad first.
  set groups {}
  foreach inst [$block getInsts] {
    if {![regexp {^(spare_r\d+_c\d+)_tie_high$} [$inst getName] -> group]} { continue }
    set free 1
    foreach {master input output tie_pins} $hold_stages {
      if {[free_spare $block $group $master] eq "NULL"} { set free 0; break }
    }
    if {!$free} { continue }
    lassign [$inst getLocation] gx gy
    lappend groups [list [expr {abs($gx - $px) + abs($gy - $py)}] $group]
  }
  if {[llength $groups] < $hold_groups} { error "only [llength $groups] whole spare groups are free" }
  set groups [lrange [lsort -integer -index 0 $groups] 0 [expr {$hold_groups - 1}]]

  set previous $root
  set index 0
  foreach entry $groups {
    set group [lindex $entry 1]
    set high [[[$block findInst ${group}_tie_high] findITerm L_HI] getNet]
    foreach {master input output tie_high} $hold_stages {
      set inst [free_spare $block $group $master]
      set held [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      foreach pin [concat [list $input] $tie_high] {
        set tie_net [[$inst findITerm $pin] getNet]
        dict set touched_nets [$tie_net getName] $tie_net
        set tie_held [$tie_net isDoNotTouch]
        $tie_net setDoNotTouch 0
        [$inst findITerm $pin] disconnect
        $tie_net setDoNotTouch $tie_held
      }
      [$inst findITerm $input] connect $previous
      foreach pin $tie_high {
        set high_held [$high isDoNotTouch]
        $high setDoNotTouch 0
        [$inst findITerm $pin] connect $high
        $high setDoNotTouch $high_held
        dict set touched_nets [$high getName] $high
      }
      set old_output [[$inst findITerm $output] getNet]
      if {$old_output ne "NULL"} {
        [$inst findITerm $output] disconnect
        if {[llength [$old_output getITerms]] == 0 && [llength [$old_output getBTerms]] == 0} { odb::dbNet_destroy $old_output }
      }
      set next [odb::dbNet_create $block "scan_en_hold_[incr index]"]
      [$inst findITerm $output] connect $next
      $inst setDoNotTouch $held
      dict set touched_nets [$previous getName] $previous
      dict set touched_nets [$next getName] $next
      lappend chain [$inst getName]
      lappend chain_insts $inst
      set previous $next
    }
    lassign [[$block findInst ${group}_tie_high] getLocation] gx gy
    puts [format "hold delay: group %s at (%.1f, %.1f) um, %.0f um from the pad's output" $group \
      [expr {$gx / double($dbu)}] [expr {$gy / double($dbu)}] [expr {[lindex $entry 0] / double($dbu)}]]
  }
  # The pad's loads (the tree's first buffer) and their diodes move to the chain's end.
  foreach iterm [$root getITerms] {
    if {![$iterm isInputSignal] || [$iterm getInst] in $chain_insts} { continue }
    $iterm disconnect
    $iterm connect $previous
  }
  puts "hold delay: [llength $chain] spare gates between the scan_en pad and [llength $root_loads] loads: $chain"
}
set taken [concat $taken $chain]
puts "spare cells taken: [llength $taken] $taken"

# METAL ONLY
# No cell may change its master, place or orientation, fill included.
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    puts "cell changed: $name"
    incr moved
  }
}
if {$moved > 0 || [dict size $before] != [llength [$block getInsts]]} { error "the ECO changed $moved cells" }

# ROUTING OF THE CHANGED NETS
dict for {name net} $touched_nets {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "nets routed again: [dict size $touched_nets] [dict keys $touched_nets]"
global_route -end_incremental -congestion_report_file $reports/6_1_eco_congestion.rpt

# With no miss the database is written unchanged, since the detailed router would work over the
# whole design for nothing.
if {[dict size $touched_nets] > 0} {
  source flow/opens.tcl
  guide_unrouted_nets $block
  detailed_route -output_drc $reports/6_1_eco_route_drc.rpt -drc_report_iter_step 10 -verbose 1

  # ANTENNAS
  # A metal-only change cannot add diodes. The count is kept for the record, and sign-off's
  # antenna check judges the wires.
  set violations [check_antennas -report_file $reports/6_1_eco_antennas.rpt]
  puts "antenna violations after the ECO route: $violations"
}

# OUTPUTS
set out [open $reports/6_1_eco_spares.txt w]
foreach name $taken { puts $out $name }
close $out
write_db $::env(ECO_DIR)/6_1_eco.odb
write_def $::env(ECO_DIR)/6_1_eco.def
write_verilog -remove_cells [concat $fill_cells $decap_cells] $::env(ECO_DIR)/6_1_eco.v
