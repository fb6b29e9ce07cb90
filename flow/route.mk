# ROUTING
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
export MIN_CLK_ROUTING_LAYER = met3

# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl
# Global routing stops the stage if it ends with overflow (flow/global_route.tcl).
# Runs R14 and R15 ended 370 to 756 tracks over on met3 in the middle write
# channel and read channel B, where the 111 quadrant wires of the two clock
# distributions and their repeater chains crossed the array, and ran with
# GRT_ALLOW_CONGESTION=1. With the distribution in branches (run R16: 41
# quadrant wires) global routing ends with none, and the stage is strict.
# Antennas are repaired after detailed routing only. In run R5 the reroute
# inside repair_antennas on the global routes ran for 15 minutes without an
# end after inserting 1,571 diodes.
export MAX_REPAIR_ANTENNAS_ITER_GRT =

# DETAILED ROUTE
# One round of antenna repair left 79 nets over in run R6, and three rounds
# left 513, 60, 25 and then 7 in run R9, so up to five rounds run.
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
