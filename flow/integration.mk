# slack of the paths between core_clk and axi_clk in the routed design, one session for each corner
.PHONY: crossing-report crossing-report-slow crossing-report-fast crossing-report-bad

crossing-report:
	@$(MAKE) --no-print-directory -j 2 crossing-report-slow crossing-report-fast
	@grep -h "^clock crossing report, \| to " $(CHECKS_DIR)/crossing_slow.rpt $(CHECKS_DIR)/crossing_fast.rpt

crossing-report-slow crossing-report-fast: crossing-report-%:
	@rm -f $(CHECKS_DIR)/crossing_$*.rpt
	@$(CHECK) crossing-report-$* $(CHECKS_DIR)/crossing_$*.log --need $(FINAL).def --need $(FINAL)_$*.spef \
	  --expect "clock crossing report: corner $* written" -- \
	  env CROSSING_CORNER=$* CROSSING_DESIGN=$(FINAL).def CROSSING_SPEF=$(FINAL)_$*.spef \
	  CROSSING_REPORT=$(CHECKS_DIR)/crossing_$*.rpt $(OPENROAD) scripts/clock_crossing.tcl

# empty parasitics must stop the report, not leave it timing ideal wires
crossing-report-bad:
	@mkdir -p $(CHECKS_DIR)/crossing_bad
	@: > $(CHECKS_DIR)/crossing_bad/empty.spef
	@$(CHECK) crossing-report-bad $(CHECKS_DIR)/crossing_bad.log --status nonzero --need $(FINAL).def \
	  --expect "FAIL inputs: cannot read" -- \
	  env CROSSING_CORNER=slow CROSSING_DESIGN=$(FINAL).def CROSSING_SPEF=$(CHECKS_DIR)/crossing_bad/empty.spef \
	  CROSSING_REPORT=$(CHECKS_DIR)/crossing_bad/crossing.rpt $(OPENROAD) scripts/clock_crossing.tcl
