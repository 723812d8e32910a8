# Instances and connections for the power breakdown

foreach name {POWER_ODB POWER_DUMP} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "power_classes: $name is not set"
    exit 1
  }
}
if {![file isfile $::env(POWER_ODB)]} {
  puts "power_classes: $::env(POWER_ODB) is missing"
  exit 1
}

read_db $::env(POWER_ODB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "power_classes: no block in $::env(POWER_ODB)"
  exit 1
}
puts "power_classes: read $::env(POWER_ODB)"

set dump [open $::env(POWER_DUMP) w]
puts $dump "DESIGN\t[$block getName]"

# List every instance with its master
set instances 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  puts $dump "INST\t[$inst getName]\t[$master getName]\t[$master getType]"
  incr instances
}
puts "power_classes: $instances instances"

# List every signal net with its pins and ports
set nets 0
set pins 0
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type in {POWER GROUND}} continue
  puts $dump "NET\t[$net getName]\t$type"
  foreach iterm [$net getITerms] {
    puts $dump "PIN\t[[$iterm getInst] getName]\t[[$iterm getMTerm] getName]\t[$iterm getIoType]"
    incr pins
  }
  foreach bterm [$net getBTerms] {
    puts $dump "PORT\t[$bterm getName]\t[$bterm getIoType]"
  }
  incr nets
}
puts $dump "END\t$instances\t$nets\t$pins"
close $dump
puts "power_classes: $nets signal nets, $pins pins written to $::env(POWER_DUMP)"
