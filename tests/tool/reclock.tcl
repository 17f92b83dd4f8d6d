# ------------------------------------------------------------------
# reclock.tcl  Copy of a database with one clock pin on another net
# ------------------------------------------------------------------

read_db $::env(RECLOCK_DB)
set block [ord::get_db_block]

set pin [split $::env(RECLOCK_PIN) /]
set inst [$block findInst [lindex $pin 0]]
set net [$block findNet $::env(RECLOCK_NET)]
if {$inst == "NULL" || $net == "NULL"} {
  error "no instance [lindex $pin 0] or no net $::env(RECLOCK_NET)"
}
set iterm [$inst findITerm [lindex $pin 1]]
$iterm disconnect
$iterm connect $net
write_db $::env(RECLOCK_OUT)
