# Parasitics of the routed layout

source [file join [file dirname [info script]] config.tcl]

# Extract as sign-off does
# The layout tool's own extractor counts the pad and bond pad pin shapes on
# each port's net, about 2 pF, which sign-off's extraction leaves out.
set def_file [flow_env FLOW_DEF $results/final.def]
set spef [flow_env FLOW_SPEF $results/reports/final.spef]
read_views
read_def $def_file
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $extraction_rules
file mkdir [file dirname $spef]
write_spef $spef
puts "Wrote $spef"
