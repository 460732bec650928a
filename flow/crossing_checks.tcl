# global-route length of each crossing segment against its Manhattan length
# the route stage goes on past a miss, which the checks of the routed database report
proc check_crossings {limit report} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set nets {}
  foreach inst [$block getInsts] {
    if {![string match crossing_* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
  }
  if {![llength $nets]} {
    error "crossing: no crossing buffers in the database"
  }
  set channel [open $report w]
  set worst 0.0
  set misses 0
  foreach net $nets {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [center_dbu [$iterm getInst]] x y
      lappend xs $x
      lappend ys $y
    }
    set manhattan [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    set length [global_route_length $net [file rootname $report]_length.rpt]
    set ratio [expr {$length / max($manhattan, 1.0)}]
    set worst [expr {max($worst, $ratio)}]
    set verdict ok
    if {$ratio > $limit} {
      set verdict MISS
      incr misses
    }
    puts $channel [format "%-48s manhattan %7.1f um global route %7.1f um ratio %.2f %s" [$net getName] $manhattan $length $ratio $verdict]
  }
  close $channel
  puts [format "crossing: %d segments, worst global-route length %.2f times Manhattan, %d over %.2f" \
    [llength $nets] $worst $misses $limit]
  return $misses
}

proc global_route_length {net file} {
  file delete $file
  report_wire_length -net [$net getName] -global_route -file $file
  set channel [open $file]
  set text [read $channel]
  close $channel
  foreach line [split $text "\n"] {
    if {[regexp {^grt:\s+\S+\s+([0-9.]+)\s} $line -> length]} {
      return $length
    }
  }
  error "crossing: unparsed wire length report for [$net getName]: $text"
}
