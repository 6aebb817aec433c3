# Hand-off parasitics of one corner

set_thread_count $::env(THREADS)
read_db $::env(HANDOFF_DB)

# Extract with couplings
extract_parasitics -ext_model_file $::env(HANDOFF_RCX)
write_spef $::env(HANDOFF_OUT)
puts "handoff: $::env(HANDOFF_LEVEL) $::env(HANDOFF_CORNER), [file tail $::env(HANDOFF_RCX)], written $::env(HANDOFF_OUT)"
