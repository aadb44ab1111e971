# Gated clocks timed as sign-off times them
# The kit's ICG cells pass the clock from CLK to GCLK only "when" ENA or SE
# is high. Where case analysis holds either at 1, as the test enable is in
# shift mode, OpenSTA then passes no rising edge, and every register behind
# the gate is left untimed; sign-off times them. ungated_liberty writes a
# run-time copy of a sequential Liberty file into a folder, without that
# condition on the clock arc, and returns its path. It stops on a file with
# no such arc.
proc ungated_liberty { lib dir } {
  if { [string match *.gz $lib] } {
    set text [exec gzip -dc $lib]
  } else {
    set channel [open $lib r]
    set text [read $channel]
    close $channel
  }
  set lines [split $text "\n"]
  set removed 0
  for { set index 0 } { $index < [llength $lines] } { incr index } {
    if { [string trim [lindex $lines $index]] != {when : "(ENA) + (!ENA * SE)";} } {
      continue
    }
    set before [join [lrange $lines [expr { max(0, $index - 4) }] [expr { $index - 1 }]] " "]
    if { [string match "*timing_type : combinational*" $before] } {
      lset lines $index ""
      incr removed
    }
  }
  if { $removed == 0 } {
    error "ungated_liberty: no gated clock arc in $lib"
  }
  file mkdir $dir
  set copy $dir/[file tail [file rootname $lib]]
  if { ![string match *.lib $copy] } {
    set copy $copy.lib
  }
  set channel [open $copy w]
  puts -nonewline $channel [join $lines "\n"]
  close $channel
  puts "ungated_liberty: $removed gated clock arcs made unconditional in [file tail $copy]"
  return $copy
}

# Point the flow's Liberty lists of every corner at such copies of their
# sequential files, written into dir. Files that already are copies in
# UNGATED_LIBERTY_DIR, which the top's lists name from its first stage on,
# stay as they are.
proc ungate_liberty_lists { dir } {
  foreach key { SLOW_LIB_FILES FAST_LIB_FILES TYPICAL_LIB_FILES } {
    if { ![info exists ::env($key)] || $::env($key) == "" } {
      continue
    }
    set files [list]
    foreach lib $::env($key) {
      if { [info exists ::env(UNGATED_LIBERTY_DIR)] && [file dirname [file normalize $lib]] == [file normalize $::env(UNGATED_LIBERTY_DIR)] } {
        lappend files $lib
        continue
      }
      if { [string match *_SEQ_* [file tail $lib]] } {
        set lib [ungated_liberty $lib $dir]
      }
      lappend files $lib
    }
    set ::env($key) $files
  }
}
