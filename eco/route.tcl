read_db $::env(ECO_IN_DB)
read_guides $::env(ECO_IN_GUIDES)
source $::env(ECO_ROUTING_LAYERS)

# The router also moves wires of neighbouring nets where it needs their tracks, which the frozen check
# counts as rerouted.
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

detailed_route -output_drc $::env(ECO_RECORD)/route_drc.rpt -verbose 1 -drc_report_iter_step 5
write_db $::env(ECO_OUT_DB)
