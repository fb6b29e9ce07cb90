# PLACEMENT
export PLACE_DENSITY = 0.60
# Routability-driven placement ran eight inflation rounds and ten minutes
# without lowering its congestion estimate below 1.1.
export GPL_ROUTABILITY_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place.tcl
export PRE_RESIZE_TCL = $(FLOW_DIR)/resize.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/detail_place.tcl
