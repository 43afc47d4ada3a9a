read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# The delayed input of the duty-correction AND takes the line root itself, so tap 0 follows the
# root on both edges and keeps the clock pad's long high phase.
set gate [$block findInst u_core.u_tap_line.u_duty.u_and]
if {$gate eq "NULL"} { error "duty correction not found" }
set root_net [[$gate findITerm A] getNet]
set delayed [$gate findITerm B]
# The flow marks the tap line cells and nets dont_touch.
[$delayed getNet] setDoNotTouch 0
$root_net setDoNotTouch 0
$gate setDoNotTouch 0
$delayed disconnect
$delayed connect $root_net
puts "moved [$gate getName]/B to [$root_net getName]"

write_db $::env(BROKEN_DB)
