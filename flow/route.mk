# Global and detailed routing

# Global routing still overflows, so the stage is our own and runs to the end
# (flow/global_route_stage.tcl). Antenna repair reroutes the repaired nets,
# which on the congested route did not end, so it waits for a route without
# overflow.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# Each pass of the router over the overflowed route takes about half an hour
# on eight threads, and the count of violations stops falling after the
# second, so detailed routing stops there.
export DETAILED_ROUTE_END_ITERATION = 2
