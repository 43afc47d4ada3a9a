source $::env(FLOW_SETTINGS)

read_db $::env(FLOW_DIR)/3_2_global.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc pad_net {pad pin} {
  set block [ord::get_db_block]
  set iterm [[$block findInst $pad] findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block ${pad}_$pin]
    $iterm connect $net
  }
  return $net
}

# A flop that feeds the tap line drives a dont_touch net, which is opened for the one connection.
proc connect_pin {iterm net} {
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $held
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_$pin]
    $iterm connect $net
  }
  return $net
}

# The time base flops run on the tap line, about 2.5 ns after clk at the slow corner behind the
# line's duty correction, and sign-off times their scan inputs in functional use too. Where a chain
# enters such a flop from a flop off the tap line or from its scan_in pad, delay cells stand in front
# of its scan input. Between the tap line's two clocks (the count and its half-period copy) the path
# is a half cycle and needs none: with five cells there, setup from count_gray_half[14] into
# count_gray[15] read -1.022 ns at the slow corner at the tree stage (sign-off's func mode, placement
# estimate), and the tree stage's setup repair stalled on it.
proc delay_chain {inst net} {
  global scan_delay_cells
  set block [ord::get_db_block]
  lassign [$inst getLocation] x y
  set index 0
  foreach master_name $scan_delay_cells {
    set name [format "%s_scan_delay_%d" [$inst getName] $index]
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    connect_pin [$cell findITerm A] $net
    set net [odb::dbNet_create $block ${name}_x]
    [$cell findITerm X] connect $net
    incr index
  }
  puts "scan input of [$inst getName] delayed by $index cells"
  return $net
}

set half_clock_pattern {u_core.u_time_base.half_clock}   ;# the tap line's half-period clock net

# CHAIN ORDER
# Flops are ordered along a serpentine of 40 um bands from the south edge, west to east in even
# bands and east to west in odd ones, and the order is cut into equal chains.
set band [expr {40.0 * $dbu}]
set flops {}
foreach inst [$block getInsts] {
  if {![string match $scan_flop_pattern [[$inst getMaster] getName]]} { continue }
  lassign [$inst getLocation] x y
  set row [expr {int($y / $band)}]
  set key [expr {$row % 2 ? -$x : $x}]
  lappend flops [list $row $key $inst]
}
set flops [lsort -integer -index 1 $flops]
set flops [lsort -integer -index 0 $flops]

# The flops of the tap line's two clocks stand together in the order, at the place of the first of
# them: those on the half-period clock first, then those on the count clock. The half-period clock
# follows the falling edge of clk, so a chain that left such a flop for a clk flop had less than a
# nanosecond in functional timing: in run 028, count_gray_half[7] into a channel's copy register
# read -0.207 ns at the slow corner with a 55% clock. The count clock follows the rising edge by the
# tap line's delay, and a chain that leaves it has most of a period. A chain cut inside the group
# ends at its scan_out gate, which test_mode holds in functional use.
set half_flops {}
set count_flops {}
set others {}
set at -1
foreach entry $flops {
  set inst [lindex $entry 2]
  set clock [[[$inst findITerm CLK] getNet] getName]
  if {![string match $tap_clock_pattern $clock]} {
    lappend others $entry
    continue
  }
  if {$at < 0} { set at [llength $others] }
  if {[string match $half_clock_pattern $clock]} {
    lappend half_flops $entry
  } elseif {[string match *stage1_q* [$inst getName]]} {
    set count_flops [linsert $count_flops 0 $entry]
  } else {
    lappend count_flops $entry
  }
}
if {[llength $half_flops] > 0 && [llength $count_flops] == 0} {
  error "flops on the half-period clock and none on the count clock to leave them by"
}
if {$at >= 0} {
  set flops [linsert $others $at {*}$half_flops {*}$count_flops]
  puts [format "tap line flops: %d on the half-period clock, then %d on the count clock, from position %d" \
    [llength $half_flops] [llength $count_flops] $at]
}

set count [llength $flops]
if {$count < $scan_chains} {
  error "only $count scan flops"
}

# STITCHING
set scan_enable [pad_net u_pad_scan_en p2c]
set test_mode [pad_net u_pad_test_mode p2c]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $count / $scan_chains}]
  set last [expr {($chain + 1) * $count / $scan_chains - 1}]
  set members {}
  foreach entry [lrange $flops $first $last] { lappend members [lindex $entry 2] }

  # A chain must not end on the first stage of a synchronizer, so such a flop trades places
  # with the nearest earlier member that is not one.
  set end [expr {[llength $members] - 1}]
  for {set i $end} {$i >= 0} {incr i -1} {
    if {![string match *stage1_q* [[lindex $members $i] getName]]} { break }
  }
  if {$i < 0} {
    error "chain $chain holds only synchronizer first stages"
  }
  if {$i != $end} {
    set swap [lindex $members $i]
    lset members $i [lindex $members $end]
    lset members $end $swap
  }

  set previous [pad_net u_pad_scan_in$chain p2c]
  set previous_clock ""
  foreach inst $members {
    connect_pin [$inst findITerm SCE] $scan_enable
    set clock [[[$inst findITerm CLK] getNet] getName]
    if {[string match $tap_clock_pattern $clock] && ![string match $tap_clock_pattern $previous_clock]} {
      set previous [delay_chain $inst $previous]
    }
    connect_pin [$inst findITerm SCD] $previous
    set previous [output_net $inst Q]
    set previous_clock $clock
  }

  # The scan output pad is tied low in the RTL. Its tie cell goes and the chain takes its place.
  set out_iterm [[$block findInst u_pad_scan_out$chain] findITerm c2p]
  set old_net [$out_iterm getNet]
  $out_iterm disconnect
  if {$old_net ne "NULL"} {
    set loads 0
    foreach iterm [$old_net getITerms] {
      if {[$iterm isInputSignal]} { incr loads }
    }
    if {$loads == 0} {
      foreach iterm [$old_net getITerms] { odb::dbInst_destroy [$iterm getInst] }
      odb::dbNet_destroy $old_net
    }
  }
  # The chain reaches its pad through an AND with test_mode, so that scan_out stays 0 in
  # functional use, as the RTL ties it, whatever domain the last flop belongs to.
  set gate [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_and2_1] scan_out${chain}_gate]
  connect_pin [$gate findITerm A] $previous
  connect_pin [$gate findITerm B] $test_mode
  set gated [odb::dbNet_create $block scan_out${chain}_gated]
  [$gate findITerm X] connect $gated
  connect_pin $out_iterm $gated
  lassign [[$block findInst u_pad_scan_out$chain] getLocation] pad_x pad_y
  set core [$block getCoreArea]
  set gate_x [expr {max([$core xMin], min($pad_x, [$core xMax] - 10 * $dbu))}]
  set gate_y [expr {[$core yMin] + 2 * $dbu}]
  $gate setLocation $gate_x $gate_y
  $gate setPlacementStatus PLACED
  puts [format "chain %d: %d flops, from scan_in%d to scan_out%d, last %s" \
    $chain [llength $members] $chain $chain [[lindex $members end] getName]]
}

global_connect

# The delay cells stay as they are. Run 011's repair had resized all of them to sg13g2_buf_1,
# which left 0.3 ns of the 1.8 ns meant: hold missed by 0.948 ns at the slow corner on the time
# base's scan inputs. A dont_touch cell refuses new connections (ODB-0369), so this comes last.
foreach inst [$block getInsts] {
  if {[string match *_scan_delay_* [$inst getName]]} { $inst setDoNotTouch 1 }
}

write_db $::env(FLOW_DIR)/3_3_scan.odb
