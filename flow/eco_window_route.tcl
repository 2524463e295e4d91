read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(WINDOW_DEF)

# the flow's layers and its seed, for the few nets of the window
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -verbose
detailed_route \
  -output_drc $::env(WINDOW_DRC) \
  -or_seed $::env(OR_SEED) \
  -droute_end_iter 64 \
  -verbose 1
write_def $::env(WINDOW_ROUTED_DEF)
