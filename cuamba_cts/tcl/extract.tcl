# ------------------------------------------------------------------
# extract.tcl  Extracts the routed trunk nets into a SPEF
# ------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

set session [cuamba::read_session]
cuamba::open_database [dict get $session database]

set nets [cuamba::trunk_nets $session]
foreach name $nets {
  if {[[$cuamba::block findNet $name] getWire] == "NULL"} {
    cuamba::fail "trunk net $name has no wire to extract"
  }
}
# The flow extracts after its layer RC script, so the trunk is extracted
# with the same via resistances.
cuamba::source_layer_rc $session
extract_parasitics -ext_model_file [dict get $session rcx_rules]
write_spef -nets [join $nets] [dict get $session out_spef]
