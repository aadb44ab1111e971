# Read latency check

# Bench folder and flat timing figures
set bench_dir [lindex [concat $argv build/signoff-bench/bench] 0]
set figures_file [lindex [concat [lrange $argv 1 end] build/flat/func_SS.figures] 0]
set limits_file signoff/mme_top.limits.toml
set failures {}

proc fail {reason} {
  lappend ::failures $reason
  puts "latency: failed: $reason"
}

# Take the limit from the top's goals
set limit ""
if {[file readable $limits_file]} {
  set channel [open $limits_file]
  set limits [read $channel]
  close $channel
  regexp {figure\s*=\s*"bench_read_latency_cycles"\s*\nmax\s*=\s*([0-9]+)} $limits -> limit
}
if {$limit eq ""} {
  puts "latency: FAIL (no bench_read_latency_cycles goal in $limits_file)"
  exit 1
}
puts "latency: limit $limit cycles from $limits_file"

# Find the figure in the bench logs
# Only a run that passed counts, and the largest figure of all runs binds.
set cycles ""
foreach log [lsort [glob -nocomplain $bench_dir/*.log]] {
  set channel [open $log]
  set text [read $channel]
  close $channel
  if {![regexp -line {^FIGURE read_latency_cycles ([0-9]+)$} $text -> figure]} {
    continue
  }
  if {![regexp -line {^BENCH PASS$} $text]} {
    fail "[file tail $log] gives $figure cycles but did not pass"
    continue
  }
  puts "latency: [file tail $log] gives $figure cycles"
  if {$cycles eq "" || $figure > $cycles} {
    set cycles $figure
  }
}
if {$cycles eq ""} {
  fail "no passing bench log in $bench_dir gives read_latency_cycles"
} elseif {$cycles > $limit} {
  fail "read latency $cycles cycles, over the limit of $limit"
}

# Read the routed hops of flat timing at SS
set figures {}
if {[file readable $figures_file]} {
  set channel [open $figures_file]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^(\S+) (.*)$} $line -> key value]} {
      dict set figures $key $value
    }
  }
  close $channel
} else {
  fail "no flat timing figures in $figures_file"
}

# Check that the hops were timed on extracted parasitics
foreach key {missing_spef unannotated_drivers} {
  if {![dict exists $figures $key] || [dict get $figures $key] != 0} {
    fail "flat timing in $figures_file was not on full parasitics ($key [expr {[dict exists $figures $key] ? [dict get $figures $key] : {absent}}])"
  }
}

# Hold each hop to the core clock
foreach {hop key} {broadcast hop_mme_seq_to_mme_bank_setup_ps return hop_mme_bank_to_mme_seq_setup_ps} {
  set slack [expr {[dict exists $figures $key] ? [dict get $figures $key] : "none"}]
  if {![string is double -strict $slack]} {
    fail "no routed $hop hop in $figures_file"
  } elseif {$slack < 0} {
    fail "routed $hop hop misses the core clock by [expr {-$slack}] ps"
  } else {
    puts "latency: routed $hop hop meets the core clock with $slack ps of setup slack"
  }
}

if {[llength $failures]} {
  puts "latency: FAIL ([join $failures {; }])"
  exit 1
}
puts "latency: PASS ($cycles of $limit cycles, both routed hops meet the core clock)"
