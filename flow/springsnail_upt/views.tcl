# ==============================================================================
# views.tcl : hand-off views of the routed springsnail_upt layout
# ==============================================================================

set design   springsnail_upt
set sc_lib   $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set out      $::env(HANDOFF_DIR)
set corner   $::env(CORNER)

set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# ------------------------------------------------------------------------------
# Parasitics of one corner
# ------------------------------------------------------------------------------

# The routed DEF is extracted with the kit's rules for the corner. The timing
# views then read this SPEF, so that model and SPEF agree.
if {$::env(VIEWS) eq "parasitics"} {
  read_liberty $sc_lib/sky130_fd_sc_hd__$corner.lib
  foreach lef $::env(LEFS) {
    read_lef $lef
  }
  read_def $::env(DEF)

  # The technology LEF gives the cuts no resistance, so the platform's via
  # values are set first. Without them the worst setup at tt read 43 ps more
  # slack than sign-off. The Liberty read above sets their units.
  source $::env(PLATFORM_RC)

  set rc_rules [dict get {
    ss_100C_1v60 max
    tt_025C_1v80 nom
    ff_n40C_1v95 min
  } $corner]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rc_rules.calibre
  write_spef $out/${design}_$corner.spef
}

# ------------------------------------------------------------------------------
# Routed database at one corner
# ------------------------------------------------------------------------------

# One corner a session: with several loaded, every timing view takes the
# slow corner's clock-to-output and hides hold at the hub.
if {$::env(VIEWS) in {timing abstract}} {
  read_liberty $sc_lib/sky130_fd_sc_hd__$corner.lib
  foreach lib [lsort [glob $::env(SRAM_VIEWS)/*.lib]] {
    read_liberty $lib
  }
  read_db $::env(ODB)

  # Port budgets count from the mean arrival of the built tree
  set ::clock_tree_built 1
}

# ------------------------------------------------------------------------------
# Timing views of one corner
# ------------------------------------------------------------------------------

if {$::env(VIEWS) eq "timing"} {
  read_spef $out/${design}_$corner.spef

  # The copy of the constraints has no set_driving_cell, which the model
  # would otherwise count into every arc of a port.
  read_sdc $::env(MODEL_SDC)
  set_propagated_clock [all_clocks]

  write_timing_model -library_name ${design}_$corner -cell_name $design $out/${design}_$corner.lib
}

# ------------------------------------------------------------------------------
# Abstract, netlist and constraints
# ------------------------------------------------------------------------------

if {$::env(VIEWS) eq "abstract"} {
  set lef $out/$design.lef
  write_abstract_lef -bloat_occupied_layers $lef

  # Tap, fill and decap cells carry no logic
  write_verilog -remove_cells {
    sky130_fd_sc_hd__tapvpwrvgnd_1
    sky130_fd_sc_hd__fill_*
    sky130_fd_sc_hd__decap_*
  } $out/$design.v

  # The hub's LVS takes every cell, with its supply pins
  write_verilog -include_pwr_gnd $out/${design}_pg.v

  # The APB budgets resolve against the slow corner's extracted tree
  read_spef $::env(SLOW_SPEF)
  foreach mode {func shift} {
    set_mode $mode
    read_sdc $::env(CONSTRAINTS)/${design}_$mode.sdc
    set_propagated_clock [all_clocks]
    write_sdc -mode $mode $out/${design}_$mode.sdc
  }
}
