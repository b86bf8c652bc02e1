# Parasitics of the routed layout at one corner

source [file join [file dirname [info script]] handoff_load.tcl]

define_process_corner -ext_model_index [handoff_env HANDOFF_RC_MODEL] X
extract_parasitics -ext_model_file [handoff_file [handoff_env HANDOFF_RC_RULES]]
write_spef [handoff_env HANDOFF_SPEF]
