# Timing repair ends with global routing. The reset trees give up their dont_touch here, so that
# antenna repair after detailed routing can put diodes on them.
set released 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
    incr released
  }
}
puts "nets released from dont_touch: $released"
