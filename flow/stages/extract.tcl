# Extraction of a routed database in a session of its own, since extraction changes the router's
# patches in memory, which a later detailed route in the same session then reads as
# non-orthogonal wires (DRT-1010). Reads EXTRACT_DB, writes EXTRACT_SPEF and each corner's copy
# beside it.

source flow/stages/kit.tcl
read_db $::env(EXTRACT_DB)
extract_corners $::env(EXTRACT_SPEF)
