# a pin move on a flop's clock
$a\
move   u_core_regs.batch_error$_DFFE_PP_  CLK  clknet_leaf_35_clk_core  eco_id_bit1
