# Hand-off parasitics of one corner

set_thread_count $::env(THREADS)
read_db $::env(HANDOFF_DB)

# Extract the routed wires
# The flow's own extraction, with the couplings kept for the file.
extract_parasitics -ext_model_file $::env(HANDOFF_RCX)
write_spef $::env(HANDOFF_OUT)
puts "handoff: $::env(HANDOFF_LEVEL) $::env(HANDOFF_CORNER), [file tail $::env(HANDOFF_RCX)], written $::env(HANDOFF_OUT)"
