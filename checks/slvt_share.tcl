# SLVT share of the cmsrx instances

set limit 35.0

proc finish {passed text} {
  puts "slvt_share: [expr {$passed ? "PASS" : "FAIL"}], $text"
  exit [expr {$passed ? 0 : 1}]
}

# Read the database
if {![info exists ::env(CHECK_ODB)] || ![file isfile $::env(CHECK_ODB)]} {
  finish 0 "no database in CHECK_ODB"
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
if {$block eq "NULL"} { finish 0 "$::env(CHECK_ODB) holds no block" }
puts "slvt_share: reading $::env(CHECK_ODB)"

# Count the logic cells by threshold voltage
# Taps, fill and decap cells carry no logic and are left out, which gives the
# larger share.
set count {R 0 L 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  set name [$master getName]
  if {[string match BLOCK* $type]} continue
  if {$type in {CORE_WELLTAP CORE_SPACER} || [string match ENDCAP* $type] || [string match DECAP* $name]} continue
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
    finish 0 "[$inst getName] is a $name, of no known threshold voltage"
  }
  dict incr count $flavour
}
set total [expr {[dict get $count R] + [dict get $count L] + [dict get $count SL]}]
if {$total == 0} { finish 0 "no logic cells" }
foreach flavour {L R SL} {
  puts [format "  %-3s %6d instances %5.1f%%" $flavour [dict get $count $flavour] \
    [expr {100.0 * [dict get $count $flavour] / $total}]]
}
set share [expr {100.0 * [dict get $count SL] / $total}]
finish [expr {$share <= $limit}] [format "SLVT %.1f%% of %d logic cells (%.0f%% at most)" $share $total $limit]
