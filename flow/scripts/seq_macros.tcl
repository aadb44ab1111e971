# Sequencer SRAM placement
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_top [ord::dbu_to_microns [$core yMax]]

# Find the program and descriptor SRAMs
set program [list]
set descriptor [list]
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x64 { lappend program [$inst getName] }
    fakeram7_64x28 { lappend descriptor [$inst getName] }
  }
}
if { [llength $program] != 2 || [llength $descriptor] != 2 } {
  error "Sequencer floorplan: expected 2 program and 2 descriptor SRAMs"
}

# Stack them at the north end against the west edge
# All four are mirrored so that their pins face the fetch and decode logic
# to the east; rows beside them stay longer than the tap spacing needs.
set top $core_top
foreach name [concat [lsort -dictionary $program] [lsort -dictionary $descriptor]] {
  set height [ord::dbu_to_microns [[[$block findInst $name] getMaster] getHeight]]
  set top [expr { $top - $height }]
  place_macro -macro_name $name -location [list $core_left $top] -orientation MY
  puts "Sequencer floorplan: $name at $core_left $top, MY"
}
