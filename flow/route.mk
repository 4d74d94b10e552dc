# Global and detailed routing

# Along the south banks' data edges the router's cells keep one or two
# vertical tracks, where the bank covers 0.8 um of the cell, and 15 of them
# still overflowed by one after 30 congestion passes. The detailed router
# sees every track there, so global routing ends with what is left, and the
# overflow is read from the congestion report (runs/route_band.rst).
# Passes 11 to 50 cut the overflow on the sixth pass's tree from 212 to 164,
# nearly all of it at those edges, and added 119 mm of wire and 28 nets
# routed more than 2 mm beyond their pins' box (net17144: 4,540 um of guide
# for a box of 8 um), which later fail slew and defeat the ECO; so global
# routing stops after 10 (runs/route_band.rst, congestion passes).
export GLOBAL_ROUTE_ARGS = -congestion_iterations 10 -congestion_report_iter_step 5 -allow_congestion -verbose

# Antenna repair
# After global routing, with jumpers as well, it found 611 nets over the
# ratio, put 118 jumpers and 918 diodes in, and its next incremental route
# had not ended 13 minutes later. After detailed routing it found 535 nets and
# put 890 diodes in, and the router's next pass had 29,230 violations to
# mend, half an hour and more of routing. So diodes alone are put in after
# global routing, with a margin of 10% on the ratio (global_route.tcl): on
# the globally routed band layout 644 nets fell to 3 in three rounds and 18
# seconds. Detailed routing then repairs what is left.
export SKIP_ANTENNA_REPAIR = 0
export MAX_REPAIR_ANTENNAS_ITER_GRT = 3
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# Pin escapes of the turned banks, before detailed routing
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/pin_escape.tcl
