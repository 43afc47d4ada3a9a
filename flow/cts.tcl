source $::env(FLOW_SETTINGS)

# CORNERS
# Setup is repaired at the slow corner and hold at the fast one, with both loaded.
define_corners slow fast
foreach lib $slow_libs { read_liberty -corner slow $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }
read_db $::env(FLOW_DIR)/3_4_spares.odb
read_sdc $::env(FLOW_SDC)
source $platform_dir/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use [get_lib_cells $dont_use_cells]

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site_width [expr {round(0.48 * $dbu)}]
set row_height [expr {round(3.78 * $dbu)}]

# CLOCK ROOT
set clock_pad {}
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
  if {[[$iterm getMTerm] getName] eq "pad"} { set clock_pad [$iterm getInst] }
}
if {$clock_pad eq ""} { error "no pad on port clk" }
set root_net [[$clock_pad findITerm p2c] getNet]
lassign [[$clock_pad findITerm p2c] getAvgXY] found pad_x pad_y
puts "clock pad [$clock_pad getName], root net [$root_net getName], [llength [$root_net getITerms]] pins"

# FLOORPLAN POINTS
# The trunk runs along the top row of the south band and up the middle of the central channel.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} { lappend srams $inst }
}
set west_right [tcl::mathfunc::min {*}[lmap inst $srams { [$inst getBBox] xMax }]]
set east_left [tcl::mathfunc::max {*}[lmap inst $srams { [$inst getBBox] xMin }]]
set sram_bottom [tcl::mathfunc::min {*}[lmap inst $srams { [$inst getBBox] yMin }]]
set sram_top [tcl::mathfunc::max {*}[lmap inst $srams { [$inst getBBox] yMax }]]
set channel_x [expr {($west_right + $east_left) / 2}]
set south_y [expr {[$core yMin] + (($sram_bottom - [$core yMin]) / $row_height - 1) * $row_height}]
set north_y [expr {[$core yMin] + (($sram_top - [$core yMin]) / $row_height + 4) * $row_height}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set start_x [expr {[$core xMin] + 2 * $site_width}]

# TRUNK RULE
set widths {}
set spacings {}
foreach name {Metal2 Metal3 Metal4 Metal5} {
  set layer [$tech findLayer $name]
  lappend widths $name [expr {2.0 * [$layer getWidth] / $dbu}]
  lappend spacings $name [expr {2.0 * [$layer getSpacing] / $dbu}]
}
create_ndr -name clock_trunk -width $widths -spacing $spacings
set trunk_rule [$block findNonDefaultRule clock_trunk]

# Buffers are spread evenly along a path of points, at most trunk_buffer_distance apart, the first
# at its start and the last at its end. Each drives the next, and the last net is returned.
proc build_chain {prefix input_net points first_master} {
  global block db dbu core site_width row_height trunk_buffer trunk_buffer_distance trunk_rule chain_cells
  set length 0.0
  foreach {x1 y1} [lrange $points 0 end-2] {x2 y2} [lrange $points 2 end] {
    set length [expr {$length + abs($x2 - $x1) + abs($y2 - $y1)}]
  }
  set stages [expr {int(ceil($length / ($trunk_buffer_distance * $dbu)))}]
  set net $input_net
  for {set stage 0} {$stage <= $stages} {incr stage} {
    set goal [expr {$length * $stage / $stages}]
    foreach {x1 y1} [lrange $points 0 end-2] {x2 y2} [lrange $points 2 end] {
      set segment [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
      if {$goal <= $segment} {
        set fraction [expr {$segment > 0 ? $goal / $segment : 0.0}]
        set x [expr {round($x1 + ($x2 - $x1) * $fraction)}]
        set y [expr {round($y1 + ($y2 - $y1) * $fraction)}]
        break
      }
      set goal [expr {$goal - $segment}]
    }
    set master [$db findMaster [expr {$stage == 0 ? $first_master : $trunk_buffer}]]
    set name [format "%s_%d" $prefix $stage]
    set inst [odb::dbInst_create $block $master $name]
    set x [expr {[$core xMin] + (($x - [$master getWidth] / 2 - [$core xMin]) / $site_width) * $site_width}]
    set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    set net [odb::dbNet_create $block ${name}_clock]
    [$inst findITerm X] connect $net
    $net setSigType CLOCK
    $net setNonDefaultRule $trunk_rule
    lappend chain_cells $inst
  }
  return $net
}
set chain_cells {}

# TAP LINE BRANCH
# The tap line takes its own chain from the root, so that its delay is set here and not by the
# tree builder. It runs beside the trunk, up the whole channel and along the north band.
set line_root [$block findInst u_core.u_tap_line.u_root.u_mux]
set line_pin [$line_root findITerm A0]
lassign [$line_pin getAvgXY] found line_x line_y
set branch_points [list $start_x $south_y $channel_x $south_y $channel_x $north_y $line_x $north_y $line_x $line_y]
# The tap line cells are dont_touch, so the root mux is opened for the one connection.
$line_root setDoNotTouch 0
$line_pin disconnect
set branch_net [build_chain clock_branch $root_net $branch_points $trunk_buffer]
$line_pin connect $branch_net
$line_root setDoNotTouch 1

# TRUNK
set trunk_points [list [expr {$start_x + 30 * $site_width}] $south_y $channel_x $south_y $channel_x $centre_y]
set tap_net [build_chain clock_trunk $root_net $trunk_points $clock_root_buffer]
puts [format "trunk from %.1f %.1f to %.1f %.1f, tap net %s" [expr {$pad_x / double($dbu)}] [expr {$pad_y / double($dbu)}] \
  [expr {$channel_x / double($dbu)}] [expr {$centre_y / double($dbu)}] [$tap_net getName]]

# SINKS TO THE TAP
# Register and clock gate clock pins move from the root net to the tap net. SRAM clock pins and the
# clock inputs of muxes and the forwarded clock inverter are held back. Spare flops stay with the
# registers: hung by hand on the input nets of leaf buffers (run 011) they became the earliest sinks
# and their clock pins saw up to 413 ps of slew at typical.
set held_pins {}
set moved 0
foreach iterm [$root_net getITerms] {
  if {![$iterm isInputSignal]} { continue }
  set inst [$iterm getInst]
  if {[lsearch -exact $chain_cells $inst] >= 0} { continue }
  $iterm disconnect
  set master [[$inst getMaster] getName]
  if {[[$iterm getMTerm] getName] eq "CLK" && ([string match *_*df* $master] || $master eq "sg13g2_slgcp_1")} {
    $iterm connect $tap_net
    incr moved
  } else {
    lappend held_pins $iterm
  }
}
puts "register and gate clock pins moved to the tap net: $moved, held back: [llength $held_pins]"

global_connect
foreach inst $chain_cells { $inst setDoNotTouch 1 }
detailed_placement
foreach inst $chain_cells { $inst setPlacementStatus FIRM }

# LOWER TWO LEVELS
# Every flop sits two stages below the register tree built further down: behind its clock gate and a
# leaf buffer, or behind a group buffer and a leaf buffer. The gate and the group buffer stand at the
# same place in the tree, so gated and ungated flops are balanced by construction, and the tree
# builder sees only gate and group buffer inputs as sinks. Leaf clusters hold at most
# cts_cluster_size flops, split by place, each behind one buffer at its centre, and a gate or group
# buffer drives at most cts_cluster_size leaf buffers, since a gate counts as a driver. A gate with
# up to eight flops still gets its leaf buffer, to keep its depth.
proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list $x $y]
}

# Halves the pins along the longer side of their box until each part has at most size pins and a
# box no longer than span on its two sides together.
proc split_pins {pins size span} {
  global dbu
  set xs [lmap pin $pins { lindex [pin_location $pin] 0 }]
  set ys [lmap pin $pins { lindex [pin_location $pin] 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $pins] <= $size && $width + $height <= $span * $dbu} { return [list $pins] }
  set keyed [lmap pin $pins { list [lindex [pin_location $pin] [expr {$width >= $height ? 0 : 1}]] $pin }]
  set sorted [lmap entry [lsort -integer -index 0 $keyed] { lindex $entry 1 }]
  set half [expr {[llength $pins] / 2}]
  concat [split_pins [lrange $sorted 0 $half-1] $size $span] [split_pins [lrange $sorted $half end] $size $span]
}

# Puts one buffer of master in front of each cluster of pins, at the cluster's centre, and returns
# the buffers' input pins.
proc buffer_clusters {pins master_name prefix span} {
  global block db core site_width row_height cts_cluster_size
  set master [$db findMaster $master_name]
  set inputs {}
  set index 0
  foreach cluster [split_pins $pins $cts_cluster_size $span] {
    set sum_x 0
    set sum_y 0
    foreach pin $cluster {
      lassign [pin_location $pin] x y
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $cluster] - [$master getWidth] / 2}]
    set y [expr {$sum_y / [llength $cluster]}]
    set name ${prefix}_$index
    incr index
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}] \
      [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_clock]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    foreach pin $cluster {
      $pin disconnect
      $pin connect $net
    }
    lappend inputs [$buffer findITerm A]
  }
  return $inputs
}

# A weak gate cannot drive its leaf buffers over their wires (run 024: 1.16 ns of slew and 0.76 ns
# behind a gate with four leaves), so each gate drives one strong buffer beside it, and that buffer
# drives the leaves. Ungated groups take a small buffer of about the gate's delay in its place, ahead
# of the same strong buffer. A gate whose leaves spread beyond group_span gets a strong buffer for
# each part.
proc place_beside {inst x y} {
  global core site_width row_height
  $inst setLocation [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}] \
    [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
  $inst setPlacementStatus PLACED
}

proc drive_inputs {driver_net inputs name x y} {
  global block db drive_buffer
  set drive [odb::dbInst_create $block [$db findMaster $drive_buffer] $name]
  place_beside $drive $x $y
  set net [odb::dbNet_create $block ${name}_clock]
  $net setSigType CLOCK
  [$drive findITerm X] connect $net
  foreach input $inputs { $input connect $net }
  [$drive findITerm A] connect $driver_net
}

# Gate trees
# Each gate moves to the centre of its leaf buffers first. Where the placer left it, near the logic
# of its enable, it stood up to 916 um from its flops (run 025: FIFO 1's write pointer gate, nine
# flops within 70 um), and the mean delay below a gate followed that distance (correlation 0.80) from
# 0.41 to 0.90 ns. A gate that moves farther than enable_reach from the driver of its enable gets a
# strong buffer beside that driver for its own enable wire. Timing repair did not mend these wires
# in run 025: merger head 0's enable ended 0.166 pF behind a nand3_1 and 0.211 pF behind a nor2_2,
# and missed setup by 0.232 ns at the slow corner, since a gate also takes its clock earlier than
# its flops.
proc buffer_enable {gate} {
  global block db dbu enable_reach enable_buffer
  set pin [$gate findITerm GATE]
  set net [$pin getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { return 0 }
  lassign [$pin getAvgXY] found x y
  lassign [$driver getAvgXY] found dx dy
  if {abs($x - $dx) + abs($y - $dy) <= $enable_reach * $dbu} { return 0 }
  set buffer [odb::dbInst_create $block [$db findMaster $enable_buffer] [$gate getName]_enable_buffer]
  place_beside $buffer $dx $dy
  set out [odb::dbNet_create $block [$gate getName]_enable]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $out
  $pin disconnect
  $pin connect $out
  return 1
}

set gates 0
set enable_buffers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} { continue }
  set net [[$inst findITerm GCLK] getNet]
  set pins [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  set leaves [buffer_clusters $pins $leaf_buffer [$inst getName]_leaf $leaf_span]
  set sum_x 0
  set sum_y 0
  foreach leaf $leaves {
    lassign [pin_location $leaf] x y
    incr sum_x $x
    incr sum_y $y
  }
  place_beside $inst [expr {$sum_x / [llength $leaves]}] [expr {$sum_y / [llength $leaves]}]
  incr enable_buffers [buffer_enable $inst]
  lassign [$inst getLocation] x y
  set index 0
  foreach part [split_pins $leaves $cts_cluster_size $group_span] {
    drive_inputs $net $part [$inst getName]_drive_$index $x $y
    incr index
  }
  incr gates
}

# Ungated flops
set register_pins [lmap iterm [$tap_net getITerms] {
  expr {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && [[[$iterm getInst] getMaster] getName] ne "sg13g2_slgcp_1" ? $iterm : [continue]}
}]
set leaf_inputs [buffer_clusters $register_pins $leaf_buffer clock_leaf $leaf_span]
set group_inputs [buffer_clusters $leaf_inputs $group_buffer clock_group $group_span]
foreach input $group_inputs {
  set group [$input getInst]
  set leaves [lmap iterm [[[$group findITerm X] getNet] getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  foreach leaf $leaves { $leaf disconnect }
  lassign [$group getLocation] x y
  drive_inputs [[$group findITerm X] getNet] $leaves [$group getName]_drive $x $y
  $input connect $tap_net
}
puts "clock gates: $gates, enable buffers: $enable_buffers"
puts "ungated flops [llength $register_pins] behind [llength $leaf_inputs] leaf and\
 [llength $group_inputs] group buffers"
global_connect
detailed_placement

# TREE NETS
# Below the tap, CTS builds the register tree and one small tree behind each clock mux: the hit and
# t0 banks, the SPI shifter and the time base. The tap line nets are dont_touch and stay out, and
# the gates' trees are built above.
set tree_nets [list [$tap_net getName]]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ne "sg13g2_mux2_2" || ![string match *.u_mux [$inst getName]]} { continue }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} { continue }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isDoNotTouch]} { continue }
    set loads [llength [lmap load [$net getITerms] { expr {[$load isInputSignal] ? 1 : [continue]} }]]
    if {$loads > 1} { lappend tree_nets [$net getName] }
  }
}
puts "tree nets: [llength $tree_nets]"

# The register tree's sinks are now about 360 gates and group buffers spread over the core. With
# clusters of six sinks within 150 um, buffers every 300 um and macro-aware buffer places, the tree
# builder stopped its H-tree at regions of 500 by 570 um and hung their sinks up to 1.3 mm from their
# leaf buffer, where a macro had pushed it (run 024: 0.68 ns in one stage, 1.0 ns of spread at the
# sinks). Here it clusters nothing, stops at regions of at most cts_upper_fanout sinks, buffers by its
# own characterization, and places its buffers at the branch points, which detailed placement then
# moves off the macros to the nearest free site (run 025: 0.37 ns of spread at the sinks). The fanout
# limit exists only for the tree builder, which takes its H-tree's leaf size from it; no SDC sets one,
# and it is lifted again with a value that no net reaches.
set_max_fanout $cts_upper_fanout [current_design]
clock_tree_synthesis -clk_nets [join $tree_nets] -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -apply_ndr none -repair_clock_nets -no_obstruction_aware
set_max_fanout 1000000 [current_design]
write_db $::env(FLOW_DIR)/4_1_tree.odb

# HELD PINS
# Each held pin joins a net of the register tree near it, at a level that lines its sinks up with
# the flops, which sit two stages below the tree's leaf buffers. A clock mux has about one buffer of
# its own tree behind it, so it joins a leaf buffer's output like the gates and group buffers. Each
# SRAM gets a buffer of its own beside its pins, hung there too, which puts its clock about one
# buffer ahead of the flops, so that the 7.48 ns read path gains that time. Where no net at that
# level within reach has room under the fanout limit of 8, the pin goes one level higher.
set tree_buffers {}
set pending [list $tap_net]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach load [$net getITerms] {
    set inst [$load getInst]
    if {![$load isInputSignal] || ![string match clkbuf_* [$inst getName]]} { continue }
    lappend tree_buffers $inst
    lappend pending [[$inst findITerm X] getNet]
  }
}
set leaf_buffers {}
foreach inst $tree_buffers {
  foreach load [[[$inst findITerm X] getNet] getITerms] {
    if {[$load isInputSignal] && ![string match clkbuf_* [[$load getInst] getName]]} {
      lappend leaf_buffers $inst
      break
    }
  }
}
puts "register tree buffers: [llength $tree_buffers], leaf buffers: [llength $leaf_buffers]"

proc input_loads {net} {
  llength [lmap load [$net getITerms] { expr {[$load isInputSignal] ? 1 : [continue]} }]
}

# Level 0 is the leaf buffer's own output, level 1 its input.
proc ancestor {inst levels} {
  if {$levels == 0} { return [[$inst findITerm X] getNet] }
  set net [[$inst findITerm A] getNet]
  for {set level 1} {$level < $levels} {incr level} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} { return $net }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

proc hang {pins levels} {
  global leaf_buffers cts_cluster_size dbu hang_reach
  lassign [[lindex $pins 0] getAvgXY] found x y
  set ranked {}
  foreach inst $leaf_buffers {
    lassign [$inst getLocation] bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    lappend ranked [list $distance $inst]
  }
  set ranked [lsort -integer -index 0 $ranked]
  set near [lmap entry $ranked { expr {[lindex $entry 0] <= $hang_reach * $dbu ? $entry : [continue]} }]
  if {[llength $near] == 0} { set near [lrange $ranked 0 0] }
  for {set level $levels} {$level <= $levels + 3} {incr level} {
    foreach entry $near {
      set net [ancestor [lindex $entry 1] $level]
      if {[input_loads $net] + [llength $pins] > $cts_cluster_size} { continue }
      foreach pin $pins { $pin connect $net }
      return [format "%s, level %d, leaf at %.0f um" [$net getName] $level [expr {[lindex $entry 0] / double($dbu)}]]
    }
  }
  error "no tree net with room for [[[lindex $pins 0] getInst] getName]"
}

set by_instance [dict create]
foreach pin $held_pins { dict lappend by_instance [[$pin getInst] getName] $pin }
dict for {name pins} $by_instance {
  set inst [[lindex $pins 0] getInst]
  if {[[$inst getMaster] getName] ne $sram_master} {
    puts "$name: [hang $pins 0]"
    continue
  }
  set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_4] ${name}_clock_buffer]
  lassign [[$inst findITerm B_CLK] getAvgXY] found x y
  $buffer setLocation [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}] \
    [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_clock]
  $net setSigType CLOCK
  [$buffer findITerm X] connect $net
  foreach pin $pins { $pin connect $net }
  puts "$name: [hang [list [$buffer findITerm A]] 0]"
}

global_connect
detailed_placement
global_connect
detailed_placement

# FAR TREE LOADS
# The tree builder's branch points for the register tree lie in the central channel, while the
# registers fill bands about 1.3 mm long between the SRAM rows. Run 016 had level-8 nets whose leaf
# buffers lay up to 1 mm from their driver, 131 such loads in all: the net of
# clkbuf_8_19__f_clock_trunk_3_clock at (1654, 873) um fed three leaves of the band at y = 1811 to
# 1871 um over 0.45 pF of wire, whose resistance left 0.71 ns of slew at their inputs (0.085 ns at
# the driver) and made the leaf stage 0.68 ns at the slow corner, against about 0.3 ns. Those were
# the latest 40 sinks, 3.177 ns, and the skew 0.953 ns against the plan's 0.8 ns.
# A tree buffer (leaf, SRAM or flop clock buffer) farther than far_load_distance from its net's
# driver moves to the nearest net of the same level whose driver lies within that distance and
# which has room under the cluster size, so that it keeps its number of stages. Repeaters were
# tried on run 016's tree database first: each adds a stage of about 0.15 ns, as much as it saves
# on the wire, and the late end did not move. The trunk rule (twice the width and spacing) on the
# far nets took the global-route skew from 0.764 to 0.606 ns, but the ECO's detailed route split 28
# of those nets and the reroute 14 others (run 017). A copy of the far loads' driver beside them
# put the long wire ahead of it and made them later at global route (0.946 ns of skew). The far
# loads that no nearer net can take stay where the tree builder hung them.
set tree_level [dict create [$tap_net getName] 0]
set level_nets [dict create]
set pending [list $tap_net]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set level [dict get $tree_level [$net getName]]
  foreach load [$net getITerms] {
    set inst [$load getInst]
    if {![$load isInputSignal] || ![string match clkbuf_* [$inst getName]]} { continue }
    set out [[$inst findITerm X] getNet]
    dict set tree_level [$out getName] [expr {$level + 1}]
    dict lappend level_nets [expr {$level + 1}] $out
    lappend pending $out
  }
}
set far_loads {}
dict for {name level} $tree_level {
  if {$level == 0} { continue }
  set net [$block findNet $name]
  lassign [[[$net getFirstOutput] getInst] getLocation] x y
  foreach load [$net getITerms] {
    set inst [$load getInst]
    if {![$load isInputSignal]} { continue }
    if {![string match clkbuf_* [$inst getName]] && ![string match *_clock_buffer [$inst getName]]} { continue }
    lassign [$inst getLocation] lx ly
    if {abs($lx - $x) + abs($ly - $y) > $far_load_distance * $dbu} { lappend far_loads [list $load $net $level] }
  }
}
set rehung 0
foreach entry $far_loads {
  lassign $entry load net level
  lassign [[$load getInst] getLocation] lx ly
  set best {}
  set best_distance {}
  foreach other [dict get $level_nets $level] {
    if {$other eq $net || [input_loads $other] >= $cts_cluster_size} { continue }
    lassign [[[$other getFirstOutput] getInst] getLocation] ox oy
    set distance [expr {abs($ox - $lx) + abs($oy - $ly)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  if {$best eq "" || $best_distance > $far_load_distance * $dbu} { continue }
  $load disconnect
  $load connect $best
  incr rehung
  puts [format "far load %s moved from %s to %s, %.0f um from its driver" [[$load getInst] getName] \
    [$net getName] [$best getName] [expr {$best_distance / double($dbu)}]]
}
puts "far tree loads: [llength $far_loads], moved to a nearer net: $rehung"

# UPPER LEVELS
# The first three levels below the tap span up to about 750 um between buffers. In run 030 one
# level-2 net (0.562 pF) brought its far buffer 0.888 ns after its driver, against 0.419 ns on the
# other half, and the 1,284 registers below it were the late end of the tree on the routed wires
# (1.449 ns of skew at the slow corner). These nets take the trunk rule, which halves their
# resistance for a few tracks.
set upper_tree_levels 3
set upper_nets 0
dict for {name level} $tree_level {
  if {$level < 1 || $level > $upper_tree_levels} { continue }
  [$block findNet $name] setNonDefaultRule $trunk_rule
  incr upper_nets
}
puts "upper tree nets on the trunk rule: $upper_nets"

# CONSTRAINTS ON THE BUILT TREE
# The SDC is read again with the tree in place. Port budgets then count from the mean register
# clock arrival, and the tap clocks are created on the tap line.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set reports $::env(FLOW_DIR)/reports
file mkdir $reports
report_clock_skew -digits 3 > $reports/4_cts_skew_before_repair.rpt

# BALANCE
# The delay below a tree sink differs from group to group (0.35 to 0.88 ns at the slow corner in run
# 025: a gate or group buffer, its strong buffer and its leaves, over wires that follow the spread
# of the group's flops), and the tree builder balances only up to its sinks. Each pass measures the
# flops behind every sink (gate, group buffer, SRAM clock buffer) with the placement estimate. A sink
# whose latest flop lies more than balance_late after the mean of all flops moves one level up the
# tree, to the nearest net of that level with room under the cluster size within balance_reach; a
# sink whose earliest flop or SRAM pin lies more than balance_early before it gets a balance_buffer
# in front of it. The SRAM clock buffers take part, so that their designed lead stays inside the
# skew. The clock-tree check measures the result at every corner; the passes only steer.
proc tree_buffer {inst} {
  expr {[string match clkbuf_* [$inst getName]] || [string match wire* [$inst getName]]}
}

proc clock_pins_below {inst} {
  set found {}
  set pending [list [[$inst getFirstOutput] getNet]]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set load [$iterm getInst]
      if {[string match sg13g2_buf* [[$load getMaster] getName]]} {
        lappend pending [[$load getFirstOutput] getNet]
        continue
      }
      lappend found $iterm
    }
  }
  return $found
}

proc clock_arrivals {inst} {
  set arrivals {}
  foreach iterm [clock_pins_below $inst] {
    set arrival [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e9} { lappend arrivals $arrival }
  }
  return $arrivals
}

set balance_sinks {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    lappend balance_sinks [$inst findITerm CLK]
  } elseif {([string match clock_group_* $name] && ![string match *_drive $name]) || [string match *_clock_buffer $name]} {
    lappend balance_sinks [$inst findITerm A]
  }
}
for {set pass 1} {$pass <= $balance_passes} {incr pass} {
  set levels [dict create [$tap_net getName] 0]
  set level_nets [dict create]
  set pending [list $tap_net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set level [dict get $levels [$net getName]]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || ![tree_buffer [$iterm getInst]]} { continue }
      set out [[[$iterm getInst] getFirstOutput] getNet]
      dict set levels [$out getName] [expr {$level + 1}]
      dict lappend level_nets [expr {$level + 1}] $out
      lappend pending $out
    }
  }
  set measured {}
  set total 0.0
  set count 0
  foreach sink $balance_sinks {
    set arrivals [clock_arrivals [$sink getInst]]
    if {[llength $arrivals] == 0} { continue }
    lappend measured [list [tcl::mathfunc::max {*}$arrivals] [tcl::mathfunc::min {*}$arrivals] $sink]
    foreach arrival $arrivals { set total [expr {$total + $arrival}] }
    incr count [llength $arrivals]
  }
  if {$count == 0} { error "balance: no clock arrival measured behind the tree sinks" }
  set mean [expr {$total / $count}]
  set late_limit [expr {$mean + $balance_late}]
  set early_limit [expr {$mean - $balance_early}]
  puts [format "balance pass %d: %d clock pins, mean %.3f ns, latest %.3f, earliest %.3f" $pass $count $mean \
    [tcl::mathfunc::max {*}[lmap entry $measured { lindex $entry 0 }]] \
    [tcl::mathfunc::min {*}[lmap entry $measured { lindex $entry 1 }]]]
  set moved 0
  set delayed 0
  foreach entry $measured {
    lassign $entry latest earliest sink
    set name [[$sink getInst] getName]
    if {$latest > $late_limit} {
      set net [$sink getNet]
      if {![dict exists $levels [$net getName]]} { continue }
      set level [expr {[dict get $levels [$net getName]] - 1}]
      if {$level < 1} { continue }
      lassign [$sink getAvgXY] found x y
      set best {}
      set best_distance {}
      foreach other [dict get $level_nets $level] {
        if {[input_loads $other] >= $cts_cluster_size} { continue }
        foreach iterm [$other getITerms] {
          lassign [$iterm getAvgXY] found ox oy
          set distance [expr {abs($ox - $x) + abs($oy - $y)}]
          if {$best eq "" || $distance < $best_distance} {
            set best $other
            set best_distance $distance
          }
        }
      }
      if {$best eq "" || $best_distance > $balance_reach * $dbu} {
        puts [format "  %s latest %.3f ns: no net of level %d within reach" $name $latest $level]
        continue
      }
      $sink disconnect
      $sink connect $best
      incr moved
      puts [format "  %s latest %.3f ns: up to level %d, %s at %.0f um" $name $latest $level [$best getName] \
        [expr {$best_distance / double($dbu)}]]
    } elseif {$earliest < $early_limit} {
      set net [$sink getNet]
      set buffer [odb::dbInst_create $block [$db findMaster $balance_buffer] ${name}_balance_$pass]
      lassign [$sink getAvgXY] found x y
      place_beside $buffer $x $y
      set out [odb::dbNet_create $block ${name}_balance_${pass}_clock]
      $out setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $out
      $sink disconnect
      $sink connect $out
      incr delayed
      puts [format "  %s earliest %.3f ns: behind %s" $name $earliest $balance_buffer]
    }
  }
  puts "balance pass $pass: $moved sinks one level up, $delayed behind a buffer"
  global_connect
  detailed_placement
  estimate_parasitics -placement
}
report_clock_skew -digits 3 > $reports/4_cts_skew_balanced.rpt
report_wns -digits 3
report_worst_slack -min -digits 3

# STATIC TEST NET
# test_mode also reaches the tap line root mux, so its whole net is dont_touch and placement left
# it unbuffered, with a 19 ns slew at the far clock muxes. The root mux pin gets a buffer of its
# own, and the rest of the net is repaired with its case analysis lifted, because repair skips
# constant nets.
set test_pin [$line_root findITerm S]
[$test_pin getNet] setDoNotTouch 0
$line_root setDoNotTouch 0
insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [get_pins u_core.u_tap_line.u_root.u_mux/S] \
  -buffer_name test_mode_line_buffer -net_name test_mode_line
$line_root setDoNotTouch 1
[$test_pin getNet] setDoNotTouch 1
unset_case_analysis [get_ports test_mode]
repair_design
set_case_analysis 0 [get_ports test_mode]

# TIMING REPAIR
# With both corners loaded, a generated clock takes the latency of one corner against data of the
# other. The output port paths (out_clk) then read about 3 ns wrong either way, and the time base
# (tap_clock) shows hold misses of up to 2.7 ns that neither corner has alone, which hold repair
# would pad with chains of 60 buffers. Both are kept out of repair in this session and judged one
# corner at a time from the routed database.
set_false_path -to [get_ports {out_data* out_valid}]
set_false_path -hold -from [get_clocks {tap_clock tap_clock_inverted}]
set_false_path -hold -to [get_clocks {tap_clock tap_clock_inverted}]
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_last_gasp

source flow/rebuffer_chains.tcl
remove_rebuffer_chains $block 10
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
detailed_placement
global_connect
check_placement -verbose

# REPORTS
estimate_parasitics -placement
set report $reports/4_cts_timing.rpt
file delete $report
foreach command {
  {report_tns -digits 3}
  {report_wns -digits 3}
  {report_worst_slack -max -digits 3}
  {report_worst_slack -min -digits 3}
  {report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -unique_paths_to_endpoint -digits 3 -format end}
  {report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -unique_paths_to_endpoint -digits 3 -format end}
  {report_checks -path_delay max -group_path_count 2 -fields {slew cap fanout} -digits 3}
  {report_checks -path_delay min -group_path_count 2 -fields {slew cap fanout} -digits 3}
  {report_clock_skew -digits 3}
  {report_clock_latency -clocks clk -scenes slow -digits 3}
  {report_clock_latency -clocks clk -scenes fast -digits 3}
  {report_check_types -max_slew -max_capacitance -max_fanout -violators}
} {
  tee -file $report -append $command
}

write_db $::env(FLOW_DIR)/4_cts.odb
