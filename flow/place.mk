# PLACEMENT
export PLACE_DENSITY = 0.60
# Routability-driven placement ran eight inflation rounds and ten minutes
# without lowering its congestion estimate below 1.1.
export GPL_ROUTABILITY_DRIVEN = 0
# Timing-driven placement keeps the buffers of its trial repairs, made on
# early estimates. In run R9 they were 7,728 of the 9,311 repair buffers, and
# about 3,000 of them sat on nets that meet the 0.5 ns limit unbuffered. They
# are dropped, and the repair after placement buffers what the design needs.
export GPL_KEEP_OVERFLOW = 0
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place.tcl
export PRE_RESIZE_TCL = $(FLOW_DIR)/resize.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/detail_place.tcl
