# Gives the page-write outputs 50 ps more of the period outside the top
# than the constraints do, in a copy of a hand-off SDC.
/^set_output_delay .* -max [0-9.]* \[get_ports {page_/ s/-max [0-9.]*/-max 640.85/
