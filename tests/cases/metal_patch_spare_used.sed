# a second use of a spare that the ROW_ERROR rows already connect
/^spare  spare_coreregs_AND2x2_0    AND2x2_ASAP7_75t_R   Y /a\
spare  spare_coreregs_AND2x2_0    AND2x2_ASAP7_75t_R   Y    eco_status_row_error
