read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# time_base, and the inverter of its half-period copy, move from tap 1 to tap 7 of the line. The
# count then changes six stages later against the taps at every bank.
proc tap_net {tap} {
  set inst [[ord::get_db_block] findInst "u_core.u_tap_line.tap_gen\\\[$tap\\\].u_short.sd2_gen.u_delay"]
  if {$inst eq "NULL"} { error "tap $tap not found" }
  return [[$inst findITerm X] getNet]
}
set early_net [tap_net 1]
set late_net [tap_net 7]
# The flow marks the tap nets dont_touch.
$early_net setDoNotTouch 0
$late_net setDoNotTouch 0
set moved 0
foreach iterm [$early_net getITerms] {
  set inst [$iterm getInst]
  if {![string match "u_core.u_time_base.*" [$inst getName]]} { continue }
  $iterm disconnect
  $iterm connect $late_net
  puts "moved [$inst getName]/[[$iterm getMTerm] getName] from [$early_net getName] to [$late_net getName]"
  incr moved
}
if {$moved == 0} { error "no time_base pin on tap 1" }

write_db $::env(BROKEN_DB)
