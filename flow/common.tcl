# ==============================================================================
# common.tcl : kit views and library loading for both levels
# ==============================================================================

# Kit copy
set kit_dir      [expr {[info exists ::env(KIT)] ? $::env(KIT) : "build/kit"}]
set platform_dir $kit_dir/ihp-sg13g2
set sram_dir     $kit_dir/sg13g2_sram

set tech_lef     $platform_dir/lef/sg13g2_tech.lef
set cell_lef     $platform_dir/lef/sg13g2_stdcell.lef

# Corners
# The SRAM views are characterised at -55 C for the fast corner, the cells at -40 C.
set corner_cells(slow) sg13g2_stdcell_slow_1p08V_125C.lib
set corner_cells(typ)  sg13g2_stdcell_typ_1p20V_25C.lib
set corner_cells(fast) sg13g2_stdcell_fast_1p32V_m40C.lib
set corner_sram(slow)  slow_1p08V_125C
set corner_sram(typ)   typ_1p20V_25C
set corner_sram(fast)  fast_1p32V_m55C

# Macros and hardened blocks
# MACROS names kit SRAMs, BLOCKS gives a path prefix of each hardened block's
# views (PREFIX.lef, PREFIX_CORNER.lib).
set macros [expr {[info exists ::env(MACROS)] ? $::env(MACROS) : ""}]
set blocks [expr {[info exists ::env(BLOCKS)] ? $::env(BLOCKS) : ""}]

proc require_file {path} {
  if {![file exists $path]} {
    error "missing view $path"
  }
  return $path
}

proc liberty_files {corner} {
  global platform_dir sram_dir corner_cells corner_sram macros blocks
  set files [list [require_file $platform_dir/lib/$corner_cells($corner)]]
  foreach macro $macros {
    lappend files [require_file $sram_dir/lib/${macro}_$corner_sram($corner).lib]
  }
  foreach block $blocks {
    lappend files [require_file ${block}_$corner.lib]
  }
  return $files
}

proc lef_files {} {
  global tech_lef cell_lef sram_dir macros blocks
  set files [list [require_file $tech_lef] [require_file $cell_lef]]
  foreach macro $macros {
    lappend files [require_file $sram_dir/lef/$macro.lef]
  }
  foreach block $blocks {
    lappend files [require_file $block.lef]
  }
  return $files
}

# OpenROAD session for one corner
proc load_views {corner} {
  set lefs [lef_files]
  read_lef -tech [lindex $lefs 0]
  foreach lef [lrange $lefs 1 end] {
    read_lef -library $lef
  }
  foreach lib [liberty_files $corner] {
    read_liberty $lib
  }
  set_thread_count 8
}

proc load_layer_rc {} {
  global platform_dir
  source $platform_dir/setRC.tcl
}

# Cells the flow never inserts
set dont_use_cells {
  sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
  sg13g2_dfrbpq_* sg13g2_sdfbbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_*
  sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1
}
