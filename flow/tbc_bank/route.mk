# Detailed routing stage

export DETAILED_ROUTE_END_ITERATION = 64
