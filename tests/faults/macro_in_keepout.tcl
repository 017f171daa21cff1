# deliberate test bug: moves u_vc0 into the north-east keep-out of the placed database, so the
# floorplan check must fail
read_db build/flow/place.odb
set inst [[ord::get_db_block] findInst u_vc0/u_mem]
$inst setPlacementStatus PLACED
$inst setOrient R0
$inst setLocation 2400000 1500000
write_db build/flow/place.odb
