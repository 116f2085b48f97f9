# hand-off views of the routed design
VIEWS_DIR ?= $(BUILD_DIR)/views
VIEWS_FROM = $(BUILD_DIR)/6_final
VIEWS_LOGS = $(VIEWS_DIR)/logs
VIEW = $(VIEWS_DIR)/$(DESIGN)
VIEWS_STAGES = 4_place 5_cts 6_route 6_recover 6_final
VIEWS_SETUP = flow/lib/load.tcl $(FLOW_DIR)/setup.tcl
VIEWS_COPIED = .odb .def .gds _slow.spef _fast.spef
PORT_VIEWS = $(DESIGN).lef $(DESIGN)_ss.lib $(DESIGN)_ff.lib $(DESIGN)_pins.txt
COMMITTED_VIEWS = $(PORT_VIEWS) $(DESIGN)_spares.txt
# release 1.0's views stand in views/, those of later releases in views/1.1 to views/3.2
COMMITTED_VIEWS_DIR = views/3.2

export VIEWS_DIR

.PHONY: views update-views views-compare check-views check-views-bad

views: $(addprefix $(VIEW),$(VIEWS_COPIED)) $(VIEW).v $(VIEW)_physical.v $(VIEW).lef $(VIEW)_pins.txt $(VIEW)_spares.txt \
  $(VIEW)_func.sdc $(VIEW)_shift.sdc $(VIEW)_ss.lib $(VIEW)_ff.lib $(VIEWS_STAGES:%=$(VIEWS_DIR)/vt_mix_%.rpt)

# the finish stage writes its parasitics beside the database
$(VIEWS_FROM)_slow.spef $(VIEWS_FROM)_fast.spef: $(VIEWS_FROM).odb ;

# database, GDS and parasitics as the flow wrote them
$(addprefix $(VIEW),$(VIEWS_COPIED)): $(VIEW)%: $(VIEWS_FROM)%
	mkdir -p $(VIEWS_DIR)
	cp $< $@

# netlists, LEF abstract, pin order and spare map
$(VIEW).v $(VIEW)_physical.v $(VIEW).lef $(VIEW)_pins.txt $(VIEW)_spares.txt &: $(VIEWS_FROM).odb flow/lib/views.tcl \
  flow/lib/views_lef.tcl flow/lib/views_pins.tcl flow/lib/spare_map.tcl $(VIEWS_SETUP)
	mkdir -p $(VIEWS_LOGS)
	$(PNR) -log $(VIEWS_LOGS)/views.log flow/lib/views.tcl > /dev/null

# pin order of an earlier stage, in the same form
PIN_ORDER_DIR = $(BUILD_DIR)/pin_order

$(PIN_ORDER_DIR)/%_pins.txt: $(BUILD_DIR)/%.odb flow/lib/pin_order.tcl flow/lib/views_pins.tcl $(VIEWS_SETUP)
	mkdir -p $(PIN_ORDER_DIR)
	PIN_ORDER_STAGE=$* PIN_ORDER_FILE=$@ $(PNR) -log $(PIN_ORDER_DIR)/$*.log flow/lib/pin_order.tcl > /dev/null

# constraints of each mode as the timer holds them on the routed design
$(VIEW)_func.sdc $(VIEW)_shift.sdc: $(VIEW)_%.sdc: $(VIEWS_FROM).odb flow/lib/views_sdc.tcl $(VIEWS_SETUP) $(SDC_FILES)
	mkdir -p $(VIEWS_LOGS)
	VIEWS_MODE=$* $(PNR) -log $(VIEWS_LOGS)/sdc_$*.log flow/lib/views_sdc.tcl > /dev/null

# The abstracts are written without port drivers, because a timing model can count the
# clock port's driver into every arc. The abstract has no register pins, so port delays
# count from the clock edge at the port.
$(VIEW)_model.sdc: $(VIEW)_func.sdc
	grep -v -e '^set_driving_cell' -e '^current_design' $< \
	  | sed 's/ -reference_pin \[get_pins {[^}]*}\]//' > $@
	! grep -q -e reference_pin -e set_driving_cell $@

# Liberty abstracts in func, one corner a session
$(VIEW)_ss.lib $(VIEW)_ff.lib: $(VIEW)_%.lib: $(VIEW)_model.sdc $(VIEWS_FROM).odb $(VIEWS_FROM)_slow.spef \
  $(VIEWS_FROM)_fast.spef flow/lib/views_liberty.tcl $(VIEWS_SETUP)
	mkdir -p $(VIEWS_LOGS)
	VIEWS_CORNER=$* $(PNR) -log $(VIEWS_LOGS)/liberty_$*.log flow/lib/views_liberty.tcl > /dev/null

# threshold mix of every stage
$(VIEWS_DIR)/vt_mix_%.rpt: $(BUILD_DIR)/%.def scripts/vt_mix.tcl
	mkdir -p $(VIEWS_LOGS)
	VT_DESIGN=$< VT_STAGE=$* VT_REPORT=$@ $(OPENROAD) -no_splash -exit scripts/vt_mix.tcl \
	  > $(VIEWS_LOGS)/vt_mix_$*.log 2>&1

# committed copies of the abstracts, the pin order and the spare map
update-views: $(addprefix $(VIEWS_DIR)/,$(COMMITTED_VIEWS))
	mkdir -p $(COMMITTED_VIEWS_DIR)
	cp $^ $(COMMITTED_VIEWS_DIR)/

# abstract against the flat design at SS, with the same constraints and parasitics
views-compare: $(VIEW)_ss.lib $(VIEW)_pins.txt $(VIEW)_model.sdc $(VIEWS_FROM).odb $(VIEWS_FROM)_slow.spef
	VIEWS_SIDE=flat $(PNR) -log $(VIEWS_LOGS)/compare_flat.log flow/lib/views_compare.tcl > /dev/null
	VIEWS_SIDE=abstract $(PNR) -log $(VIEWS_LOGS)/compare_abstract.log flow/lib/views_compare.tcl > /dev/null
	cat $(VIEWS_DIR)/compare_ss.rpt

# committed views against the ports of the RTL top
VIEWS_CHECK_DIR = $(BUILD_DIR)/checks/views
RTL_PORTS = $(VIEWS_CHECK_DIR)/rtl_ports.json
VIEWS_CHECK_PASS = views: every RTL port stands in every view with its direction

RTL_TOP = rtl/$(DESIGN).v

$(RTL_PORTS): $(RTL_TOP)
	mkdir -p $(dir $@)
	yosys -q -p 'read_verilog -sv $<; write_json $@'

check-views: $(RTL_PORTS)
	@$(CHECK) check-views $(VIEWS_CHECK_DIR)/check_views.log \
	  $(foreach view,$(PORT_VIEWS),--need $(COMMITTED_VIEWS_DIR)/$(view)) --expect "$(VIEWS_CHECK_PASS)" -- \
	  env VIEWS_PORTS=$(RTL_PORTS) VIEWS_CHECKED=$(COMMITTED_VIEWS_DIR) $(CHECK_OPENROAD) scripts/check_views.tcl

# the same views with ic_req_ready taken out of each must fail four times
check-views-bad: $(RTL_PORTS)
	@mkdir -p $(VIEWS_CHECK_DIR)/bad
	@sed '/^  PIN ic_req_ready$$/,/^  END ic_req_ready$$/d' $(COMMITTED_VIEWS_DIR)/$(DESIGN).lef > $(VIEWS_CHECK_DIR)/bad/$(DESIGN).lef
	@for corner in ss ff; do \
	  sed '/^    pin("ic_req_ready") {$$/,/^    }$$/d' $(COMMITTED_VIEWS_DIR)/$(DESIGN)_$$corner.lib > $(VIEWS_CHECK_DIR)/bad/$(DESIGN)_$$corner.lib; \
	done
	@grep -v '^ic_req_ready ' $(COMMITTED_VIEWS_DIR)/$(DESIGN)_pins.txt > $(VIEWS_CHECK_DIR)/bad/$(DESIGN)_pins.txt
	@for view in $(PORT_VIEWS); do \
	  ! cmp -s $(COMMITTED_VIEWS_DIR)/$$view $(VIEWS_CHECK_DIR)/bad/$$view || { echo "FAIL check-views-bad: $$view unchanged"; exit 1; }; \
	done
	@$(CHECK) check-views-bad $(VIEWS_CHECK_DIR)/check_views_bad.log --status 1 \
	  --expect "4 views fail" -- \
	  env VIEWS_PORTS=$(RTL_PORTS) VIEWS_CHECKED=$(VIEWS_CHECK_DIR)/bad $(CHECK_OPENROAD) scripts/check_views.tcl
	@test "$$(grep -c '^FAIL .*: 1 missing (ic_req_ready)$$' $(VIEWS_CHECK_DIR)/check_views_bad.log)" = 4 \
	  || { echo "FAIL check-views-bad: not every view is failed for ic_req_ready alone"; exit 1; }
