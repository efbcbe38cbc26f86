# a pin move on a synchronizer's second stage
$a\
move   u_reg_block.u_acknowledge_sync.stage2$_DFF_P_  D  _15640_  eco_id_bit1
