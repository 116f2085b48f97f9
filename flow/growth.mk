# cells added after placement, and the paths that each hold buffer serves
GROWTH_OPENROAD = $(OPENROAD) -no_init -no_splash -exit -threads 4
GROWTH_BAD = $(BUILD_DIR)/growth_bad

.PHONY: growth-report growth-report-bad

growth-report:
	env GROWTH_PLACED=$(BUILD_DIR)/4_place.def GROWTH_FINAL=$(BUILD_DIR)/6_final.def \
	  GROWTH_REPORT=$(BUILD_DIR)/reports/growth.rpt $(GROWTH_OPENROAD) scripts/growth_report.tcl

# a clock leaf buffer under a name of no known kind must fail
growth-report-bad:
	mkdir -p $(GROWTH_BAD)
	name=$$(grep -m1 -o 'clkbuf_leaf_[0-9]*_core_clk' $(BUILD_DIR)/6_final.def) && \
	  sed "s/\b$$name\b/spare_$$name/g" $(BUILD_DIR)/6_final.def > $(GROWTH_BAD)/renamed.def
	! cmp -s $(BUILD_DIR)/6_final.def $(GROWTH_BAD)/renamed.def
	! env GROWTH_PLACED=$(BUILD_DIR)/4_place.def GROWTH_FINAL=$(GROWTH_BAD)/renamed.def \
	  $(GROWTH_OPENROAD) scripts/growth_report.tcl > $(GROWTH_BAD)/report.log
	grep 'spare_clkbuf_leaf_[0-9]*_core_clk .* on the clock network, of no known kind' $(GROWTH_BAD)/report.log
	grep '^growth report: FAIL' $(GROWTH_BAD)/report.log
