# nets at the overflowed gcells of the route stage's first global route
# The stage writes its second congestion report over the first, so this target runs the
# stage's global route and repair again from the clock tree database and lists the nets in
# runs/. It uses four threads where the stage uses eight, and gives the stage's reports.
OVERFLOW_DIR = $(BUILD_DIR)/overflow
OVERFLOW_REPORT = $(OVERFLOW_DIR)/6_groute_congestion_first.rpt
OVERFLOW_LIST = runs/overflow_nets_3.1.txt

.PHONY: overflow-nets

overflow-nets: private NUM_THREADS = 4
overflow-nets: $(BUILD_DIR)/5_cts.odb scripts/overflow_nets.tcl flow/lib/route.tcl $(LATE_LIB)
	@mkdir -p $(OVERFLOW_DIR)
	@rm -f $(OVERFLOW_DIR)/*.rpt $(OVERFLOW_DIR)/overflow_nets.txt
	@$(CHECK) overflow-nets $(OVERFLOW_DIR)/overflow_nets.log --expect "overflow nets:" -- \
	  env CORNERS="$(FLOW_CORNERS)" OVERFLOW_DIR=$(OVERFLOW_DIR) OVERFLOW_REPORT=$(OVERFLOW_REPORT) \
	  $(PNR) scripts/overflow_nets.tcl
	@cp $(OVERFLOW_DIR)/overflow_nets.txt $(OVERFLOW_LIST)
	@sha256sum $(OVERFLOW_DIR)/*.rpt
