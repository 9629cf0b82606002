# No cell within NOTCH_CORNER_KEEPOUT_UM of the notch's inner corner, in the three quadrants
# of the L around it. Taps and edge cells are placed by now and stay. Every router violation
# of run r26 (ten after the flow's route and the ECO's, twenty passes each) lay within 1 um of
# that corner, among four BUFx8 clock buffers and the group table's compare gates that placement
# had packed against it: wires from the L's two arms meet there, with the notch's obstruction
# on every layer to the northeast. A hard blockage, so that global and detailed placement keep
# it clear and the tree's and the repairs' cells are legalized outside it.
set flow_dir [file dirname [file dirname [info script]]]
source $flow_dir/outline.tcl
set block [ord::get_db_block]
lassign [notch_origin $block] notch_x notch_y
set reach [ord::microns_to_dbu $::env(NOTCH_CORNER_KEEPOUT_UM)]
odb::dbBlockage_create $block [expr { $notch_x - $reach }] [expr { $notch_y - $reach }] \
  [expr { $notch_x + $reach }] [expr { $notch_y + $reach }]
puts [format "Corner keep-out: %.3f um each way from %.3f %.3f" \
  $::env(NOTCH_CORNER_KEEPOUT_UM) [ord::dbu_to_microns $notch_x] [ord::dbu_to_microns $notch_y]]
