# ROUTING
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
export MIN_CLK_ROUTING_LAYER = met3

# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl
# Global routing goes on with the overflow of run R5, 227 tracks in 221 gcells.
# Of these, 160 lie in the row of gcells over each macro's pin edge, where a
# 0.8 um sliver of the macro leaves no vertical capacity and every pin net
# counts one track over. The rest are at the chroma macros' west pins beside
# the middle write channel. The detailed router's violation count judges it,
# and flow/global_route.tcl allows congestion in every global_route call.
# Antennas are repaired after detailed routing only. In run R5 the reroute
# inside repair_antennas on the global routes ran for 15 minutes without an
# end after inserting 1,571 diodes.
export MAX_REPAIR_ANTENNAS_ITER_GRT =

# DETAILED ROUTE
# One round of antenna repair left 79 nets over in run R6, and three rounds
# left 513, 60, 25 and then 7 in run R9, so up to five rounds run.
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
