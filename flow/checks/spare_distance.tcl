set limit 150.0
set step 5.0
set join_gap 20.0                      ;# spare cells closer than this belong to one group
set pattern [expr {[info exists ::env(SPARE_PATTERN)] ? $::env(SPARE_PATTERN) : "*spare*"}]
set tie_masters {sg13g2_tielo sg13g2_tiehi}

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# TAKEN CELLS
# A spare cell is named after its own master, unlike the tie cells and the flop clock buffer that
# share its prefix. Once a metal change has wired it in, an input other than the clock is off the
# tie nets or the output has a load, and the cell is no longer a spare. An open input counts too.
proc tied {net} {
  if {$net eq "NULL"} { return 0 }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] in $::tie_masters} { return 1 }
  }
  return 0
}
proc taken {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
      if {![tied $net]} { return 1 }
    } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
      if {[llength [$net getBTerms]] > 0} { return 1 }
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} { return 1 }
      }
    }
  }
  return 0
}

# SPARE GROUPS
set boxes {}
set masters {}
set names {}
set states {}                          ;# free, taken or other (ties, flop clock buffers)
foreach inst [$block getInsts] {
  if {![string match -nocase $pattern [$inst getName]] || ![$inst isPlaced]} { continue }
  set master [[$inst getMaster] getName]
  lappend masters $master
  lappend names [$inst getName]
  set box [$inst getBBox]
  lappend boxes [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
  regsub {^sg13g2_} $master {} short
  if {![string match *_$short [$inst getName]]} {
    lappend states other
  } else {
    lappend states [expr {[taken $inst] ? "taken" : "free"}]
  }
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
for {set i 0} {$i < $count} {incr i} {
  lappend members([root $i]) $i
  lappend kinds([root $i]) [lindex $masters $i]
}
proc outline {indices} {
  lassign [lindex $::boxes [lindex $indices 0]] x1 y1 x2 y2
  foreach i $indices {
    lassign [lindex $::boxes $i] bx1 by1 bx2 by2
    set x1 [expr {min($x1, $bx1)}]
    set y1 [expr {min($y1, $by1)}]
    set x2 [expr {max($x2, $bx2)}]
    set y2 [expr {max($y2, $by2)}]
  }
  list $x1 $y1 $x2 $y2
}
set sizes [lmap group [array names members] { llength $members($group) }]
puts "spare cells $count matching $pattern, groups [array size members], cells per group [lindex [lsort -integer $sizes] 0] to [lindex [lsort -integer $sizes] end]"
if {[array size members] == 0} {
  puts "FAIL: no spare group found"
  exit 1
}

# TAKEN CELLS BY GROUP
set taken_groups {}
foreach group [lsort -integer [array names members]] {
  set taken_cells [lmap i $members($group) { expr {[lindex $states $i] eq "taken" ? [lindex $names $i] : [continue]} }]
  if {[llength $taken_cells] == 0} { continue }
  set spare_count [llength [lmap i $members($group) { expr {[lindex $states $i] ne "other" ? $i : [continue]} }]]
  set name [lindex $taken_cells 0]
  regexp {^spare_r\d+_c\d+} $name name
  lappend taken_groups [format "%s (%d of %d)" $name [llength $taken_cells] $spare_count]
}
set taken_count [llength [lsearch -all -exact $states taken]]
if {$taken_count == 0} {
  puts "taken spare cells: none"
} else {
  puts "taken spare cells $taken_count, from [join [lsort $taken_groups] {, }]"
}

# Every group must hold one cell of each spare kind that the flow places, or it is no spare group.
# Taken cells still count here.
source $::env(FLOW_SETTINGS)
set short_groups 0
foreach group [array names kinds] {
  foreach kind $spare_cells {
    if {$kind ni $kinds($group)} {
      incr short_groups
      set example [format "%s missing in the group at (%.0f, %.0f) um" $kind {*}[lrange [outline $members($group)] 0 1]]
      break
    }
  }
}
if {$short_groups} {
  puts "FAIL: $short_groups spare groups lack a spare kind, e.g. $example"
  exit 1
}

# FREE CELLS BY KIND
# Every kind is judged by its own nearest free cell, because a metal change needs a cell of the kind
# that it uses, and a group that keeps only its flop serves no gate change. Each kind is binned on
# its own grid as wide as the limit, and the set "any" holds every free spare cell. Rings of bins are
# searched outward until no nearer cell can lie further out.
set bin $limit
proc add_centre {set x y} {
  global bins bin
  lappend bins($set,[expr {int(floor($x / $bin))}],[expr {int(floor($y / $bin))}]) [list $x $y]
}
foreach kind $spare_cells {
  set free($kind) 0
  set placed($kind) 0
}
foreach master $masters state $states box $boxes {
  if {$state eq "other" || $master ni $spare_cells} { continue }
  incr placed($master)
  if {$state ne "free"} { continue }
  incr free($master)
  lassign $box x1 y1 x2 y2
  add_centre $master [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]
  add_centre any [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]
}
set used_up [lmap kind $spare_cells { expr {$free($kind) == 0 ? $kind : [continue]} }]
if {[llength $used_up]} {
  puts "FAIL: spare distance over the standard-cell area not met, no free cell of [join $used_up {, }] is left"
  exit 1
}

proc nearest {set x y} {
  global bins bin
  set bx [expr {int(floor($x / $bin))}]
  set by [expr {int(floor($y / $bin))}]
  set best Inf
  for {set ring 0} {$ring < 64} {incr ring} {
    for {set i [expr {$bx - $ring}]} {$i <= $bx + $ring} {incr i} {
      for {set j [expr {$by - $ring}]} {$j <= $by + $ring} {incr j} {
        if {max(abs($i - $bx), abs($j - $by)) != $ring || ![info exists bins($set,$i,$j)]} { continue }
        foreach centre $bins($set,$i,$j) {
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
# lies in a row of core sites. A point is as far from spares as its farthest kind.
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
foreach kind [concat $spare_cells any] { set kind_worst($kind) {-1 0 0} }
set core_worst {-1 0 0 none}
set cell_samples 0
foreach y [samples $core_y1 $core_y2 $step] {
  set spans {}
  foreach row $rows {
    lassign $row low high x1 x2
    if {$y >= $low && $y <= $high} { lappend spans [list $x1 $x2] }
  }
  foreach x [samples $core_x1 $core_x2 $step] {
    set in_rows 0
    foreach span $spans {
      if {$x >= [lindex $span 0] && $x <= [lindex $span 1]} {
        set in_rows 1
        break
      }
    }
    foreach kind $spare_cells {
      set distance [nearest $kind $x $y]
      if {$distance > [lindex $core_worst 0]} { set core_worst [list $distance $x $y $kind] }
      if {$in_rows && $distance > [lindex $kind_worst($kind) 0]} { set kind_worst($kind) [list $distance $x $y] }
    }
    if {$in_rows} {
      set distance [nearest any $x $y]
      if {$distance > [lindex $kind_worst(any) 0]} { set kind_worst(any) [list $distance $x $y] }
      incr cell_samples
    }
  }
}

if {$cell_samples == 0} {
  puts "FAIL: no sample point lies in a row of core sites"
  exit 1
}

# RESULT
# A point between samples can be up to half a sample diagonal further from a cell, so that margin is
# added before the comparison.
set margin [expr {$step * sqrt(2) / 2}]
set worst {-1 0 0 none}
set over {}
foreach kind $spare_cells {
  lassign $kind_worst($kind) distance x y
  set figure [expr {$distance + $margin}]
  puts [format "kind %s: %d of %d free, %.1f um at (%.0f, %.0f) um" $kind $free($kind) $placed($kind) $figure $x $y]
  if {$figure > $limit} { lappend over $kind }
  if {$figure > [lindex $worst 0]} { set worst [list $figure $x $y $kind] }
}
puts [format "any kind: %.1f um at (%.0f, %.0f) um to the nearest free spare cell, not judged" \
  [expr {[lindex $kind_worst(any) 0] + $margin}] {*}[lrange $kind_worst(any) 1 2]]
puts [format "whole core: %.1f um at (%.0f, %.0f) um (%s), not met inside the SRAMs and not judged here" \
  [expr {[lindex $core_worst 0] + $margin}] {*}[lrange $core_worst 1 3]]
set verdict [expr {[llength $over] ? "FAIL" : "PASS"}]
puts [format "%s: spare distance over the standard-cell area %.1f um at (%.0f, %.0f) um (%s), over for %d of %d kinds, limit %.0f um (sampled every %.0f um, %.1f um added)" \
  $verdict {*}$worst [llength $over] [llength $spare_cells] $limit $step $margin]
exit [expr {$verdict ne "PASS"}]
