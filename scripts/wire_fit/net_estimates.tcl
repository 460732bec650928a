# estimated loads at slow in fF, from the parasitics in force
proc write_net_estimates {file} {
  set scene [sta::find_scene slow]
  if {$scene eq "NULL" || $scene eq ""} {
    error "write_net_estimates: no slow corner"
  }
  set block [ord::get_db_block]
  set channel [open $file w]
  puts $channel "net,driver,wire_cap_ff,pin_cap_ff,total_cap_ff"
  set count 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        break
      }
    }
    if {$driver eq ""} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          set driver [$bterm getName]
        }
      }
    }
    if {$driver eq ""} continue
    set name [string map {\\ ""} [$net getName]]
    set sta_net [sta::find_net $name]
    if {$sta_net eq "NULL" || $sta_net eq ""} {
      close $channel
      error "write_net_estimates: net $name not found in the timer"
    }
    set wire [expr {[$sta_net wire_capacitance $scene max] * 1e15}]
    set pin [expr {[$sta_net pin_capacitance $scene max] * 1e15}]
    puts $channel [format "%s,%s,%.4f,%.4f,%.4f" $name $driver $wire $pin [expr {$wire + $pin}]]
    incr count
  }
  close $channel
  if {!$count} {
    error "write_net_estimates: no driven nets"
  }
  puts "write_net_estimates: $count nets written to $file"
}
