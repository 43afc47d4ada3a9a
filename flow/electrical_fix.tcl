# Electrical misses that repair_design leaves on extracted wires.
#
# Run 012's ECO repair_design found the misses on the extracted wires but left eleven of them
# standing, because it buffers along its own Steiner estimate of each net and not along the
# routed wire: SRAM read-data outputs (B_DOUT, 64 fF limit) whose nets run 200 um along the
# macro's south edge to loads east of the macro (up to 78.5 fF), an o21ai_1 driving a
# 470 um wire (2.76 ns slew against 2.51 at the slow corner), SRAM write-data inputs (A_DIN,
# 0.595 ns limit) at the end of long wires. Each net still over a limit gets one buffer where
# it helps most: a capacitance miss at the driver, so that the driver sees a short wire, and a
# slew miss at the load, so that the load sees a short wire.

# Pins over a limit, or within margin percent of it, as {pin kind} pairs. Run 014 showed that the
# ECO's own new route adds a few percent: two pins under their limit here were over it at sign-off
# (a merger register at 307.5 fF against 300, an SRAM read-data output at 66.4 fF against 64), so
# nets close to a limit get the same buffer as nets over it. report_check_types lists pins by
# slack, worst first; the list is long enough when its last pin is no longer a candidate.
proc electrical_violators {{margin 0} {count 4000}} {
  set result {}
  foreach {kind flag} {slew -max_slew cap -max_capacitance} {
    set text [sta::redirect_string_begin; report_check_types $flag -max_count $count -digits 5; sta::redirect_string_end]
    set rows 0
    set last_candidate 0
    foreach line [split $text "\n"] {
      if {![regexp {^(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+\((VIOLATED|MET)\)} $line -> pin limit value slack state]} { continue }
      incr rows
      set last_candidate [expr {$value >= $limit * (1.0 - $margin / 100.0)}]
      if {$state eq "VIOLATED" || $last_candidate} { lappend result [list $pin $kind] }
    }
    if {$rows == $count && $last_candidate} {
      error "electrical_violators: all $count $kind pins listed are within $margin% of their limit; raise the count"
    }
  }
  return $result
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Inserts the buffers and returns how many. Pad pins (the pad cells' own limits on the bond
# side, which no core buffer reaches), clock nets and dont_touch nets are left alone.
proc fix_electrical_violators {block buffer_cell {margin 0}} {
  set done [dict create]
  set inserted 0
  foreach item [electrical_violators $margin] {
    lassign $item name kind
    if {[string match {u_pad_*} $name]} { continue }
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL"} {
      # Names with bus indices are escaped in the database.
      set slash [string last / $name]
      set inst [$block findInst [string map {[ \\[ ] \\]} [string range $name 0 [expr {$slash - 1}]]]]
      if {$inst ne "NULL"} { set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]] }
    }
    if {$iterm eq "NULL"} { error "fix_electrical_violators: no pin $name" }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net isDoNotTouch] || [$net getSigType] eq "CLOCK"} { continue }
    if {[dict exists $done [$net getName]]} { continue }
    dict set done [$net getName] 1
    set driver {}
    foreach t [$net getITerms] { if {[$t isOutputSignal]} { set driver $t } }
    if {$driver eq ""} { continue }
    if {$kind eq "slew" && [$iterm isInputSignal]} {
      set loads [get_pins [$iterm getName]]
      set location [pin_center $iterm]
      insert_buffer -buffer_cell $buffer_cell -load_pins $loads -location $location -buffer_name electrical
    } else {
      set location [pin_center $driver]
      insert_buffer -buffer_cell $buffer_cell -net [get_nets [$net getName]] -location $location -buffer_name electrical
    }
    puts "electrical: $kind at $name, buffer at [format {%.1f %.1f} {*}$location] um"
    incr inserted
  }
  return $inserted
}
