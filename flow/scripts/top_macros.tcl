# Partition placement at the top
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]

# Find the partitions
set banks [list]
set sequencer ""
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    mme_bank { lappend banks [$inst getName] }
    mme_seq { set sequencer [$inst getName] }
  }
}
if { [llength $banks] != 4 || $sequencer == "" } {
  error "Top floorplan: expected 4 banks and 1 sequencer"
}

# Snap down to the 48 nm grid that place_macro keeps
# Rounding down keeps every partition inside the core and every channel
# within its width.
proc snap_down { value } {
  return [expr { floor($value / 0.048 + 1e-6) * 0.048 }]
}

# Size the channels
# The outline and the channels are derived in the plan's section on the
# top's floorplan. With c the die's height beyond two stacked banks, the
# channel between the north and south banks and the one south of the
# sequencer are c, and the three upright channels share 13.392 + 2c um by
# what crosses them. At c = 4.32 um the channel between the west banks could
# not hold the AXI slave beside its ports: its nets overflowed the channel's
# horizontal tracks and the global router sent them over the banks (record
# *Top on the smaller outline*). The engine therefore takes c = 6.48 um, a
# die of 375.84 x 187.92 um, with 4.32 um at the west edge (ports only),
# 11.232 um west of the sequencer, where the load port joins the bank 0
# side's nets at the cut below bank 0, and 10.8 um east of it. Every
# partition origin stays on the 0.432 x 2.16 um grid that keeps rows, sites
# and M4 and M5 pin tracks aligned. A trial may give the three upright
# widths in TOP_UPRIGHT_CHANNELS and c in TOP_CHANNEL_C; the floorplan check
# then fails on them.
set channel_west_edge 4.32
set channel_west 11.232
set channel_east 10.8
if { [info exists ::env(TOP_UPRIGHT_CHANNELS)] } {
  lassign $::env(TOP_UPRIGHT_CHANNELS) channel_west_edge channel_west channel_east
  puts "Top floorplan: trial channels $channel_west_edge $channel_west $channel_east um"
}
set channel_y 6.48
if { [info exists ::env(TOP_CHANNEL_C)] } {
  set channel_y $::env(TOP_CHANNEL_C)
  puts "Top floorplan: trial c $channel_y um"
}
set bank_master [[$block findInst [lindex $banks 0]] getMaster]
set bank_width [ord::dbu_to_microns [$bank_master getWidth]]
set bank_height [ord::dbu_to_microns [$bank_master getHeight]]
set sequencer_height [ord::dbu_to_microns [[[$block findInst $sequencer] getMaster] getHeight]]
set west_column $channel_west_edge
set sequencer_left [snap_down [expr { $west_column + $bank_width + $channel_west }]]
set north_row [snap_down [expr { $bank_height + $channel_y }]]
set channel 12.0

# Collect partition edges as placed
proc edge { name side } {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  return [ord::dbu_to_microns [$box $side]]
}

# Place banks 0 and 2 on the west
set banks [lsort -dictionary $banks]
foreach index {0 2} {
  set y [expr { $index < 2 ? $north_row : 0.0 }]
  place_macro -macro_name [lindex $banks $index] -location [list $west_column $y] -orientation R0
}

# Place the sequencer above the south channel
# place_macro puts the pins on their tracks, which can move the sequencer a
# little east, so it steps west until its channel fits.
set sequencer_bottom $channel_y
place_macro -macro_name $sequencer -location [list $sequencer_left $sequencer_bottom] -orientation R0

# Place banks 1 and 3 on the east, mirrored to face the sequencer
set east_column [expr { [edge $sequencer xMax] + $channel_east }]
foreach index {1 3} {
  set y [expr { $index < 2 ? $north_row : 0.0 }]
  place_macro -macro_name [lindex $banks $index] -location [list $east_column $y] -orientation MY
}
foreach name [concat $banks $sequencer] {
  set inst [[ord::get_db_block] findInst $name]
  puts "Top floorplan: $name at [edge $name xMin] [edge $name yMin], [$inst getOrient]"
}

# Check the channel widths as placed
set channels [list \
  [edge [lindex $banks 0] xMin] \
  [expr { [edge $sequencer xMin] - [edge [lindex $banks 0] xMax] }] \
  [expr { [edge [lindex $banks 1] xMin] - [edge $sequencer xMax] }] \
  [expr { [edge [lindex $banks 0] yMin] - [edge [lindex $banks 2] yMax] }] \
  [edge $sequencer yMin]]
puts "Top floorplan: channels $channels um"
foreach width $channels {
  if { $width > $channel + 1e-6 } {
    error "Top floorplan: a channel is $width um wide"
  }
}
if { [edge [lindex $banks 1] xMax] > $core_right || [edge [lindex $banks 0] yMax] > $core_top } {
  error "Top floorplan: the partitions do not fit in the core"
}

# Keep the AXI slave at its pins, in the channel between the west banks
# Its ports are on the west edge. Placed freely, on the first placement of
# the smaller outline, it spread from the channel between the west banks
# down the channel west of the sequencer to 50 um above the die's south
# edge, and its nets and the control's added about 100 to the nets that
# cross the cut below bank 0. The region takes the first 75 um of the
# channel between the west banks from the banks' west edge, about 320 um2
# of rows for the slave's 104 um2, as release 1.1's slave stood in the west
# half of its channel. An L that also took 60 um of the west edge channel
# overflowed that 4.32 um column on every layer at placement. Other cells
# may stand in the region too. A trial may give the region's length along
# the channel and its half height in the west edge channel (0 for none) in
# TOP_AXI_REGION.
set region_half_height 0.0
set region_length 75.0
if { [info exists ::env(TOP_AXI_REGION)] } {
  lassign $::env(TOP_AXI_REGION) region_length region_half_height
  puts "Top floorplan: trial AXI slave region $region_length um along the channel, $region_half_height um half height at the edge"
}
set axi_region [odb::dbRegion_create $block axi_slave]
$axi_region setRegionType INCLUSIVE
set south_west [[$block findInst [lindex $banks 2]] getBBox]
set north_west [[$block findInst [lindex $banks 0]] getBBox]
set die_west [[$block getDieArea] xMin]
set middle [expr { ([$south_west yMax] + [$north_west yMin]) / 2 }]
set boxes [list [list [$north_west xMin] [$south_west yMax] \
  [expr { [$north_west xMin] + [ord::microns_to_dbu $region_length] }] [$north_west yMin]]]
if { $region_half_height > 0 } {
  lappend boxes [list $die_west [expr { $middle - [ord::microns_to_dbu $region_half_height] }] \
    [$north_west xMin] [expr { $middle + [ord::microns_to_dbu $region_half_height] }]]
}
foreach box $boxes {
  odb::dbBox_create $axi_region {*}$box
}
set axi_group [odb::dbGroup_create $axi_region axi_slave]
set fenced 0
foreach inst [$block getInsts] {
  if { [regexp {^u_axi_(slave|reset)/} [$inst getName]] } {
    $axi_group addInst $inst
    incr fenced
  }
}
if { $fenced == 0 } {
  error "Top floorplan: no cell of the AXI slave found"
}
foreach box $boxes {
  puts [format "Top floorplan: AXI slave region box %.3f %.3f %.3f %.3f" {*}[lmap value $box { ord::dbu_to_microns $value }]]
}
puts "Top floorplan: $fenced cells of the AXI slave and its reset in the region"

# Remove the rows on the die's south and north edges
# The core equals the die here, so those rows' outer rails would lie half
# outside it, and their cells would have no via to the grid, as the first
# routed bank showed.
set die [$block getDieArea]
set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box yMin] == [$die yMin] || [$box yMax] == [$die yMax] } {
    odb::dbRow_destroy $row
    incr removed
  }
}
puts "Top floorplan: removed $removed rows on the die's edges"
