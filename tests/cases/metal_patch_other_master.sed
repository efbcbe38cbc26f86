# a spare row that names the wrong master for its cell
s/^spare  spare_coreregs_AND2x2_0    AND2x2_ASAP7_75t_R   A /spare  spare_coreregs_AND2x2_0    NAND2x1_ASAP7_75t_R  A /
