# req_valid's budget 60 ps later than the constraints give, so the written netlist must read
# setup worse than sign-off at both corners in func: on run r22 the req_valid path has 67.5 ps
# of setup slack at SS against the block's worst of 24.7 ps, so a delay of 43 ps or less
# would leave the slow corner's worst slack unchanged
/-max .*\[get_ports {req_valid}\]$/s/^set_input_delay 530\.0000 /set_input_delay 590.0000 /
