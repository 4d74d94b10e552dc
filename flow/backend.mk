# Back-end settings, one file a stage so that an edit reruns only its stage

include $(FLOW_DIR)/cts.mk
include $(FLOW_DIR)/route.mk
include $(FLOW_DIR)/finish.mk
