# Parasitics of a routed database, in a session of its own: extract_parasitics
# drops the router's patches from the wires it reads, so the session that
# repairs and routes again must not run it before it writes its database.
source flow/platform.tcl
set build $::env(BUILD_DIR)
read_db $build/$::env(EXTRACT_STAGE).odb
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/$::env(EXTRACT_STAGE).spef
