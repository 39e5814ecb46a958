# =============================================================================
# extract.tcl - parasitics of a routed database
# =============================================================================

# EXTRACT_DB=ODB EXTRACT_SPEF=SPEF openroad -no_init -exit flow/extract.tcl

source flow/settings.tcl
set_stage_threads $thread_count
read_db $::env(EXTRACT_DB)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
