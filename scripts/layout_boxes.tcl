# Layout boxes for the picture
# Writes one line per object: kind, x0, y0, x1, y1 in um.

read_db $::env(LAYOUT_ODB)
set block [ord::get_db_block]
set out [open $::env(LAYOUT_BOXES) w]

# Write the die
set die [$block getDieArea]
puts $out "die [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]"

# Write macros, partitions and standard cells by kind
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    set kind macro
  } elseif { [string match "*TAP*" [$master getName]] || [string match "*FILL*" [$master getName]] || [string match "*DECAP*" [$master getName]] } {
    continue
  } elseif { [$master isSequential] } {
    set kind flop
  } elseif { [string match "*BUF*" [$master getName]] || [string match "*INV*" [$master getName]] } {
    set kind buffer
  } else {
    set kind logic
  }
  set box [$inst getBBox]
  puts $out "$kind [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]"
}
close $out
puts "layout_boxes: wrote $::env(LAYOUT_BOXES)"
