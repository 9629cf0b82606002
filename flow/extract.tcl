# Extraction in a session of its own, for the ECO (flow/eco.tcl): extract_parasitics drops the
# router's patch wires from the database in memory, so a session that extracts must not write
# its database. Run r10's ECO extracted and then wrote its routed block, and sign-off read
# 5,000 and more spacing violations where the patches had been.
# EXTRACT_DB names the database, EXTRACT_SPEF the parasitics it writes.
read_db $::env(EXTRACT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
