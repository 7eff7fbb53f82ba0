set block [ord::get_db_block]

# a working low half turned to face the west edge
set turned [$block findInst u_pair0_work_lo.u_mem]
$turned setPlacementStatus PLACED
$turned setOrient R0
$turned setPlacementStatus LOCKED

# a delete high half pulled 6 um off the east edge, which leaves short rows
set pulled [$block findInst u_pair1_del_hi.u_mem]
lassign [$pulled getLocation] x y
$pulled setPlacementStatus PLACED
$pulled setLocation [expr {$x - 6000}] $y
$pulled setPlacementStatus LOCKED

# the clock pin moved to the north edge
set die [$block getDieArea]
place_pin -pin_name clk -layer M5 -location [list 64.012 [expr {[$die yMax] / 1000.0 - 0.2}]] \
    -pin_size {0.024 0.4} -force_to_die_boundary

# a buffer high half turned to face the east edge
set buffer [$block findInst u_buffer.u_bank1_hi.u_mem]
$buffer setPlacementStatus PLACED
$buffer setOrient MY
$buffer setPlacementStatus LOCKED
