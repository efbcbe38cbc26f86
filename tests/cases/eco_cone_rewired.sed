# The D pin of response_rdata[0] loses its copied cone.
/response_rdata\[0\]\$_DFFE_PP_ /,/;/ s/\.D(\([^)]*\))/.D(\1_rewired)/
