source $::env(FLOW_SETTINGS)
source $::env(PAD_TABLE)

set failures {}
proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL: $message"
}
proc near {a b tolerance} { expr {abs($a - $b) <= $tolerance} }

# SETTINGS
if {$core_utilization != 0.52} { fail "core utilization is set to $core_utilization, not 0.52" }
if {$scan_chains != 4} { fail "$scan_chains scan chains are set, not 4" }
if {$central_channel != 150.0} { fail "central channel is set to $central_channel um, not 150 um" }
if {$logic_channel != 140.0} { fail "logic channels are set to $logic_channel um, not 140 um" }
if {$sram_halo <= 0} { fail "SRAMs have no halo" }
set metal_stack {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
set lowest [lsearch $metal_stack [lindex $signal_layers 0]]
set highest [lsearch $metal_stack [lindex $signal_layers end]]
if {$lowest < 0 || $highest < 0 || $highest > [lsearch $metal_stack Metal5]} {
  fail "signal layers $signal_layers reach beyond Metal1 to Metal5"
}
if {[lsort $grid_layers] ne {TopMetal1 TopMetal2}} { fail "grid layers are $grid_layers" }

# UTILIZATION AT FLOORPLAN
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(FLOORPLAN_DB)
set block [[$floorplan_db getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
proc used_area {block} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE"} {
      set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
    }
  }
  return $area
}
set core_area [[$block getCoreArea] area]
set utilization [expr {[used_area $block] / $core_area}]
puts [format "utilization at floorplan %.2f%%" [expr {100 * $utilization}]]
if {![near $utilization 0.52 $utilization_tolerance]} {
  fail [format "utilization at floorplan is %.2f%%, outside 52%% +- %.1f%%" [expr {100 * $utilization}] [expr {100 * $utilization_tolerance}]]
}

# PLACED DESIGN
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x1 [expr {[$core xMin] / double($dbu)}]
set core_y1 [expr {[$core yMin] / double($dbu)}]
set core_x2 [expr {[$core xMax] / double($dbu)}]
set core_y2 [expr {[$core yMax] / double($dbu)}]
puts [format "placed utilization %.2f%%" [expr {100 * [used_area $block] / [$core area]}]]

# PADS
proc pad_side {inst} {
  set die [[ord::get_db_block] getDieArea]
  set box [$inst getBBox]
  set distance [dict create \
    north [expr {[$die yMax] - [$box yMax]}] south [expr {[$box yMin] - [$die yMin]}] \
    east [expr {[$die xMax] - [$box xMax]}] west [expr {[$box xMin] - [$die xMin]}]]
  set side north
  dict for {name value} $distance {
    if {$value < [dict get $distance $side]} { set side $name }
  }
  return $side
}
set side_of_port [dict create \
  hit north t0 north out_data east out_valid east out_clk east out_ready east \
  spi_sck south spi_cs_n south spi_mosi south spi_miso south rst_n south test_mode south \
  scan_en south scan_in south scan_out south bist_en south bist_done south bist_fail south clk west]
set pads_by_side [dict create north {} east {} south {} west {}]
set fillers_by_side [dict create north {} east {} south {} west {}]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_Filler* $master] && ![string match sg13g2_IOPad* $master]} { continue }
  set box [$inst getBBox]
  set side [pad_side $inst]
  set position [expr {$side in {north south} ? [$box xMin] : [$box yMin]}]
  set end [expr {$side in {north south} ? [$box xMax] : [$box yMax]}]
  if {[string match sg13g2_Filler* $master]} {
    dict lappend fillers_by_side $side [list $position $end]
  } else {
    dict lappend pads_by_side $side [list $position $end $inst]
  }
}
foreach side {north east south west} {
  set placed [lsort -integer -index 0 [dict get $pads_by_side $side]]
  set order {}
  foreach entry $placed { lappend order [[lindex $entry 2] getName] }
  if {$order ne [lrange $pad_table($side) 0 end]} {
    fail "pads on the $side side do not follow the pad table: $order"
  }
  foreach name $order {
    if {[regexp {^u_pad_(hit|scan_in|scan_out|out_data)[0-9]+$} $name -> port] || [regexp {^u_pad_(.*)$} $name -> port]} {
      if {[dict exists $side_of_port $port] && [dict get $side_of_port $port] ne $side} {
        fail "$name is on the $side side, the specification puts it [dict get $side_of_port $port]"
      }
    }
  }
  set core_supplies [llength [lsearch -all -regexp $order {^u_pad_v(dd|ss)_}]]
  set expected [expr {$side eq "east" ? 0 : 4}]
  if {$core_supplies != $expected} { fail "$side side holds $core_supplies core supply pads, not $expected" }

  # Supply pads that abut break the kit rules, so a filler must stand in every gap between them.
  for {set i 1} {$i < [llength $placed]} {incr i} {
    lassign [lindex $placed [expr {$i - 1}]] - left_end left
    lassign [lindex $placed $i] right_start - right
    if {[string match *POWER* [[$left getMaster] getType]] && [string match *POWER* [[$right getMaster] getType]]} {
      set filled 0
      foreach filler [dict get $fillers_by_side $side] {
        if {[lindex $filler 0] >= $left_end && [lindex $filler 1] <= $right_start && [lindex $filler 1] > [lindex $filler 0]} {
          set filled 1
        }
      }
      if {$right_start <= $left_end || !$filled} {
        fail "[$left getName] and [$right getName] abut without an I/O filler"
      }
    }
  }
}
set west [lrange $pad_table(west) 0 end]
if {[lindex $west 1] ne "u_pad_clk" || ![string match u_pad_iovss_* [lindex $west 0]] || ![string match u_pad_iovss_* [lindex $west 2]]} {
  fail "clk is not in the second west slot from the south between two IOVSS pads"
}
set east [lrange $pad_table(east) 0 end]
foreach index [lsearch -all -regexp $east {^u_pad_iov}] {
  foreach neighbour [list [lindex $east [expr {$index - 1}]] [lindex $east [expr {$index + 1}]]] {
    if {![regexp {^u_pad_out_(data[0-9]+|valid|clk)$} $neighbour]} {
      fail "[lindex $east $index] does not stand between output pads"
    }
  }
}

# SRAM FIELD
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend srams $inst }
}
if {[llength $srams] != 8} { fail "[llength $srams] SRAMs, not 8" }
set expected_orient {1 R0 2 MX 3 R0 4 MX}
foreach inst $srams {
  if {![regexp {fifo_gen\\?\[([0-9]+)\\?\]} [$inst getName] -> fifo]} {
    fail "[$inst getName] belongs to no FIFO"
    continue
  }
  set box [$inst getBBox]
  set x1 [expr {[$box xMin] / double($dbu)}]
  set y1 [expr {[$box yMin] / double($dbu)}]
  set x2 [expr {[$box xMax] / double($dbu)}]
  set y2 [expr {[$box yMax] / double($dbu)}]
  set row [expr {$fifo % 4 + 1}]
  set sram_x($fifo) $x1
  set sram_y($fifo) $y1
  set sram_top($fifo) $y2
  if {[$inst getOrient] ne [dict get $expected_orient $row]} {
    fail "FIFO $fifo SRAM has orientation [$inst getOrient], row $row needs [dict get $expected_orient $row]"
  }
}
if {[array size sram_x] == 8} {
  set width [expr {[[[lindex $srams 0] getMaster] getWidth] / double($dbu)}]
  for {set fifo 0} {$fifo < 8} {incr fifo} {
    set expected_x [expr {$fifo < 4 ? $core_x1 : $core_x1 + $width + 150.0}]
    if {![near $sram_x($fifo) $expected_x 1.0]} {
      fail [format "FIFO %d SRAM is at x %.2f um, its column is at %.2f um" $fifo $sram_x($fifo) $expected_x]
    }
  }
  foreach west_fifo {0 1 2 3} {
    set east_fifo [expr {$west_fifo + 4}]
    if {![near $sram_y($west_fifo) $sram_y($east_fifo) 0.01]} {
      fail "FIFO $west_fifo and FIFO $east_fifo SRAMs are not in one row"
    }
  }
  if {!($sram_y(0) > $sram_y(1) && $sram_y(1) > $sram_y(2) && $sram_y(2) > $sram_y(3))} {
    fail "SRAM rows are not FIFO 0 to 3 from the north"
  }
  if {![near [expr {$sram_y(0) - $sram_top(1)}] 140.0 1.0] || ![near [expr {$sram_y(2) - $sram_top(3)}] 140.0 1.0]} {
    fail "logic channels between SRAM rows are not 140 um"
  }
  # Back to back, but apart by the gap that NW.b1 (1.8 um between n-wells) needs.
  set pair_gap [expr {$sram_y(1) - $sram_top(2)}]
  if {![near $pair_gap $sram_pair_gap 0.01] || $pair_gap < 1.8} {
    fail [format "SRAM rows 2 and 3 stand %.3f um apart, not %.2f um (at least 1.8 um for NW.b1)" $pair_gap $sram_pair_gap]
  }
  puts [format "north band %.1f um, south band %.1f um" [expr {$core_y2 - $sram_top(0)}] [expr {$sram_y(3) - $core_y1}]]
} else {
  fail "[array size sram_x] SRAMs are placed under distinct FIFO numbers, not 8"
}

# KEEP-OUTS
# No row may reach into an SRAM or its halo. Cells are held to the halo once they are legalized,
# because global placement still lets them overlap the macros.
set halo [expr {round($sram_halo * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach sram $srams {
    set keep [$sram getBBox]
    if {[$box xMin] < [$keep xMax] + $halo && [$box xMax] > [$keep xMin] - $halo &&
        [$box yMin] < [$keep yMax] + $halo && [$box yMax] > [$keep yMin] - $halo} {
      fail "row [$row getName] reaches into the halo of [$sram getName]"
    }
  }
}
set row_bottoms {}
foreach row [$block getRows] { dict set row_bottoms [[$row getBBox] yMin] 1 }
set legalized 1
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE" && ![dict exists $row_bottoms [[$inst getBBox] yMin]]} {
    set legalized 0
    break
  }
}
if {$legalized} {
  set intruders 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} { continue }
    set box [$inst getBBox]
    foreach sram $srams {
      set keep [$sram getBBox]
      if {[$box xMin] < [$keep xMax] + $halo && [$box xMax] > [$keep xMin] - $halo &&
          [$box yMin] < [$keep yMax] + $halo && [$box yMax] > [$keep yMin] - $halo} {
        incr intruders
        if {$intruders <= 5} { fail "[$inst getName] lies inside the halo of [$sram getName]" }
      }
    }
  }
} elseif {[info exists ::env(EXPECT_ROUTED)] && $::env(EXPECT_ROUTED) eq "1"} {
  fail "cells of the routed database are not on their rows, so the SRAM halos cannot be judged"
} else {
  puts "note: cells are not legalized yet, so only the rows are held to the SRAM halos"
}
set soft_blockages 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    set box [$blockage getBBox]
    if {[$box xMin] >= round(($core_x1 + 685.0) * $dbu) && [$box xMax] <= round(($core_x1 + 686.0 + 150.0) * $dbu)} {
      incr soft_blockages
    }
  }
}
if {$soft_blockages != 3} { fail "$soft_blockages soft blockages in the central channel, not 3" }

# SCAN CHAINS
proc scan_loads {net} {
  set result {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set master [[$inst getMaster] getName]
    if {$pin eq "SCD"} {
      lappend result [list flop $inst]
    } elseif {([string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]) && $pin eq "A"} {
      # Buffers from repair, and the delay cells that stitching puts ahead of the time base.
      foreach next [scan_loads [[$inst findITerm X] getNet]] { lappend result $next }
    } elseif {[string match scan_out*_gate [$inst getName]] && $pin eq "A"} {
      # Repair may buffer test_mode on a routed database, so the B input is traced back through
      # buffers to the pad.
      set test_mode [[[[ord::get_db_block] findInst u_pad_test_mode] findITerm p2c] getNet]
      set gate_net [[$inst findITerm B] getNet]
      for {set depth 0} {$depth < 20 && $gate_net ne $test_mode} {incr depth} {
        set driver [$gate_net getFirstOutput]
        if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} { break }
        set gate_net [[[$driver getInst] findITerm A] getNet]
      }
      if {$gate_net ne $test_mode} { fail "[$inst getName] is not gated by test_mode" }
      foreach next [scan_loads [[$inst findITerm X] getNet]] { lappend result $next }
    } elseif {[$inst getName] ne "" && $master eq "sg13g2_IOPadOut4mA"} {
      lappend result [list pad $inst]
    }
  }
  return $result
}
set on_chain {}
set lengths {}
for {set chain 0} {$chain < 4} {incr chain} {
  set net [[[$block findInst u_pad_scan_in$chain] findITerm p2c] getNet]
  set length 0
  set last ""
  set ended ""
  while {$net ne "NULL" && $length <= 100000} {
    set loads [scan_loads $net]
    set next [lsearch -all -inline -index 0 $loads flop]
    set pad [lsearch -all -inline -index 0 $loads pad]
    if {[llength $pad] > 0} { set ended [[lindex $pad 0 1] getName] }
    if {[llength $next] != 1} { break }
    set last [lindex $next 0 1]
    if {[dict exists $on_chain [$last getName]]} { fail "[$last getName] is on two chains"; break }
    dict set on_chain [$last getName] $chain
    incr length
    set net [[$last findITerm Q] getNet]
  }
  if {$ended ne "u_pad_scan_out$chain"} { fail "chain $chain from scan_in$chain does not reach scan_out$chain" }
  if {$last ne "" && [string match *stage1_q* [$last getName]]} { fail "chain $chain ends on synchronizer stage [$last getName]" }
  lappend lengths $length
}
set scan_flops 0
set scan_enable [[[$block findInst u_pad_scan_en] findITerm p2c] getNet]
foreach inst [$block getInsts] {
  if {![string match $scan_flop_pattern [[$inst getMaster] getName]]} { continue }
  incr scan_flops
  set enable [[$inst findITerm SCE] getNet]
  if {$enable eq "NULL"} { fail "[$inst getName] has no scan enable"; continue }
}
puts "scan chains $lengths, scan flops $scan_flops"
if {[tcl::mathop::+ {*}$lengths] != $scan_flops} {
  fail "[expr {$scan_flops - [tcl::mathop::+ {*}$lengths]}] scan flops are on no chain"
}
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  fail "scan chains are not balanced: $lengths"
}

# ROUTING LAYERS
set supply_layers {Metal1 Metal5 TopMetal1 TopMetal2}
set routed_nets 0
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} { continue }
      set layer [[$box getTechLayer] getName]
      if {$supply && $layer ni $supply_layers} {
        fail "supply wire of [$net getName] on $layer"
        break
      }
      if {!$supply && $layer in {TopMetal1 TopMetal2}} {
        fail "special wire of signal net [$net getName] on $layer"
        break
      }
    }
  }
  if {!$supply && [$net getWire] ne "NULL"} {
    # The wire decoder gives the layer of each path and of each via's end.
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      set layer [$decoder getLayer]
      if {$layer ne "NULL" && [$layer getName] in {TopMetal1 TopMetal2}} {
        fail "signal net [$net getName] is routed on [$layer getName]"
        break
      }
    }
    incr routed_nets
  }
}

puts "signal nets with wires read for their layers: $routed_nets"
if {[info exists ::env(EXPECT_ROUTED)] && $::env(EXPECT_ROUTED) eq "1" && $routed_nets == 0} {
  fail "the database is to be routed, but no signal net has a wire"
}
if {[llength $failures] > 0} {
  error "floorplan check failed with [llength $failures] findings"
}
puts "floorplan check passed"
