# ==============================================================================
# scenes.tcl : both modes at ss, tt and ff
# ==============================================================================

# The slow library comes from setup.tcl. The SRAMs have one typical view,
# which every scene shares, and the constraints derate it.
set scene_libraries {
  ss sky130_fd_sc_hd__ss_100C_1v60
  tt sky130_fd_sc_hd__tt_025C_1v80
  ff sky130_fd_sc_hd__ff_n40C_1v95
}
set sram_libraries [lsort [glob $build/views/*.lib]]

proc load_scenes {} {
  global root design sc_lib scene_libraries sram_libraries
  foreach {corner library} $scene_libraries {
    if {$corner ne "ss"} {
      read_liberty $sc_lib/$library.lib
    }
  }

  # Each mode reads its own constraints. scan_en and test_mode are held by
  # case analysis in each, so that hold repair sees the shift paths too.
  foreach mode {func shift} {
    set_mode $mode
    read_sdc $root/constraints/${design}_$mode.sdc
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
      set_propagated_clock [all_clocks]
    }
    foreach {corner library} $scene_libraries {
      define_scene ${mode}_$corner -mode $mode -liberty [concat $library $sram_libraries]
    }
  }
  set_mode func
}
