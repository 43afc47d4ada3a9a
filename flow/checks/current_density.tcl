set share 0.70                         ;# of the technology DC limit
set bin_size 20.0                      ;# um, for finding the shapes under a segment end
set via_reach 5.0                      ;# um, how far a via row may lie from its array
set tolerance 1e-3                     ;# um

# DC LIMITS
# DCCURRENTDENSITY AVERAGE is a single value or a table over wire width (WIDTH) or cut area
# (CUTAREA). A table is read step-wise, each entry holding from its width up to the next one.
# The kit's process specification gives the cut limits in mA per via, so a cut layer's value is
# taken per cut, not per um2 as the LEF reference has it. The kit states its limits for 11 years at
# 105 C and gives no other figure for 125 C, so they are used as they stand.
set limits [dict create]
set current_layer ""
set stream [open $::env(TECH_LEF)]
foreach line [split [read $stream] \n] {
  regsub {#.*} $line {} line
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> layer]} {
    set current_layer $layer
    set text ""
  } elseif {$current_layer ne "" && [regexp {^\s*END\s+(\S+)} $line -> layer] && $layer eq $current_layer} {
    if {[regexp {DCCURRENTDENSITY\s+AVERAGE\s+(?:WIDTH|CUTAREA)\s+([^;]*);\s*TABLEENTRIES\s+([^;]*);} $text -> keys values]} {
      set table {}
      foreach key $keys value $values { lappend table $key $value }
      dict set limits $current_layer $table
    } elseif {[regexp {DCCURRENTDENSITY\s+AVERAGE\s+([0-9.eE+-]+)\s*;} $text -> value]} {
      dict set limits $current_layer [list 0 $value]
    }
    set current_layer ""
  } elseif {$current_layer ne ""} {
    append text " " $line
  }
}
close $stream
if {[dict size $limits] == 0} { error "no DCCURRENTDENSITY in $::env(TECH_LEF)" }

proc limit_of {layer size} {
  if {![dict exists $::limits $layer]} { error "no DC limit for $layer in $::env(TECH_LEF)" }
  set limit ""
  foreach {key value} [dict get $::limits $layer] {
    if {$limit eq "" || $size >= $key - $::tolerance} { set limit $value }
  }
  return $limit
}

source [file join [file dirname [info script]] placed_shapes.tcl]
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / $dbu}]

foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} { continue }
  set name [$layer getName]
  set min_width($name) [expr {[$layer getWidth] / $dbu}]
  set level($name) [$layer getRoutingLevel]
  set rank($name) [expr {2 * $level($name)}]
  if {[$layer getUpperLayer] ne "NULL"} {
    set cut_above($name) [[$layer getUpperLayer] getName]
    set rank($cut_above($name)) [expr {$rank($name) + 1}]
  }
}

# SUPPLY SHAPES
# Every shape is binned by net and layer with its kind. A special wire (rail, strap, ring) carries
# current along its length and is judged at its drawn width. Via metal and the pins of pads, SRAMs
# and bond pads are pieces of wider metal (the pad ring bus is a row of abutting pins), so they are
# judged at their extent across the segment.
proc bins_of {x1 y1 x2 y2} {
  set keys {}
  for {set i [expr {int(floor($x1 / $::bin_size))}]} {$i <= int(floor($x2 / $::bin_size))} {incr i} {
    for {set j [expr {int(floor($y1 / $::bin_size))}]} {$j <= int(floor($y2 / $::bin_size))} {incr j} {
      lappend keys $i,$j
    }
  }
  return $keys
}
proc add_shape {net layer kind x1 y1 x2 y2} {
  global shapes dbu
  set box [list [expr {$x1 / $dbu}] [expr {$y1 / $dbu}] [expr {$x2 / $dbu}] [expr {$y2 / $dbu}] $kind]
  foreach key [bins_of {*}[lrange $box 0 3]] { lappend shapes($net,$layer,$key) $box }
}
set arrays 0
foreach net {VDD VSS} {
  set net_object [$block findNet $net]
  foreach swire [$net_object getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        set kind [expr {[$box getWireShapeType] eq "FOLLOWPIN" ? "rail" : "wire"}]
        add_shape $net [[$box getTechLayer] getName] $kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        continue
      }
      set via [$box getTechVia]
      if {$via eq "NULL"} { set via [$box getBlockVia] }
      lassign [$box getViaXY] via_x via_y
      set centers {}
      set cut_rows {}
      set cut_columns {}
      foreach part [$via getBoxes] {
        set layer [$part getTechLayer]
        set x1 [expr {$via_x + [$part xMin]}]
        set y1 [expr {$via_y + [$part yMin]}]
        set x2 [expr {$via_x + [$part xMax]}]
        set y2 [expr {$via_y + [$part yMax]}]
        if {[$layer getType] ne "CUT"} {
          add_shape $net [$layer getName] piece $x1 $y1 $x2 $y2
          continue
        }
        set cut_layer [$layer getName]
        set cut_area [expr {($x2 - $x1) * ($y2 - $y1) / $dbu / $dbu}]
        lappend centers [expr {($x1 + $x2) / 2 / $dbu}] [expr {($y1 + $y2) / 2 / $dbu}]
        if {$x1 ni $cut_columns} { lappend cut_columns $x1 }
        if {$y1 ni $cut_rows} { lappend cut_rows $y1 }
      }
      set id [incr arrays]
      set array_cuts($id) $centers
      set array_area($id) $cut_area
      set array_class($id) "$cut_layer [llength $cut_rows]x[llength $cut_columns]"
      set array_at($id) [list [expr {$via_x / $dbu}] [expr {$via_y / $dbu}]]
      set outline [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
      foreach key [bins_of {*}$outline] { lappend vias($net,$cut_layer,$key) [list {*}$outline $id] }
    }
  }
  foreach bterm [$net_object getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        add_shape $net [[$box getTechLayer] getName] piece [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
}
foreach inst [$block getInsts] {
  if {[string match CORE* [[$inst getMaster] getType]]} { continue }
  foreach shape [pin_shapes $inst] {
    lassign $shape net layer x1 y1 x2 y2
    if {$net in {VDD VSS}} { add_shape $net $layer piece $x1 $y1 $x2 $y2 }
  }
}

# WIRE SEGMENTS
# A segment takes the widest shape that holds both of its ends, or else the narrower of the widest
# shapes at each end. The solver also links every supply pin box of a standard cell through the
# cell's own terminal node (a 1 mOhm star that the CSV leaves out), so rail current hops through the
# pins of the cells along a rail. An end that lies in no supply shape is such a pin, and it is given
# the rail of its net within half a row. A segment with an end that finds neither is judged at the
# layer's minimum width.
proc shapes_at {net layer x y} {
  set key $net,$layer,[expr {int(floor($x / $::bin_size))}],[expr {int(floor($y / $::bin_size))}]
  set found {}
  if {![info exists ::shapes($key)]} { return $found }
  foreach box $::shapes($key) {
    lassign $box x1 y1 x2 y2
    if {$x >= $x1 - $::tolerance && $x <= $x2 + $::tolerance && $y >= $y1 - $::tolerance && $y <= $y2 + $::tolerance} {
      lappend found $box
    }
  }
  return $found
}
proc rail_at {net layer x y} {
  set best {}
  set nearest $::row_height
  foreach offset [list 0 [expr {$::row_height / 2}] [expr {-$::row_height / 2}]] {
    set key $net,$layer,[expr {int(floor($x / $::bin_size))}],[expr {int(floor(($y + $offset) / $::bin_size))}]
    if {![info exists ::shapes($key)]} { continue }
    foreach box $::shapes($key) {
      lassign $box x1 y1 x2 y2 kind
      if {$kind ne "rail" || $x < $x1 - $::tolerance || $x > $x2 + $::tolerance} { continue }
      set distance [expr {abs(($y1 + $y2) / 2 - $y)}]
      if {$distance <= $::row_height / 2 + $::tolerance && $distance < $nearest} {
        set best [list $box]
        set nearest $distance
      }
    }
  }
  return $best
}
proc width_of {boxes along_x} {
  set width 0.0
  foreach box $boxes {
    lassign $box x1 y1 x2 y2 kind
    if {$kind eq "piece"} {
      set across [expr {$along_x ? $y2 - $y1 : $x2 - $x1}]
    } else {
      set across [expr {min($x2 - $x1, $y2 - $y1)}]
    }
    set width [expr {max($width, $across)}]
  }
  return $width
}

# WORST FIGURE AND COUNTS PER GROUP
proc judge {group use where} {
  global worst
  if {![info exists worst($group)] || $use > [lindex $worst($group) 0]} { set worst($group) [list $use $where] }
  if {$use > $::share} { lappend ::over [list $use $where] }
}
proc count {group kind} {
  global counts
  if {![info exists counts($group,$kind)]} { set counts($group,$kind) 0 }
  incr counts($group,$kind)
}

set over {}
set segments 0
# Both rails must be there and newer than the layout, or the figures would be of another layout.
foreach net {VDD VSS} {
  set file [file join $::env(CURRENT_DIR) $net.current.csv]
  if {![file exists $file] || [file mtime $file] < [file mtime $::env(CHECK_DB)]} {
    puts "FAIL: no grid currents of $net newer than the database at $file"
    exit 1
  }
}
foreach file [lsort [glob -nocomplain [file join $::env(CURRENT_DIR) *.current.csv]]] {
  set net [lindex [split [file tail $file] .] 0]
  set stream [open $file]
  gets $stream
  set rail_segments($net) 0
  while {[gets $stream line] >= 0} {
    lassign [split $line ,] layer_a xa ya layer_b xb yb current
    if {![string is double -strict $current]} { error "current '$current' in $file" }
    set current [expr {abs($current) * 1e3}]
    incr segments
    incr rail_segments($net)

    if {$layer_a ne $layer_b} {
      if {$level($layer_a) > $level($layer_b)} { set layer $cut_above($layer_b) } else { set layer $cut_above($layer_a) }
      lappend via_rows($net,$layer) [list $current $xa $ya $xb $yb]
      continue
    }

    set layer $layer_a
    set along_x [expr {abs($xb - $xa) >= abs($yb - $ya)}]
    set at_a [shapes_at $net $layer $xa $ya]
    set at_b [shapes_at $net $layer $xb $yb]
    set both {}
    foreach box $at_a { if {$box in $at_b} { lappend both $box } }
    set kind matched
    if {[llength $both]} {
      set width [width_of $both $along_x]
    } else {
      if {![llength $at_a]} {
        set at_a [rail_at $net $layer $xa $ya]
        set kind "through cell pins"
      }
      if {![llength $at_b]} {
        set at_b [rail_at $net $layer $xb $yb]
        set kind "through cell pins"
      }
      if {[llength $at_a] && [llength $at_b]} {
        set width [expr {min([width_of $at_a $along_x], [width_of $at_b $along_x])}]
      } else {
        set kind unmatched
        set width $min_width($layer)
      }
    }
    count $layer $kind
    set density [expr {$current / $width}]
    set where [format "%s %s %.2f um wide at (%.2f, %.2f) to (%.2f, %.2f), %.3f mA" \
      $net $layer $width $xa $ya $xb $yb $current]
    if {$kind eq "unmatched"} { append where ", no shape found" }
    judge $layer [expr {$density / [limit_of $layer $width]}] $where
  }
  close $stream
}

# VIA SEGMENTS
# The solver models a via array as one resistor or as one per cut, and merges cut nodes that lie
# close together or moves them onto a nearby grid node, so the two ends of a row can lie apart. A
# via row is therefore matched to the nearest array of its cut layer within via_reach, and every cut
# of that array is given to the row whose two ends lie nearest to it in sum. A row that gets no cut,
# or finds no array, is judged as one cut.
proc distance_to {box x y} {
  lassign $box x1 y1 x2 y2
  expr {hypot(max($x1 - $x, $x - $x2, 0.0), max($y1 - $y, $y - $y2, 0.0))}
}
proc nearest_array {net layer x y} {
  set best ""
  set nearest $::via_reach
  set window [list [expr {$x - $::via_reach}] [expr {$y - $::via_reach}] [expr {$x + $::via_reach}] [expr {$y + $::via_reach}]]
  foreach key [bins_of {*}$window] {
    if {![info exists ::vias($net,$layer,$key)]} { continue }
    foreach entry $::vias($net,$layer,$key) {
      set distance [distance_to $entry $x $y]
      if {$distance <= $nearest} {
        set best [lindex $entry 4]
        set nearest $distance
      }
    }
  }
  return [list $best $nearest]
}
foreach name [lsort [array names via_rows]] {
  lassign [split $name ,] net layer
  foreach row $via_rows($name) {
    lassign $row current xa ya xb yb
    lassign [nearest_array $net $layer $xa $ya] id_a distance_a
    lassign [nearest_array $net $layer $xb $yb] id_b distance_b
    set id $id_a
    if {$id_b ne "" && ($id_a eq "" || $distance_b < $distance_a)} { set id $id_b }
    if {$id eq ""} {
      set group "$layer (no array)"
      count $group unmatched
      set where [format "%s %s 1 cut at (%.2f, %.2f), %.3f mA, no array within %.0f um" \
        $net $layer $xa $ya $current $via_reach]
      judge $group [expr {$current / [limit_of $layer 0]}] $where
      continue
    }
    lappend array_rows($id) [list $net $layer {*}$row]
  }
}
foreach id [array names array_rows] {
  set rows $array_rows($id)
  set given [lrepeat [llength $rows] 0]
  foreach {x y} $array_cuts($id) {
    set best 0
    set nearest ""
    set index 0
    foreach row $rows {
      lassign $row net layer current xa ya xb yb
      set distance [expr {hypot($xa - $x, $ya - $y) + hypot($xb - $x, $yb - $y)}]
      if {$nearest eq "" || $distance < $nearest} {
        set best $index
        set nearest $distance
      }
      incr index
    }
    lset given $best [expr {[lindex $given $best] + 1}]
  }
  set group $array_class($id)
  foreach row $rows cuts $given {
    lassign $row net layer current
    set kind matched
    if {$cuts == 0} {
      set kind "given no cut"
      set cuts 1
    }
    count $group $kind
    set where [format "%s %s %d of %d cuts of the array at (%.2f, %.2f), %.3f mA" $net $layer $cuts \
      [expr {[llength $array_cuts($id)] / 2}] {*}$array_at($id) $current]
    judge $group [expr {$current / $cuts / [limit_of $layer $array_area($id)]}] $where
  }
}

# REPORT
if {$segments == 0} {
  puts "FAIL: no grid currents in $::env(CURRENT_DIR)"
  exit 1
}
foreach net {VDD VSS} {
  if {$rail_segments($net) == 0} {
    puts "FAIL: no grid current segment of $net in $::env(CURRENT_DIR)"
    exit 1
  }
}
set unmatched 0
set ordered {}
foreach group [array names worst] { lappend ordered [list $rank([lindex $group 0]) $group] }
foreach entry [lsort -integer -index 0 [lsort -index 1 $ordered]] {
  set group [lindex $entry 1]
  set total 0
  set notes {}
  foreach kind {matched "through cell pins" "given no cut" unmatched} {
    if {![info exists counts($group,$kind)]} { set counts($group,$kind) 0 }
    incr total $counts($group,$kind)
    if {$kind ne "matched" && ($counts($group,$kind) || $kind eq "unmatched")} { lappend notes "$counts($group,$kind) $kind" }
  }
  incr unmatched $counts($group,unmatched)
  lassign $worst($group) use where
  puts [format "worst %s: %.1f%% of the DC limit (%.0f%% of the %.0f%% allowed), %s; %d segments, %s" $group \
    [expr {100 * $use}] [expr {100 * $use / $share}] [expr {100 * $share}] $where $total [join $notes ", "]]
}

foreach entry [lrange [lsort -real -decreasing -index 0 $over] 0 9] {
  puts [format "over: %.1f%% of the limit, %s" [expr {100 * [lindex $entry 0]}] [lindex $entry 1]]
}
set top ""
foreach group [array names worst] {
  if {$top eq "" || [lindex $worst($group) 0] > [lindex $worst($top) 0]} { set top $group }
}
set verdict [expr {[llength $over] ? "FAIL" : "PASS"}]
puts [format "%s: current density at most %.1f%% of the DC limit (%s), limit %.0f%%, %d of %d segments unmatched and judged at minimum width or one cut, from %s" \
  $verdict [expr {100 * [lindex $worst($top) 0]}] [lindex $worst($top) 1] [expr {100 * $share}] $unmatched $segments $::env(CURRENT_DIR)]
exit [expr {$verdict ne "PASS"}]
