include tools/tools.mk

DESIGN = grimsby_ifu
QUEUE_DEPTH ?= 17
NUM_THREADS = 8
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

BUILD_DIR = build/$(DESIGN)
FLOW_ROOT = flow
FLOW_DIR = flow/$(DESIGN)
RTL_FILES ?= $(wildcard rtl/*.v)
SDC_FILES = $(wildcard constraints/*.sdc)
FLOW_LIB = flow/lib/load.tcl flow/lib/spare_map.tcl $(FLOW_DIR)/setup.tcl
PIN_PLAN = $(BUILD_DIR)/pin_plan.txt

export DESIGN QUEUE_DEPTH NUM_THREADS PLATFORM_DIR BUILD_DIR FLOW_ROOT FLOW_DIR RTL_FILES PIN_PLAN

.PHONY: synth floorplan grid place

synth: $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
grid: $(BUILD_DIR)/3_grid.odb
place: $(BUILD_DIR)/4_place.odb

$(BUILD_DIR)/1_synth.v: $(RTL_FILES) $(SDC_FILES) $(SYNTH_SCRIPT)
	mkdir -p $(BUILD_DIR)/synth
	SYNTH_DIR=$(BUILD_DIR)/synth SDC_FILE=constraints/$(DESIGN)_func.sdc \
	  $(SYNTH) $(SYNTH_SCRIPT) > $(BUILD_DIR)/synth/synth.log 2>&1
	cp $(BUILD_DIR)/synth/netlist.v $@

$(BUILD_DIR)/2_floorplan.odb: $(BUILD_DIR)/1_synth.v flow/lib/floorplan.tcl $(FLOW_DIR)/floorplan.tcl \
  flow/scan_swap.tcl flow/lib/spares.tcl $(FLOW_LIB) $(SDC_FILES) $(PIN_PLAN)
	$(PNR) -log $(BUILD_DIR)/2_floorplan.log flow/lib/floorplan.tcl

$(BUILD_DIR)/3_grid.odb: $(BUILD_DIR)/2_floorplan.odb flow/lib/grid.tcl $(FLOW_LIB)
	$(PNR) -log $(BUILD_DIR)/3_grid.log flow/lib/grid.tcl

$(BUILD_DIR)/4_place.odb: $(BUILD_DIR)/3_grid.odb flow/lib/place.tcl flow/scan_stitch.tcl \
  $(FLOW_LIB) $(SDC_FILES)
	$(PNR) -log $(BUILD_DIR)/4_place.log flow/lib/place.tcl

$(BUILD_DIR)/%.def: $(BUILD_DIR)/%.odb ;

include tools/layout.mk
KLAYOUT = klayout
OPENROAD = openroad
FLOW_CORNERS = slow fast
GDS_ALLOW_EMPTY = fake.*
LATE_LIB = $(FLOW_LIB) flow/lib/report.tcl

export CTS_ARGS GDS_ALLOW_EMPTY

.PHONY: cts route recover final gds picture eco

cts: $(BUILD_DIR)/5_cts.odb
route: $(BUILD_DIR)/6_route.odb
recover: $(BUILD_DIR)/6_recover.odb
final: $(BUILD_DIR)/6_final.odb
gds: $(BUILD_DIR)/6_final.gds
picture: $(BUILD_DIR)/$(DESIGN).png
eco: $(BUILD_DIR)/7_eco.odb

$(BUILD_DIR)/5_cts.odb: $(BUILD_DIR)/4_place.odb flow/lib/cts.tcl $(FLOW_DIR)/clock.tcl $(FLOW_DIR)/port_clocks.tcl \
  flow/scan_reorder.tcl \
  $(LATE_LIB) $(SDC_FILES)
	CORNERS="$(FLOW_CORNERS)" $(PNR) -log $(BUILD_DIR)/5_cts.log flow/lib/cts.tcl

$(BUILD_DIR)/6_route.odb: $(BUILD_DIR)/5_cts.odb flow/lib/route.tcl $(LATE_LIB) $(SDC_FILES)
	CORNERS="$(FLOW_CORNERS)" $(PNR) -log $(BUILD_DIR)/6_route.log flow/lib/route.tcl

# sizing and threshold recovery on the routed database
$(BUILD_DIR)/6_recover.odb: $(BUILD_DIR)/6_route.odb flow/lib/recover.tcl flow/lib/eco_common.tcl $(LATE_LIB) \
  $(SDC_FILES)
	CORNERS="$(FLOW_CORNERS)" $(PNR) -log $(BUILD_DIR)/6_recover.log flow/lib/recover.tcl

$(BUILD_DIR)/6_final.odb: $(BUILD_DIR)/6_recover.odb flow/lib/finish.tcl $(LATE_LIB) $(SDC_FILES)
	CORNERS="$(FLOW_CORNERS)" $(PNR) -log $(BUILD_DIR)/6_final.log flow/lib/finish.tcl

$(BUILD_DIR)/6_final.gds: $(BUILD_DIR)/6_final.def flow/lib/merge_gds.py
	$(KLAYOUT) -zz -rd layout_def=$< -rd out=$@ -rd platform=$(PLATFORM_DIR) -rd allow_empty='$(GDS_ALLOW_EMPTY)' \
	  -r flow/lib/merge_gds.py > $(BUILD_DIR)/6_final_gds.log 2>&1

$(BUILD_DIR)/$(DESIGN).png: $(BUILD_DIR)/6_final.def flow/lib/picture.tcl
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -threads 4 -exit flow/lib/picture.tcl \
	  > $(BUILD_DIR)/picture.log 2>&1

# timing repair on the recovered database, outside the default chain
$(BUILD_DIR)/7_eco.odb: $(BUILD_DIR)/6_recover.odb flow/lib/eco.tcl flow/lib/eco_common.tcl $(FLOW_DIR)/eco.tcl $(LATE_LIB) \
  $(SDC_FILES)
	CORNERS="$(FLOW_CORNERS)" $(PNR) -log $(BUILD_DIR)/7_eco.log flow/lib/eco.tcl

include flow/views.mk flow/growth.mk flow/integration.mk

# pin plan from the pin table of the interface specification, against the ports of the RTL top
PIN_TABLE = scripts/pin_table.py
PIN_TABLE_ARGS = --table doc/interface.rst --ports $(RTL_PORTS) --top $(DESIGN) --setup $(FLOW_DIR)/setup.tcl \
  --tracks $(PLATFORM_DIR)/openRoad/make_tracks.tcl

# the plan keeps its date while its content stays, so that an edit elsewhere in the
# interface specification does not start the layout again
$(PIN_PLAN): doc/interface.rst $(PIN_TABLE) $(RTL_PORTS) $(FLOW_DIR)/setup.tcl
	mkdir -p $(dir $@)
	python3 $(PIN_TABLE) plan $(PIN_TABLE_ARGS) --out $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
