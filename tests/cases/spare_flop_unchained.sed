# The first spare flop of g00 is left out of its chain in the record.
s/"spare_g00_SDFHx1_0", *//
s/, *"spare_g00_SDFHx1_0"//
