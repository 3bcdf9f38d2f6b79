# Parasitics of a routed database, in a session of its own since extraction drops the router's patches

set platform $::env(FLOW_HOME)/platforms/asap7
read_db $::env(ECO_ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(ECO_SPEF).part
file rename -force $::env(ECO_SPEF).part $::env(ECO_SPEF)
