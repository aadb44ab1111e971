# SLVT share check

set level $::env(DESIGN_NAME)
# A revision's run names its pending row by CHECK_NAME (mme_seq_eco, say)
if { [info exists ::env(CHECK_NAME)] } {
  set level $::env(CHECK_NAME)
}
set database [expr { [info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$::env(RESULTS_DIR)/6_final.odb" }]
set limit 25.0
puts "slvt_share: $level on $database"
read_db $database

# Count logic cells by threshold voltage
# Taps, fill and decap carry no logic and are left out, as are macros.
set total 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [string match CORE_* [$master getType]] } {
    continue
  }
  incr total
  if { [string match *_ASAP7_75t_SL [$master getName]] } {
    incr slvt
  }
}

# Read this level's row of the pending list
set reason ""
set pending_file [file join [file dirname [info script]] .. signoff pending]
if { [file exists $pending_file] } {
  set stream [open $pending_file]
  foreach line [split [read $stream] "\n"] {
    regexp "^slvt_share/$level\\s+(.*)$" $line -> reason
  }
  close $stream
}

# Hold the share to the limit
# A listed miss is open and passes; a listed level that meets the limit fails,
# so that its row goes.
set share [expr { $total == 0 ? 100.0 : 100.0 * $slvt / $total }]
set text [format "%d of %d cells are SLVT, %.1f%% against %.0f%%" $slvt $total $share $limit]
set passed [expr { $total > 0 && $share <= $limit }]
if { $passed && $reason != "" } {
  puts "slvt_share: $level STALE  $text; remove its pending row"
  exit 1
}
if { !$passed && $reason != "" } {
  puts "slvt_share: $level OPEN  $text; pending: $reason"
  exit 0
}
if { !$passed } {
  puts "slvt_share: $level FAIL  $text"
  exit 1
}
puts "slvt_share: $level PASS  $text"
