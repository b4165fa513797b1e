# ===========================================================================
# eco_extract.tcl : parasitics of the routed database for the ECO
# ===========================================================================
# Extraction reorders every net's wire in the database: written back, the
# router's M2 patches between stacked V1-V2 vias were gone (19,526
# V1.M2.EN.2 and 19,477 M2 minimum-area misses at sign-off). So it runs in
# a session of its own that writes the SPEF and never the database.
source $::env(FLOW_ROOT)/flow/scripts/load.tcl

read_db $out/8_route.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/8_route.spef
