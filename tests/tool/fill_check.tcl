# ------------------------------------------------------------------
# fill_check.tcl  Fill count and placement check of a database
# ------------------------------------------------------------------

read_db $::env(FILL_CHECK_DB)
set block [ord::get_db_block]

set fill 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] == "CORE_SPACER"} {
    incr fill
  }
}

# check_placement stops the session on an overlap or an off-site cell
check_placement -verbose
puts "fill $fill placement ok"
