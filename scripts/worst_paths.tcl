# Worst paths from the sign-off timing reports

if {[llength $argv] < 2} {
  puts stderr "usage: tclsh scripts/worst_paths.tcl COUNT SIGNOFF_DIR..."
  exit 1
}
set argv [lassign $argv count]

# Read the paths of one report as {slack start end} in ps
proc read_paths {path} {
  if {![file readable $path]} {
    puts "WORST PATHS FAIL: $path can't be read"
    exit 1
  }
  set channel [open $path]
  set text [read $channel]
  close $channel
  set paths {}
  foreach block [lrange [split [regsub -all -line {^Startpoint: } $text "\x01"] "\x01"] 1 end] {
    if {![regexp {^(\S+)} $block -> start]
        || ![regexp -line {^Endpoint: (\S+)} $block -> end]
        || ![regexp -line {^\s+(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $block -> slack]} {
      puts "WORST PATHS FAIL: a path of $path can't be parsed"
      exit 1
    }
    lappend paths [list [expr {1000.0 * $slack}] $start $end]
  }
  if {![llength $paths]} {
    puts "WORST PATHS FAIL: $path holds no path"
    exit 1
  }
  return $paths
}

# List each level's worst paths by mode, corner and check
foreach dir $argv {
  set level [file tail $dir]
  foreach mode {func shift} {
    foreach corner {SS FF} {
      foreach check {setup hold} {
        set paths [lsort -real -index 0 [read_paths [file join $dir timing $mode $corner $check.rpt]]]
        puts "$level $mode $corner $check"
        foreach entry [lrange $paths 0 [expr {$count - 1}]] {
          lassign $entry slack start end
          puts [format "  %8.1f ps  %s -> %s" $slack $start $end]
        }
      }
    }
  }
}
