# ------------------------------------------------------------------
# replay_digest.tcl  Netlist, placement and wire digest of a database
# ------------------------------------------------------------------

source [file join [file dirname [info script]] .. cuamba_cts tcl common.tcl]

cuamba::open_database $::env(REPLAY_DB)
puts "digest [cuamba::digest]"
