read_db $::env(SLVT_SHARE_ODB)

set block [ord::get_db_block]
set counts [dict create]
set types [dict create]
set instances 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  dict incr counts $name
  dict set types $name [$master getType]
  incr instances
}

foreach name [lsort [dict keys $counts]] {
  puts "MASTER $name [dict get $types $name] [dict get $counts $name]"
}
puts "INSTANCES $instances"
