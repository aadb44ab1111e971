# Parasitic estimates and derates
source $::env(PLATFORM_DIR)/setRC.tcl

# Estimate clock wires on M5
# The platform's clock estimate assumes 51 ohm/um, while the tree is routed
# on M5 at about 19 ohm/um.
set_wire_rc -clock -layer M5

# Derate for on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate SRAMs further, since their Liberty is typical only
set sram_cells [get_lib_cells -quiet */fakeram*]
if { [llength $sram_cells] > 0 } {
  set_timing_derate -cell_delay -early 0.90 $sram_cells
  set_timing_derate -cell_delay -late 1.10 $sram_cells
}

# Give M8 and M9 the extraction rules' resistance
# The platform leaves them at zero, which stops power analysis (PSM-0021).
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
