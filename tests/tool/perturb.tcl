# ------------------------------------------------------------------
# perturb.tcl  Copy of a database with one cell moved
# ------------------------------------------------------------------

read_db $::env(PERTURB_DB)
set block [ord::get_db_block]
set inst  [$block findInst $::env(PERTURB_INST)]
set location [$inst getLocation]

# one placement site to the right; a FIRM trunk cell is released for the
# move and held again after it, since it refuses a new origin
set status [$inst getPlacementStatus]
$inst setPlacementStatus PLACED
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
$inst setLocation [expr {[lindex $location 0] + $site_width}] [lindex $location 1]
$inst setPlacementStatus $status
write_db $::env(PERTURB_OUT)
