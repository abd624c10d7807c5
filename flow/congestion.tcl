# The global router's congestion map of a stage's database, routed again as the grt stage routes it
source $::env(FLOW_DIR)/kit.tcl
read_db $::env(CONGESTION_DB)

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion

# The map is the GUI's, so this runs under openroad -gui without a display
gui::dump_heatmap Routing $::env(CONGESTION_CSV)
