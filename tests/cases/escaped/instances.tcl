# ------------------------------------------------------------------
# instances.tcl  Instance names as the database holds them
# ------------------------------------------------------------------

# One line per instance: master, then name. The name is written as
# getName returns it, so the escapes of a generated name are kept.
read_db $::env(INSTANCES_DB)
set stream [open $::env(INSTANCES_OUT) w]
foreach inst [[ord::get_db_block] getInsts] {
  puts $stream "[[$inst getMaster] getName] [$inst getName]"
}
close $stream
