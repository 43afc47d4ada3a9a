set limit 150.0
set step 5.0
set join_gap 20.0                      ;# spare cells closer than this belong to one group
set pattern [expr {[info exists ::env(SPARE_PATTERN)] ? $::env(SPARE_PATTERN) : "*spare*"}]

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# SPARE GROUPS
set boxes {}
set masters {}
foreach inst [$block getInsts] {
  if {![string match -nocase $pattern [$inst getName]] || ![$inst isPlaced]} { continue }
  lappend masters [[$inst getMaster] getName]
  set box [$inst getBBox]
  lappend boxes [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}
set count [llength $boxes]
for {set i 0} {$i < $count} {incr i} { set parent($i) $i }
proc root {i} {
  while {$::parent($i) != $i} { set i $::parent($i) }
  return $i
}
for {set i 0} {$i < $count} {incr i} {
  lassign [lindex $boxes $i] ax1 ay1 ax2 ay2
  for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
    lassign [lindex $boxes $j] bx1 by1 bx2 by2
    if {max($ax1, $bx1) - min($ax2, $bx2) <= $join_gap && max($ay1, $by1) - min($ay2, $by2) <= $join_gap} {
      set parent([root $i]) [root $j]
    }
  }
}
array set extent {}
for {set i 0} {$i < $count} {incr i} {
  set group [root $i]
  lassign [lindex $boxes $i] x1 y1 x2 y2
  if {![info exists extent($group)]} { set extent($group) [list $x1 $y1 $x2 $y2 0] }
  lassign $extent($group) gx1 gy1 gx2 gy2 cells
  set extent($group) [list [expr {min($gx1, $x1)}] [expr {min($gy1, $y1)}] [expr {max($gx2, $x2)}] [expr {max($gy2, $y2)}] [incr cells]]
  lappend kinds($group) [lindex $masters $i]
}
set centres {}
set sizes {}
foreach group [array names extent] {
  lassign $extent($group) x1 y1 x2 y2 cells
  lappend centres [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]
  lappend sizes $cells
}
puts "spare cells $count matching $pattern, groups [llength $centres], cells per group [lindex [lsort -integer $sizes] 0] to [lindex [lsort -integer $sizes] end]"
if {[llength $centres] == 0} {
  puts "FAIL: no spare group found"
  exit 1
}

# Every group must hold one cell of each spare kind that the flow places, or it is no spare group.
source $::env(FLOW_SETTINGS)
set short_groups 0
foreach group [array names kinds] {
  foreach kind $spare_cells {
    if {$kind ni $kinds($group)} {
      incr short_groups
      set example [format "%s missing in the group at (%.0f, %.0f) um" $kind {*}[lrange $extent($group) 0 1]]
      break
    }
  }
}
if {$short_groups} {
  puts "FAIL: $short_groups spare groups lack a spare kind, e.g. $example"
  exit 1
}

# NEAREST GROUP
# Centres are binned on a grid as wide as the limit. Rings of bins are searched outward until no
# nearer centre can lie further out.
set bin $limit
foreach centre $centres {
  lassign $centre x y
  lappend bins([expr {int(floor($x / $bin))}],[expr {int(floor($y / $bin))}]) $centre
}
proc nearest {x y} {
  global bins bin
  set bx [expr {int(floor($x / $bin))}]
  set by [expr {int(floor($y / $bin))}]
  set best Inf
  for {set ring 0} {$ring < 64} {incr ring} {
    for {set i [expr {$bx - $ring}]} {$i <= $bx + $ring} {incr i} {
      for {set j [expr {$by - $ring}]} {$j <= $by + $ring} {incr j} {
        if {max(abs($i - $bx), abs($j - $by)) != $ring || ![info exists bins($i,$j)]} { continue }
        foreach centre $bins($i,$j) {
          set distance [expr {hypot([lindex $centre 0] - $x, [lindex $centre 1] - $y)}]
          if {$distance < $best} { set best $distance }
        }
      }
    }
    if {$best <= $ring * $bin} { break }
  }
  return $best
}

# SAMPLING
# The core is sampled on a square grid with the core edges included. A standard-cell point is one that
# lies in a row of core sites.
set core [$block getCoreArea]
set core_x1 [expr {[$core xMin] / $dbu}]
set core_y1 [expr {[$core yMin] / $dbu}]
set core_x2 [expr {[$core xMax] / $dbu}]
set core_y2 [expr {[$core yMax] / $dbu}]
set rows {}
foreach row [$block getRows] {
  if {[[$row getSite] getClass] ne "CORE"} { continue }
  set box [$row getBBox]
  lappend rows [list [expr {[$box yMin] / $dbu}] [expr {[$box yMax] / $dbu}] [expr {[$box xMin] / $dbu}] [expr {[$box xMax] / $dbu}]]
}
proc samples {low high step} {
  set values {}
  for {set value $low} {$value < $high} {set value [expr {$value + $step}]} { lappend values $value }
  lappend values $high
}
set cell_worst {-1 0 0}
set core_worst {-1 0 0}
set cell_samples 0
foreach y [samples $core_y1 $core_y2 $step] {
  set spans {}
  foreach row $rows {
    lassign $row low high x1 x2
    if {$y >= $low && $y <= $high} { lappend spans [list $x1 $x2] }
  }
  foreach x [samples $core_x1 $core_x2 $step] {
    set distance [nearest $x $y]
    if {$distance > [lindex $core_worst 0]} { set core_worst [list $distance $x $y] }
    foreach span $spans {
      if {$x >= [lindex $span 0] && $x <= [lindex $span 1]} {
        if {$distance > [lindex $cell_worst 0]} { set cell_worst [list $distance $x $y] }
        incr cell_samples
        break
      }
    }
  }
}

if {$cell_samples == 0} {
  puts "FAIL: no sample point lies in a row of core sites"
  exit 1
}

# RESULT
# A point between samples can be up to half a sample diagonal further from its group, so that margin is
# added before the comparison.
set margin [expr {$step * sqrt(2) / 2}]
set cell_figure [expr {[lindex $cell_worst 0] + $margin}]
set core_figure [expr {[lindex $core_worst 0] + $margin}]
puts [format "whole core: %.1f um at (%.0f, %.0f) um, not met inside the SRAMs and not judged here" $core_figure {*}[lrange $core_worst 1 2]]
set verdict [expr {$cell_figure > $limit ? "FAIL" : "PASS"}]
puts [format "%s: spare distance over the standard-cell area %.1f um at (%.0f, %.0f) um, limit %.0f um (sampled every %.0f um, %.1f um added)" \
  $verdict $cell_figure {*}[lrange $cell_worst 1 2] $limit $step $margin]
exit [expr {$verdict ne "PASS"}]
