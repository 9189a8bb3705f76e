# Global routing stage

# Congestion is not allowed, so global routing stops on any edge short of
# tracks and detailed routing starts only on a route that fits.
export GLOBAL_ROUTE_ARGS     = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose
export POST_GLOBAL_ROUTE_TCL = $(BANK_FLOW_DIR)/global_route.tcl
