# ============================================================================
# metal_patch.txt: release 1.3 connections on the top's spare cells
# ============================================================================
#
# net    NET                                new net
# spare  INSTANCE  MASTER  PIN  NET         spare pin onto a net
# move   INSTANCE  PIN  OLD_NET  NEW_NET    pin of an existing cell moved
#
# A spare gate input that no row names stays on its cluster's tie net.

# ----------------------------------------------------------------------------
# ROW_ERROR register
# ----------------------------------------------------------------------------

# row_error <= ~(reset | clear) & (row_error | count_code_error
# | count_partition_error). The flop holds row_error and gives ~row_error
# on QN (net6601), which also stays the next flop's scan input. _06346_ and
# _06345_ are ~count_code_error and ~count_partition_error from the
# aligner's flops, and net4545 is the core reset or a CLEAR write, which
# also clears BATCH_ERROR.
net    eco_no_row_event
net    eco_row_error_next

spare  spare_coreregs_AND2x2_0    AND2x2_ASAP7_75t_R   A    _06346_
spare  spare_coreregs_AND2x2_0    AND2x2_ASAP7_75t_R   B    _06345_
spare  spare_coreregs_AND2x2_0    AND2x2_ASAP7_75t_R   Y    eco_no_row_event

spare  spare_coreregs_AOI22x1_0   AOI22x1_ASAP7_75t_R  A1   net6601
spare  spare_coreregs_AOI22x1_0   AOI22x1_ASAP7_75t_R  A2   eco_no_row_event
spare  spare_coreregs_AOI22x1_0   AOI22x1_ASAP7_75t_R  B1   net4545
spare  spare_coreregs_AOI22x1_0   AOI22x1_ASAP7_75t_R  B2   net4545
spare  spare_coreregs_AOI22x1_0   AOI22x1_ASAP7_75t_R  Y    eco_row_error_next

spare  spare_coreregs_SDFHx1_1    SDFHx1_ASAP7_75t_L   D    eco_row_error_next

# ----------------------------------------------------------------------------
# STATUS bit 2
# ----------------------------------------------------------------------------

# The bridge loads the inverse of read data bit 2 from a product of
# terms, _11016_ being one of them. The new term is ~(read & address 0x10
# & row_error): _10978_ is a read outside reset, _10964_ is the inverted
# decode of 0x10 that BATCH_ERROR's bit already uses.
net    eco_status_row_error
net    eco_status_bit2_n
net    eco_read_bit2_n

spare  spare_coreregs_NOR2x1_0    NOR2x1_ASAP7_75t_R   A    _10964_
spare  spare_coreregs_NOR2x1_0    NOR2x1_ASAP7_75t_R   B    net6601
spare  spare_coreregs_NOR2x1_0    NOR2x1_ASAP7_75t_R   Y    eco_status_row_error

spare  spare_coreregs_NAND2x1_0   NAND2x1_ASAP7_75t_R  A    _10978_
spare  spare_coreregs_NAND2x1_0   NAND2x1_ASAP7_75t_R  B    eco_status_row_error
spare  spare_coreregs_NAND2x1_0   NAND2x1_ASAP7_75t_R  Y    eco_status_bit2_n

spare  spare_coreregs_AND2x2_1    AND2x2_ASAP7_75t_R   A    _11016_
spare  spare_coreregs_AND2x2_1    AND2x2_ASAP7_75t_R   B    eco_status_bit2_n
spare  spare_coreregs_AND2x2_1    AND2x2_ASAP7_75t_R   Y    eco_read_bit2_n

move   remap8136                  A2   _11016_   eco_read_bit2_n

# ----------------------------------------------------------------------------
# ID 0x524C_5002
# ----------------------------------------------------------------------------

# Bit 1 of a local read gains a term at address 0, ahead of the flop's
# input gate (_18791_, whose A1 took _10784_): address 0 (_10766_ for the
# low nibble, _08866_ for the high one) during a local read (_10768_ is
# ~reg_we, _08870_ the acknowledging state outside reset).
net    eco_id_address0_n
net    eco_id_local_read_n
net    eco_id_address0
net    eco_id_bit1

spare  spare_regblock_NAND2x1_0   NAND2x1_ASAP7_75t_R  A    _10766_
spare  spare_regblock_NAND2x1_0   NAND2x1_ASAP7_75t_R  B    _08866_
spare  spare_regblock_NAND2x1_0   NAND2x1_ASAP7_75t_R  Y    eco_id_address0_n

spare  spare_regblock_NAND2x1_1   NAND2x1_ASAP7_75t_R  A    _10768_
spare  spare_regblock_NAND2x1_1   NAND2x1_ASAP7_75t_R  B    _08870_
spare  spare_regblock_NAND2x1_1   NAND2x1_ASAP7_75t_R  Y    eco_id_local_read_n

spare  spare_regblock_NOR2x1_0    NOR2x1_ASAP7_75t_R   A    eco_id_address0_n
spare  spare_regblock_NOR2x1_0    NOR2x1_ASAP7_75t_R   B    eco_id_local_read_n
spare  spare_regblock_NOR2x1_0    NOR2x1_ASAP7_75t_R   Y    eco_id_address0

spare  spare_regblock_OR2x2_0     OR2x2_ASAP7_75t_R    A    _10784_
spare  spare_regblock_OR2x2_0     OR2x2_ASAP7_75t_R    B    eco_id_address0
spare  spare_regblock_OR2x2_0     OR2x2_ASAP7_75t_R    Y    eco_id_bit1

move   _18791_                    A1   _10784_   eco_id_bit1

# Bit 0 of a read is a product whose term _10770_ is 1 at a local read of
# address 0 or 1 and cleared by SCRATCH[0] at address 1. That term, which
# other bits of ID share, is left alone, and bit 0's gate (_18777_, whose
# C1 took _10770_) now takes it without a local read of address 0.
net    eco_id_not_address0
net    eco_id_bit0

spare  spare_regblock_INVx1_0     INVx1_ASAP7_75t_R    A    eco_id_address0
spare  spare_regblock_INVx1_0     INVx1_ASAP7_75t_R    Y    eco_id_not_address0

spare  spare_regblock_AND2x2_0    AND2x2_ASAP7_75t_R   A    _10770_
spare  spare_regblock_AND2x2_0    AND2x2_ASAP7_75t_R   B    eco_id_not_address0
spare  spare_regblock_AND2x2_0    AND2x2_ASAP7_75t_R   Y    eco_id_bit0

move   _18777_                    C1   _10770_   eco_id_bit0
