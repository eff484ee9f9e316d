# Parasitics of the detailed route, extracted in a session of its own
#
# The ECO that follows reads them with read_spef. Extraction in the ECO's own session changed
# the database under the router: detailed_route there crashed with a segmentation fault, and
# the database written after the extraction gave 1.1 million violations when routed afresh.

source flow/scripts/common.tcl
read_db $build_dir/route.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/route.spef
