# Rottnest-RSC extraction of a routed database

source flow/common.tcl

read_db $::env(EXTRACT_DB)

# Extract and write the parasitics only: extraction re-encodes the wires and drops the router's patches, so the
# database of this session is never saved
set_cut_resistances
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
puts "wrote $::env(EXTRACT_SPEF)"
