# LIBRARIES OF ONE CORNER
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set io_lib_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist
set corner $::env(CORNER)
switch $corner {
  slow {
    set corner_name slow_1p08V_125C
    set libs [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
      $io_lib_dir/sg13g2_io_slow_1p08V_3p0V_125C.lib ${sram_lib}_slow_1p08V_125C.lib]
  }
  typ {
    set corner_name typ_1p20V_25C
    set libs [list $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
      $io_lib_dir/sg13g2_io_typ_1p2V_3p3V_25C.lib ${sram_lib}_typ_1p20V_25C.lib]
  }
  fast {
    # The kit characterises the SRAM's fast view at -55 C only.
    set corner_name fast_1p32V_m40C
    set libs [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
      $io_lib_dir/sg13g2_io_fast_1p32V_3p6V_m40C.lib ${sram_lib}_fast_1p32V_m55C.lib]
  }
  default { error "unknown corner $corner" }
}
foreach lib $libs { read_liberty $lib }
read_db $::env(CHECK_DB)

# PARASITICS
# Sign-off extracts one SPEF a corner. It is read only when it is newer than the database, because a
# SPEF of an older layout would silently time the wrong wires, and a missing or older one fails the
# check. The placement estimate is used only when PARASITICS=estimate asks for it (broken copies).
proc load_parasitics {} {
  global corner_name platform_dir
  if {[info exists ::env(PARASITICS)] && $::env(PARASITICS) eq "estimate"} {
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement
    return "placement estimate (PARASITICS=estimate)"
  }
  set spef [file join $::env(SPEF_DIR) $corner_name.spef]
  if {![file exists $spef] || [file mtime $spef] < [file mtime $::env(CHECK_DB)]} {
    puts "FAIL: no extracted parasitics newer than the database at $spef"
    exit 1
  }
  read_spef $spef
  return "extracted ($spef)"
}
