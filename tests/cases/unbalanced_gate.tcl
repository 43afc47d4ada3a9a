read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# The clock gate with the most flops behind it takes its clock straight from the clock pad, ahead
# of the trunk and the whole tree, so its flops arrive about 2 ns before the others.
proc clock_pins_behind {net} {
  set count 0
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} { continue }
    set output [[$load getInst] findITerm X]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      incr count [clock_pins_behind [$output getNet]]
    } elseif {[[$load getMTerm] getName] eq "CLK"} {
      incr count
    }
  }
  return $count
}

set best ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} { continue }
  set flops [clock_pins_behind [[$inst findITerm GCLK] getNet]]
  if {$best eq "" || $flops > [lindex $best 0]} { set best [list $flops $inst] }
}
if {$best eq ""} { error "no clock gate found" }
lassign $best flops gate

set pad ""
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
  if {[[$iterm getMTerm] getName] eq "pad"} { set pad [$iterm getInst] }
}
if {$pad eq ""} { error "no pad on port clk" }
set root_net [[$pad findITerm p2c] getNet]
set clock_pin [$gate findITerm CLK]
set old_net [[$clock_pin getNet] getName]
$clock_pin disconnect
$clock_pin connect $root_net
puts "moved the clock of [$gate getName] ($flops flops) from $old_net to the pad net [$root_net getName]"

write_db $::env(BROKEN_DB)
