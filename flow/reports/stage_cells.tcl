# name and master of every instance of one stage database
read_db $::env(REPORT_ODB)

set out [open $::env(REPORT_OUT) w]
foreach inst [[ord::get_db_block] getInsts] {
  puts $out "[$inst getName] [[$inst getMaster] getName]"
}
close $out
