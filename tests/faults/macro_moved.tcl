# deliberate test bug: shifts u_cv2 by one placement site in the 138 MHz database, so the floorplan
# check against the base must fail
read_db build/eco/final.odb
set inst [[ord::get_db_block] findInst u_cv2/u_mem]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + 480}] $y
$inst setPlacementStatus LOCKED
write_db build/eco/final.odb
