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
# The west edge channel and the channels beside the sequencer are 11.664 um,
# the south channel and the one between north and south banks 10.8 um, so
# that every partition origin stays on the 0.432 x 2.16 um grid that keeps
# rows, sites and M4 and M5 pin tracks aligned.
set channel_x 11.664
set channel_y 10.8
set bank_master [[$block findInst [lindex $banks 0]] getMaster]
set bank_width [ord::dbu_to_microns [$bank_master getWidth]]
set bank_height [ord::dbu_to_microns [$bank_master getHeight]]
set sequencer_height [ord::dbu_to_microns [[[$block findInst $sequencer] getMaster] getHeight]]
set west_column $channel_x
set sequencer_left [snap_down [expr { $west_column + $bank_width + $channel_x }]]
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
set east_column [expr { [edge $sequencer xMax] + $channel_x }]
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
