source [file join [file dirname [info script]] corner.tcl]

# POWER ON THE WORKLOAD
# The activity is the one that sign-off's power check simulates on the bench's workload (its
# activity.tcl), so the figures compare with its own. Flops are reported twice: as simulated, and
# with their data held still, which leaves the part of their power that their clock pins take.
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
set parasitics [load_parasitics]
namespace eval ::so {}
source $::env(ACTIVITY)
puts "corner $corner_name, parasitics: $parasitics"
report_power -digits 5

set out $::env(POWER_DIR)
file mkdir $out
report_power -instances [get_cells *] -format json > $out/instances.json

set clock_pins {}
# A clock pin takes the activity of its clock whatever is set on it, so the data pins of every
# flop are held still instead, each at its own duty.
set registers [all_registers -cells -edge_triggered]
set data_pins 0
foreach pin [get_pins -of_objects $registers] {
  if {[get_property $pin is_register_clock]} { continue }
  set name [string map {\\ {} / .} [get_full_name $pin]]
  set duty [expr {[info exists ::so::activity($name)] ? [lindex $::so::activity($name) 1] : 0.5}]
  sta::set_power_pin_activity $pin 0 $duty
  incr data_pins
}
report_power -instances $registers -format json > $out/sequential_still.json
puts "[llength $registers] flops with their [incr data_pins 0] data pins held still"

# TREE LEVELS
# Levels count the cells from the clock pad down through buffers, inverters, muxes and gates.
set block [ord::get_db_block]
set pad ""
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
  if {[[$iterm getMTerm] getName] eq "pad"} { set pad [$iterm getInst] }
}
if {$pad eq ""} { error "no pad on port clk" }
set levels [open $out/tree_levels.tsv w]
set pending [list [list [[$pad findITerm p2c] getNet] 1]]
set seen [dict create]
while {[llength $pending] > 0} {
  lassign [lindex $pending 0] net level
  set pending [lrange $pending 1 end]
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} { continue }
    set inst [$load getInst]
    set master [[$inst getMaster] getName]
    if {[string match *df* $master] || [string match RM_* $master] || [dict exists $seen [$inst getName]]} { continue }
    set outputs [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" ? $iterm : [continue]} }]
    if {[llength $outputs] > 1} { continue }
    dict set seen [$inst getName] 1
    puts $levels "[$inst getName]\t$master\t$level"
    # The tree builder's dummy loads drive nothing.
    if {[llength $outputs] == 1} { lappend pending [list [[lindex $outputs 0] getNet] [expr {$level + 1}]] }
  }
}
close $levels
puts "clock network cells traced: [dict size $seen]"
puts "PASS: power written to $out"
