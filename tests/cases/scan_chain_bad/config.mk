export DESIGN_NAME       = qpc_slice
export CORE_UTILIZATION  = 53
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
