# ==============================================================================
# floorplan_spare_wrong_mix.tcl : bad case, one spare group short a NOR2
# ==============================================================================

# The cell and its tie net are released from dont_touch first, which a
# removal needs.
set block [ord::get_db_block]
set inst  [$block findInst spare_aligner_nor2_3]
$inst setDoNotTouch 0
[$block findNet spare_aligner_tielo] setDoNotTouch 0
odb::dbInst_destroy $inst
