# Faster twins on a routed ECO variant, with signal slew repaired too
# The base flow's final stage (final_vt.tcl) swaps drivers of clock pins
# over CLOCK_SLEW_BAR and cells of setup paths under SETUP_VT_MARGIN for
# their SLVT twins. After area recovery, the drivers of signal pins over
# DATA_SLEW_BAR (ps) at the slow corner take their SLVT twins too, which keep
# the outline, pins and wires. The query reads the database with the setup
# swaps, so that its hold check at the fast corner sees both
# (data_slew_query.tcl).
source $::env(FLOW_SCRIPTS)/final_vt.tcl
set data_list $::env(RESULTS_DIR)/data_slew_over.txt
file delete -force $data_list
foreach session { slow fast } {
  query data_slew_query.tcl DATA_SLEW_SESSION=$session DATA_SLEW_ODB=$setup_list.odb DATA_SLEW_SDC=$routed_sdc \
    DATA_SLEW_BAR=$::env(DATA_SLEW_BAR) DATA_SLEW_LIST=$data_list
}
if { ![file exists $data_list] } {
  error "Data slew: the query wrote no list"
}
swap_listed $data_list "Data slew"
