# Parasitics of the routed database as sign-off extracts them, in a session of its own: extraction drops
# the router's patches from the database in memory, and an ECO routed after it stopped on non-orthogonal wires
# (DRT-1010, run eco_second).
source flow/parasitics.tcl
read_db $::env(ROUTE_DB)
extract_corners $::env(ECO_SPEF)
