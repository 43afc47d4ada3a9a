source $::env(FLOW_SETTINGS)
source $::env(PAD_TABLE)

# LIBRARIES AND NETLIST
foreach lef $lef_files { read_lef $lef }
foreach lib $slow_libs { read_liberty $lib }
read_verilog $::env(NETLIST)
link_design prinia_tdc
set block [ord::get_db_block]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
add_global_connection -net VDD -inst_pattern .*fifo_gen.* -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -inst_pattern .*fifo_gen.* -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -inst_pattern .*fifo_gen.* -pin_pattern {^VSS!$} -ground
global_connect

# SYNTHESIS BUFFERS
# Buffers and delay cells that the RTL instantiates keep their hierarchical names. Only the
# numbered ones come from ABC, and remove_buffers must be given them by name because an empty
# list strips every buffer in the design.
set abc_buffers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} { continue }
  set cell [get_lib_cells -quiet */[$master getName]]
  if {$cell eq "" || ![get_property $cell is_buffer]} { continue }
  if {[regexp {^_[0-9]+_$} [$inst getName]]} {
    lappend abc_buffers [$inst getName]
  } else {
    $inst setDoNotTouch 1
  }
}
puts "ABC buffers removed: [llength $abc_buffers]"
if {[llength $abc_buffers] > 0} {
  remove_buffers {*}$abc_buffers
}

# TIE CELLS
foreach tie {sg13g2_tielo/L_LO sg13g2_tiehi/L_HI} {
  set cell [lindex [get_lib_cells */[file dirname $tie]] 0]
  set library [get_name [get_property $cell library]]
  repair_tie_fanout -separation 0 $library/$tie
}

# CORE AREA
set cell_area 0.0
set sram_area 0.0
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master getName] eq $sram_master} {
    set sram_area [expr {$sram_area + $area}]
    lappend srams $inst
  } elseif {[$master getType] eq "CORE" || [string match "CORE_*" [$master getType]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set site_width 0.48
set row_height 3.78
set utilization [expr {($cell_area + $sram_area) / ($core_width * $core_height)}]
set margin_x [expr {round($core_margin / $site_width) * $site_width}]
set margin_y [expr {round($core_margin / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "cells %.0f um2, SRAMs %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um, utilization %.2f%%" \
  $cell_area $sram_area $core_width $core_height $die_width $die_height [expr {100 * $utilization}]]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# TRACKS
# Metal1 to Metal5 use the cell grid of 0.48 um across and 0.42 um up, which the platform tracks miss.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# PAD RING
make_fake_io_site -name IOLibSite -width 1 -height $pad_depth
make_fake_io_site -name IOLibCSite -width $pad_depth -height $pad_depth
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset $io_offset
place_pads -row IO_NORTH {*}$pad_table(north)
place_pads -row IO_EAST {*}$pad_table(east)
place_pads -row IO_SOUTH {*}$pad_table(south)
place_pads -row IO_WEST {*}$pad_table(west)
place_corners sg13g2_Corner
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$io_fillers
}
connect_by_abutment
place_bondpad -bond $bond_pad u_pad_* -offset [list 5.0 [expr {-$bond_pad_size}]]
remove_io_rows

# SRAM FIELD
# Rows are numbered from the north. Rows 1 and 3 are R0 with their pins facing south, rows 2 and 4
# are MX with their pins facing north, so every pin edge faces a logic channel.
# Rows 2 and 3 stand back to back, one row height apart: the SRAM's n-well reaches to 5 nm inside
# its outline, so abutted SRAMs would leave a p-well sliver narrower than NW.b1 (1.8 um).
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set sram_width [expr {[[[lindex $srams 0] getMaster] getWidth] / double($dbu)}]
set sram_height [expr {[[[lindex $srams 0] getMaster] getHeight] / double($dbu)}]

set row_y(4) [expr {$core_y + ceil($south_band / $row_height) * $row_height}]
set row_y(3) [expr {$row_y(4) + $sram_height + $logic_channel}]
set row_y(2) [expr {$row_y(3) + $sram_height + $sram_pair_gap}]
set row_y(1) [expr {$row_y(2) + $sram_height + $logic_channel}]
set row_orient(1) R0
set row_orient(2) MX
set row_orient(3) R0
set row_orient(4) MX
set north_band [expr {$core_top - $row_y(1) - $sram_height}]
puts [format "north band %.1f um" $north_band]
if {$north_band < $north_band_min} {
  error [format "north band of %.1f um is below %.1f um" $north_band $north_band_min]
}
set column_x(west) $core_x
set column_x(east) [expr {$core_x + $sram_width + $central_channel}]

foreach inst $srams {
  if {![regexp {fifo_gen\\?\[([0-9]+)\\?\]} [$inst getName] -> fifo]} {
    error "SRAM [$inst getName] belongs to no FIFO"
  }
  set column [expr {$fifo < 4 ? "west" : "east"}]
  set row [expr {$fifo % 4 + 1}]
  $inst setOrient $row_orient($row)
  $inst setLocation [expr {round($column_x($column) * 200) * $dbu / 200}] [expr {round($row_y($row) * 200) * $dbu / 200}]
  $inst setPlacementStatus FIRM
  puts [format "FIFO %d SRAM at %s row %d %s" $fifo $column $row $row_orient($row)]
}

cut_rows -halo_width_x $sram_halo -halo_width_y $sram_halo

# CHANNEL BLOCKAGES
# The central channel beside the SRAM rows is kept for north-south wiring and the clock trunk.
# Soft blockages keep the global placer out and still let repair put buffers there.
set channel_x1 [expr {$core_x + $sram_width}]
set channel_x2 [expr {$column_x(east)}]
foreach {y1 y2} [list $row_y(1) [expr {$row_y(1) + $sram_height}] \
                      $row_y(3) [expr {$row_y(2) + $sram_height}] \
                      $row_y(4) [expr {$row_y(4) + $sram_height}]] {
  set blockage [odb::dbBlockage_create $block \
    [expr {round($channel_x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($channel_x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
  $blockage setSoft
}

write_db $::env(FLOW_DIR)/2_1_floorplan.odb
