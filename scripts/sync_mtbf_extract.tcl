# ============================================================================
# sync_mtbf_extract.tcl : layout extraction of one standard cell
# ============================================================================

# The extraction file is written into the working folder, never beside the
# kit's cell view.
load $cell
extract do local
extract all

# Capacitance is kept down to zero. The LVS setting of the netlister drops
# it, so it is not used here.
ext2spice format ngspice
ext2spice subcircuit top on
ext2spice cthresh 0
ext2spice -o $netlist

quit -noprompt
