# req_valid's budget 15 ps later than the constraints give, so the written netlist must read
# setup about 15 ps worse at both corners in func
/-max .*\[get_ports {req_valid}\]$/s/^set_input_delay 530\.0000 /set_input_delay 545.0000 /
