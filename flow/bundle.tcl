source $::env(FLOW_SETTINGS)

read_db $::env(FLOW_DIR)/2_3_pdn.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# DESTINATIONS
# Each tap line cell is placed above the channels that its output reaches, at the mean x of their
# hit pads (t0_capture counts as the t0 pad). Repeater trees are followed down to the channels.
proc pad_x {name} {
  set pad [[ord::get_db_block] findInst $name]
  set box [$pad getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

proc destinations {inst} {
  global destination_cache
  set name [$inst getName]
  if {[info exists destination_cache($name)]} { return $destination_cache($name) }
  set result {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} { continue }
    set net [$iterm getNet]
    if {$net eq "NULL"} { continue }
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} { continue }
      set load_inst [$load getInst]
      set load_name [$load_inst getName]
      if {[regexp {channel_gen\\?\[([0-9]+)\\?\]} $load_name -> channel]} {
        lappend result u_pad_hit$channel
      } elseif {[string match {u_core.u_t0.*} $load_name]} {
        lappend result u_pad_t0
      } elseif {[string match {u_core.u_tap_line.*} $load_name]} {
        lappend result {*}[destinations $load_inst]
      }
    }
  }
  set destination_cache($name) [lsort -unique $result]
  return $destination_cache($name)
}

set bundle {}
foreach inst [$block getInsts] {
  if {[string match {u_core.u_tap_line.*} [$inst getName]]} { lappend bundle $inst }
}
if {[llength $bundle] == 0} {
  error "no tap line cells under u_core.u_tap_line"
}

# The time base's clock cells and its count reset synchronizer join the block of tap 1, which
# clocks them. Placed beside the time base flops, 400 to 600 um from the line, the clock cells' wire
# made stage 1 about 1.05 ns at the typical corner against about 0.6 ns for the others (run 026 at
# the tree stage), and that bin too wide. The synchronizer's flops went towards the rst_n pad, 1 mm
# from the rest of the count clock's tree, and their clock pins missed the slew limit (run 025).
set time_base_clock_cells {}
foreach name {u_core.u_time_base.u_count_mux.u_mux u_core.u_time_base.u_half_inverter.u_inverter
              u_core.u_time_base.u_half_mux.u_mux} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "time base clock cell $name not found" }
  lappend time_base_clock_cells $inst
}
foreach inst [$block getInsts] {
  if {[string match {u_core.u_time_base.u_count_reset.*} [$inst getName]]} { lappend time_base_clock_cells $inst }
}
if {[llength $time_base_clock_cells] < 5} { error "no flops of the count reset synchronizer found" }
set tap_clock_driver [$block findInst {u_core.u_tap_line.tap_gen\[1\].u_short.sd2_gen.u_delay}]
if {$tap_clock_driver eq "NULL"} { error "tap 1 not found" }

set groups [dict create]
foreach inst [concat [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $bundle] \
                     $time_base_clock_cells] {
  if {$inst in $time_base_clock_cells} {
    set pads [destinations $tap_clock_driver]
  } else {
    set pads [destinations $inst]
  }
  if {[llength $pads] == 0} {
    set target [expr {([$core xMin] + [$core xMax]) / 2}]
  } else {
    set sum 0
    foreach pad $pads { incr sum [pad_x $pad] }
    set target [expr {$sum / [llength $pads]}]
  }
  dict lappend groups $target $inst
}

# PLACEMENT
# Every group is packed into a block of rows under the north pads, centred on its target. A block
# that would overlap one already placed moves down a row at a time.
set site_width [expr {round(0.48 * $dbu)}]
set row_height [expr {round(3.78 * $dbu)}]
set block_width [expr {round(40.0 * $dbu)}]
set top_row_y [expr {[$core yMax] - round($bundle_row_depth * $dbu)}]
set top_row_y [expr {[$core yMin] + (($top_row_y - [$core yMin]) / $row_height) * $row_height}]
set placed_blocks {}

proc row_orient {y} {
  foreach row [[ord::get_db_block] getRows] {
    if {[[$row getBBox] yMin] == $y} { return [$row getOrient] }
  }
  error "no row at y = $y"
}

foreach target [lsort -integer [dict keys $groups]] {
  set cells [dict get $groups $target]
  set layout {}
  set x 0
  set row 0
  foreach inst $cells {
    set width [[$inst getMaster] getWidth]
    if {$x > 0 && $x + $width > $block_width} {
      set x 0
      incr row
    }
    lappend layout $inst $x $row
    incr x $width
    # Repair may size a time base cell up in place, and a FIRM neighbour would then overlap it
    # (a count reset flop went from sdfrbpq_1 to sdfrbpq_2 in a tree-stage trial).
    if {$inst in $time_base_clock_cells} { incr x [expr {8 * $site_width}] }
  }
  set rows [expr {$row + 1}]
  set x0 [expr {$target - $block_width / 2}]
  set x0 [expr {[$core xMin] + (($x0 - [$core xMin]) / $site_width) * $site_width}]
  set y_top $top_row_y
  while {1} {
    set y_bottom [expr {$y_top - ($rows - 1) * $row_height}]
    set clash 0
    foreach other $placed_blocks {
      lassign $other ox1 oy1 ox2 oy2
      if {$x0 < $ox2 && $x0 + $block_width > $ox1 && $y_bottom < $oy2 && $y_top + $row_height > $oy1} {
        set clash 1
        break
      }
    }
    if {!$clash} { break }
    set y_top [expr {$y_top - $row_height}]
  }
  lappend placed_blocks [list $x0 $y_bottom [expr {$x0 + $block_width}] [expr {$y_top + $row_height}]]
  foreach {inst x row} $layout {
    set y [expr {$y_top - $row * $row_height}]
    $inst setOrient [row_orient $y]
    $inst setLocation [expr {$x0 + $x}] $y
    $inst setPlacementStatus FIRM
    if {$inst ni $time_base_clock_cells} { $inst setDoNotTouch 1 }
  }
  puts [format "bundle group of %d cells at x %.1f um, rows %d" [llength $cells] [expr {$target / double($dbu)}] $rows]
}

# BUNDLE NETS
# Every net on a tap line cell is kept from repair and from the tree builder, so that each
# destination sees the same repeater path. The resizer stops with RSZ-3006 on a net that it may
# buffer but whose loads are dont_touch. A net that also clocks flops elsewhere is the clock tree's.
foreach inst $bundle {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} { continue }
    set clocks_others 0
    foreach load [$net getITerms] {
      if {[[$load getMTerm] getName] eq "CLK" && ![string match {u_core.u_tap_line.*} [[$load getInst] getName]]} {
        set clocks_others 1
      }
    }
    if {!$clocks_others} { $net setDoNotTouch 1 }
  }
}

write_db $::env(FLOW_DIR)/3_1_bundle.odb
