# Threshold voltage mix
set counts [dict create R 0 L 0 SL 0]
set total 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> vt] } {
    dict incr counts $vt
    incr total
  }
}
dict for {vt count} $counts {
  puts [format "Vt mix: %-2s %6d cells, %5.1f%%" $vt $count [expr { 100.0 * $count / max($total, 1) }]]
}
