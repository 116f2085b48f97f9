include tools/tools.mk

DESIGN = grimsby_ifu
QUEUE_DEPTH ?= 17
NUM_THREADS = 8
PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7

BUILD_DIR = build/$(DESIGN)
FLOW_HOME = flow
FLOW_DIR = flow/$(DESIGN)
RTL_FILES ?= $(wildcard rtl/*.v)
SDC_FILES = $(wildcard constraints/*.sdc)
FLOW_LIB = flow/lib/load.tcl $(FLOW_DIR)/setup.tcl

export DESIGN QUEUE_DEPTH NUM_THREADS PLATFORM_DIR BUILD_DIR FLOW_HOME FLOW_DIR RTL_FILES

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
  flow/scan_swap.tcl $(FLOW_LIB) $(SDC_FILES)
	$(PNR) -log $(BUILD_DIR)/2_floorplan.log flow/lib/floorplan.tcl

$(BUILD_DIR)/3_grid.odb: $(BUILD_DIR)/2_floorplan.odb flow/lib/grid.tcl $(FLOW_LIB)
	$(PNR) -log $(BUILD_DIR)/3_grid.log flow/lib/grid.tcl

$(BUILD_DIR)/4_place.odb: $(BUILD_DIR)/3_grid.odb flow/lib/place.tcl flow/scan_stitch.tcl \
  $(FLOW_LIB) $(SDC_FILES)
	$(PNR) -log $(BUILD_DIR)/4_place.log flow/lib/place.tcl

$(BUILD_DIR)/%.def: $(BUILD_DIR)/%.odb ;
