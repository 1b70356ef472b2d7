read_lef $::env(TECH_LEF)

set tech [ord::get_db_tech]
set routing {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend routing [$layer getName]
  }
}
foreach name {M8 M9 V7 V8} {
  if {[$tech findLayer $name] ne "NULL"} {
    puts "ERROR: layer $name is still in the technology"
    exit 1
  }
}
puts "read_tech: routing layers $routing"
if {[lrange $routing 0 6] ne {M1 M2 M3 M4 M5 M6 M7}} {
  puts "ERROR: routing layers are $routing"
  exit 1
}
