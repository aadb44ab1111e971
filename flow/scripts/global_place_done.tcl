# After global placement

# Add spare cells where the level asks for them
if { [env_var_exists_and_non_empty SPARE_ANCHORS] } {
  source $::env(FLOW_SCRIPTS)/spare_cells.tcl
}

# Stitch the scan chains by location
source $::env(FLOW_SCRIPTS)/scan_stitch.tcl

# Report the Vt mix
source $::env(FLOW_SCRIPTS)/vt_mix.tcl
