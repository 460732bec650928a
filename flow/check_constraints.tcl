source flow/kit.tcl

read_db $::env(DB)
read_constraints $::env(SDC)

# every endpoint timed, every input delayed, every register clocked
if {![check_setup -verbose -no_input_delay -no_output_delay -multiple_clock -unconstrained_endpoints -loops \
  -generated_clocks]} {
  error "$::env(SDC): check_setup is not clean"
}

# spare flops wait with their clock pins tied low, so they alone may go unclocked
utl::teeStringBegin
check_setup -verbose -no_clock
set lines [split [utl::teeStringEnd] "\n"]
set unclocked {}
set spares 0
foreach line $lines {
  if {[regexp {^\s+(\S+/\S+)\s*$} $line -> pin]} {
    if {[string match spare_*/CLK $pin]} {
      incr spares
    } else {
      lappend unclocked $pin
    }
  } elseif {[regexp {unclocked} $line] && ![regexp {There are \d+ unclocked register/latch pins} $line]} {
    error "$::env(SDC): unparsed line of check_setup: $line"
  }
}
if {[llength $unclocked]} {
  error "$::env(SDC): [llength $unclocked] unclocked register pins, [lindex $unclocked 0] among them"
}
if {$spares} {
  puts "constraints: $spares spare flop clock pins tied low and left unclocked"
}
puts "constraints clean: $::env(SDC)"
