# clock tree
export CTS_CLUSTER_SIZE = 30
export CTS_CLUSTER_DIAMETER = 30
export CTS_BUFFER_DISTANCE = 60
export HOLD_SLACK_MARGIN = 10

# global routing
export ROUTING_LAYER_ADJUSTMENT = 0.25
export ANTENNA_ITERATIONS = 5

# detailed routing
export ROUTE_THREADS = 8
export DETAILED_ROUTE_END_ITERATION = 64
