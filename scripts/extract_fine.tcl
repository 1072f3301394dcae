# ==============================================================================
# extract_fine.tcl : routed parasitics with a low coupling threshold
# ==============================================================================

fconfigure stdout -buffersize 1000000

set corner    $::env(CORNER)
set threshold $::env(THRESHOLD)
set spef      $::env(SPEF)
set def       [file normalize $::env(DEF)]
set platform  $::env(FLOW_HOME)/platforms/sky130hd

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach lef [lsort [glob $::env(VIEWS)/*.lef]] {
  read_lef $lef
}
read_def $def

# The technology LEF gives the cuts no resistance. They take the kit's
# values, as in the sign-off extraction, so that only the coupling threshold
# differs from it.
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# ------------------------------------------------------------------------------
# Extraction
# ------------------------------------------------------------------------------

set rules [dict get {
  ss_100C_1v60 max
  tt_025C_1v80 nom
  ff_n40C_1v95 min
} $corner]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre \
  -coupling_threshold $threshold

# The SPEF appears whole or not at all, and the note of the DEF beside it
# ties it to the layout that the glitch check reads.
write_spef $spef.part
file rename -force $spef.part $spef
set digest [lindex [exec sha256sum $def] 0]
set note [open [file rootname $spef].source w]
puts $note "def\t$def"
puts $note "sha256\t$digest"
puts $note "corner\t$corner"
puts $note "coupling_threshold_ff\t$threshold"
close $note
puts "SCRIPT FINISHED"
