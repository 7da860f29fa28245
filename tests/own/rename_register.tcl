read_db $::env(SOURCE_DB)
set renamed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^u_fifo2\.full_q(\$.*)?$} [$inst getName]]} {
    $inst rename u_fifo2.full_flag
    incr renamed
  }
}
if {$renamed != 1} {
  error "$renamed registers renamed"
}
write_db $::env(BROKEN_DB)
