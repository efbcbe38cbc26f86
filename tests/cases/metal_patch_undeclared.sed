# a new net used without its declaration
/^net    eco_no_row_event$/d
