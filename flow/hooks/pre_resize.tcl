# Long nets are buffered here too, not only in the later repairs (FLOW_MAX_WIRE_UM in
# flow/config.mk). The stage bars its cells only after this hook, so the hook bars them first.
set_dont_use $::env(DONT_USE_CELLS)
repair_design -max_wire_length $::env(FLOW_MAX_WIRE_UM) -slew_margin $::env(SLEW_MARGIN) -verbose
