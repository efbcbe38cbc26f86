# a base digest other than release 1.2's top
s/^\(set eco_base_digest *\)dac7/\10000/
