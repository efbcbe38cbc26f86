# a pin move on a scan enable
$a\
move   u_core_regs.batch_error$_DFFE_PP_  SE  net663  eco_id_bit1
