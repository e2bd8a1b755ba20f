# Parasitics of the routed database with the flow's nominal rules, in a session of its own: extraction drops
# the router's patches from the database in memory, and an ECO routed after it stopped on non-orthogonal wires
# (DRT-1010, run eco_second).
read_db $::env(ROUTE_DB)
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(ECO_SPEF)
