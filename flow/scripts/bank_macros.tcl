# Bank SRAM placement
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]

# Find the sub-bank SRAMs
set srams [list]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] == "BLOCK" } {
    lappend srams [$inst getName]
  }
}
set srams [lsort -dictionary $srams]
if { [llength $srams] != 8 } {
  error "Bank floorplan: expected 8 SRAMs, found [llength $srams]"
}

# Place four columns of two in facing pairs
# The left SRAM of a pair is mirrored so that both face the pair's channel.
# Columns are 16.72 um wide. The gaps are the pair channels (22 um) and the
# space behind the pairs (20 um), and the rest is the pin region at the east
# edge.
set sram_width 16.72
set sram_height 42.0
set column_left [list $core_left]
foreach gap {22 20 22} {
  lappend column_left [expr { [lindex $column_left end] + $sram_width + $gap }]
}
set row_bottom [list $core_bottom [expr { $core_top - $sram_height }]]
foreach name $srams index {0 1 2 3 4 5 6 7} {
  set column [expr { $index / 2 }]
  set row [expr { $index % 2 }]
  set orientation [expr { $column % 2 == 0 ? "MY" : "R0" }]
  place_macro -macro_name $name \
    -location [list [lindex $column_left $column] [lindex $row_bottom $row]] \
    -orientation $orientation
  puts "Bank floorplan: $name at column $column row $row, $orientation"
}
