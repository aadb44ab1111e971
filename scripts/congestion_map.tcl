# Global-route congestion of the top: a picture and the figures by channel
#
# Run in OpenROAD's GUI without a display, through the flow's make run so
# that the flow's variables are set:
#   QT_QPA_PLATFORM=offscreen ... RUN_SCRIPT=scripts/congestion_map.tcl
#   CONGESTION_ODB=<placed or globally routed database>
#   CONGESTION_OUT=<folder>
# The global router runs again on the database with the flow's layer
# adjustments (FASTROUTE_TCL), and its congestion heat map is written as a
# picture (congestion.png) and as a table of gcells (congestion.csv), each
# row a gcell's box in um and its use of the routing tracks in percent.
# Overflow by layer comes from the router's own report in the log. The
# global router writes its overflowing gcells to overflow.rpt.

set database $::env(CONGESTION_ODB)
set out $::env(CONGESTION_OUT)
file mkdir $out
puts "congestion_map: reading $database"
read_db $database

# Route globally with the flow's settings
source $::env(FASTROUTE_TCL)
global_route -allow_congestion -verbose -congestion_report_file $out/overflow.rpt

# Write the channels' boxes
# Each channel between the partitions as placed: the west edge channel,
# those west and east of the sequencer, those between the north and south
# banks, and the one south of the sequencer.
set block [ord::get_db_block]
proc box_of { name } {
  set inst [[ord::get_db_block] findInst $name]
  if { $inst == "NULL" } {
    error "congestion_map: no instance $name"
  }
  set box [$inst getBBox]
  return [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}
lassign [box_of u_bank0] b0x0 b0y0 b0x1 b0y1
lassign [box_of u_bank1] b1x0 b1y0 b1x1 b1y1
lassign [box_of u_bank2] b2x0 b2y0 b2x1 b2y1
lassign [box_of u_bank3] b3x0 b3y0 b3x1 b3y1
lassign [box_of u_seq] sx0 sy0 sx1 sy1
set die [$block getDieArea]
set dx0 [ord::dbu_to_microns [$die xMin]]
set dy0 [ord::dbu_to_microns [$die yMin]]
set dx1 [ord::dbu_to_microns [$die xMax]]
set dy1 [ord::dbu_to_microns [$die yMax]]
set stream [open $out/channels.txt w]
puts $stream "west_edge $dx0 $dy0 $b0x0 $dy1"
puts $stream "west_of_seq $b0x1 $sy0 $sx0 $dy1"
puts $stream "east_of_seq $sx1 $sy0 $b1x0 $dy1"
puts $stream "between_west_banks $b0x0 $b2y1 $b0x1 $b0y0"
puts $stream "between_east_banks $b1x0 $b3y1 $b1x1 $b1y0"
puts $stream "south_of_seq $b2x1 $dy0 $b3x0 $sy0"
close $stream
set stream [open $out/partitions.txt w]
puts $stream "die $dx0 $dy0 $dx1 $dy1"
foreach name {u_bank0 u_bank1 u_bank2 u_bank3 u_seq} {
  puts $stream "$name [box_of $name]"
}
close $stream

# Write the heat map of all layers, and a table for each routing layer
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing Layer All
gui::set_heatmap Routing Direction All
gui::set_heatmap Routing ShowLegend 1
gui::set_heatmap Routing rebuild
save_image -area [list $dx0 $dy0 $dx1 $dy1] -width 900 $out/congestion.png
foreach layer {M2 M3 M4 M5 M6 M7} {
  gui::set_heatmap Routing Layer $layer
  gui::set_heatmap Routing rebuild
  gui::dump_heatmap Routing $out/congestion_$layer.csv
}
puts "congestion_map: wrote $out/congestion.png, the channels and a gcell table for each layer"
