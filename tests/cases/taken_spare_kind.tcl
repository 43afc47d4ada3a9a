read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set kind sg13g2_nand2_1
set radius 200

# The spare cell nearest the core centre marks the region. In every group with a spare cell within
# radius of it, the cell of one kind is used up by a metal change. The other cells of those groups
# stay free, so the nearest free spare cell of any kind is as near as before.
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set spares {}
foreach inst [$block getInsts] {
  regsub {^sg13g2_} [[$inst getMaster] getName] {} short
  if {[regexp "^spare_r\\d+_c\\d+_$short\$" [$inst getName]]} { lappend spares $inst }
}
set nearest ""
foreach inst $spares {
  lassign [centre $inst] x y
  set distance [expr {hypot($x - $centre_x, $y - $centre_y)}]
  if {$nearest eq "" || $distance < [lindex $nearest 0]} { set nearest [list $distance $x $y] }
}
if {$nearest eq ""} { error "no spare cell to take" }
lassign $nearest - region_x region_y
set groups {}
foreach inst $spares {
  lassign [centre $inst] x y
  if {hypot($x - $region_x, $y - $region_y) <= $radius * $dbu} {
    regexp {^spare_r\d+_c\d+} [$inst getName] group
    lappend groups $group
  }
}
set groups [lsort -unique $groups]

# SIGNAL NET
set signal ""
foreach inst [$block getInsts] {
  if {[string match *spare* [$inst getName]] || [[$inst getMaster] getType] ne "CORE"} { continue }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      set signal $net
      break
    }
  }
  if {$signal ne ""} { break }
}
if {$signal eq ""} { error "no signal net driven by a standard cell" }

# TAKE ONE KIND
# Spare cells are dont_touch, and odb refuses to change their pins (ODB-0370) until it is cleared.
set taken 0
foreach inst $spares {
  regexp {^spare_r\d+_c\d+} [$inst getName] group
  if {$group ni $groups || [[$inst getMaster] getName] ne $kind} { continue }
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} { continue }
    $iterm disconnect
    $iterm connect $signal
  }
  incr taken
}
if {$taken == 0} { error "no $kind in the groups around the core centre" }
puts [format "taken %d spare cells %s of %s around (%.0f, %.0f) um, inputs on %s" $taken $kind [join $groups {, }] \
  [expr {$region_x / double($dbu)}] [expr {$region_y / double($dbu)}] [$signal getName]]

write_db $::env(BROKEN_DB)
