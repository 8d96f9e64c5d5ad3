# ==============================================================================
# floorplan_spare_output_used.tcl : bad case, one spare output with a net
# ==============================================================================

# The bridge group's first inverter drives a new net into its first buffer.
# Both, and the tie net, are released from dont_touch first, which a new
# connection needs.
set block    [ord::get_db_block]
set inverter [$block findInst spare_bridge_inv_0]
set buffer   [$block findInst spare_bridge_buf_0]
$inverter setDoNotTouch 0
$buffer   setDoNotTouch 0
[$block findNet spare_bridge_tielo] setDoNotTouch 0
set net [odb::dbNet_create $block spare_bridge_inv_0_out]
[$inverter findITerm Y] connect $net
[$buffer findITerm A] connect $net
