# Global and detailed routing

# Global routing still overflows, so the stage is our own and runs to the end
# (flow/global_route_stage.tcl). Antenna repair reroutes the repaired nets,
# which on the congested route did not end, so it waits for a route without
# overflow.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# Each pass of the router over the overflowed route took 15 to 20 minutes on
# eight threads, and the violations stopped falling after the second pass
# (343,808, 287,432, then 287,901), so the router ends after pass 2.
export DETAILED_ROUTE_END_ITERATION = 2
