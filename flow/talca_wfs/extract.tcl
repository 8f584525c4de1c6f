source $::env(FLOW_SCRIPTS)/load.tcl

# Extraction reorders the routed wires in the session's database, and a database
# written after it came out with thousands of shorts and area faults. So the
# parasitics are written here, in a session that writes no database.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(OUTPUT_SPEF)
