# revision B: each port's net takes the port's name
# the scan stage buffers the scan ports with insert_buffer, which leaves an input port on a
# new net (scan_port_buffer_N_net) and gives its old name, scan_in[N], to the buffered net
# behind the buffer. the database is sound, but write_verilog then writes the buffered net
# under the port's name, so the netlist has the buffer's output on the port and the first
# cell behind the port undriven, which the sign-off's structure check reads as nine driver
# fights and nine undriven pins. a net that carries a port's name apart from that port gets
# the name PORT_buffered, with the brackets made underscores, and the port's net the port's
# name; no cell or wire moves
source flow/kit.tcl

read_db $::env(DB_IN)
set block [ord::get_db_block]
set renamed 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set name [$bterm getName]
  if {$net eq "NULL" || [$net getName] eq $name} continue
  set other [$block findNet $name]
  if {$other eq "NULL"} continue
  set aside [string map {[ _ ] ""} $name]_buffered
  if {[$block findNet $aside] ne "NULL"} {
    puts "port_nets: $aside exists already"
    exit 1
  }
  set was [$net getName]
  $other rename $aside
  $net rename $name
  puts "port_nets: port $name: its net $was renamed $name, the net behind its buffer $aside"
  incr renamed
}
# every port's net now has the port's name or no net has the port's name
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getName] ne [$bterm getName] && [$block findNet [$bterm getName]] ne "NULL"} {
    puts "port_nets: port [$bterm getName] still shares its name with another net"
    exit 1
  }
}
puts "port_nets: $renamed port nets renamed"
write_db $::env(DB_OUT)
