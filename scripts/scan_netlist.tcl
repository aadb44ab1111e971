# Scan netlist for simulation
read_db $::env(SCAN_ODB)
set block [ord::get_db_block]

# Remove cells without signal pins
# Taps, fill and decap have no function, and no simulation model exists for them.
set removed 0
foreach inst [$block getInsts] {
  set signals [lsearch -all -inline -not -exact [lmap mterm [[$inst getMaster] getMTerms] { $mterm getSigType }] POWER]
  set signals [lsearch -all -inline -not -exact $signals GROUND]
  if { [llength $signals] == 0 } {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "scan_netlist: removed $removed cells without signal pins"

# Count the scan registers and lockup latches
set flops 0
set latches 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [string match SDF* $master] } {
    incr flops
  } elseif { [string match DLL* $master] } {
    incr latches
  }
}
puts "scan_netlist: [$block getName] has $flops scan registers and $latches latches"

# Write the netlist
write_verilog $::env(SCAN_NETLIST)
puts "scan_netlist: wrote $::env(SCAN_NETLIST)"
