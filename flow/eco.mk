# release 1.1: refusal counters as a functional ECO on the routed layout of release 1.0
# The RTL and testbench of 1.0 stay as they are. The patches in eco/ are applied to a copy, and
# the ECO stage splices the synthesized patch into the 1.0 database, which it takes only when
# its DEF is the signed-off one.
ECO_BUILD = build/$(DESIGN)_eco
ECO_SOURCE = $(ECO_BUILD)/src
ECO_PATCHES = eco/refusal_counters_rtl.patch eco/refusal_counters_tb.patch
ECO_EXTRA = $(wildcard eco/tb/*)
ECO_RTL_FILES = $(addprefix $(ECO_SOURCE)/,$(RTL_FILES)) $(ECO_SOURCE)/rtl/ifu_refusal_count.v
ECO_APPLIED = $(ECO_SOURCE)/applied
ECO_PATCH_DIR = $(ECO_BUILD)/patch
ECO_PATCH_FILES = $(FLOW_DIR)/eco_refusal.v $(ECO_SOURCE)/rtl/ifu_refusal_count.v
ECO_CONFIG = signoff/$(DESIGN)_eco.toml
ECO_START_SUM = eco/release_1.0_def.sha256

ifeq ($(BUILD_DIR),build/$(DESIGN))

.PHONY: eco-source eco-synth eco-layout eco-netlist eco-final eco-netlist-equiv eco-views eco-update-views eco-signoff-function \
  eco-checks eco-compare-views

eco-source: $(ECO_APPLIED)
eco-synth: $(ECO_BUILD)/1_synth.v
eco-layout: $(ECO_BUILD)/6_route.odb

$(ECO_APPLIED): $(RTL_FILES) $(wildcard tb/*) $(ECO_PATCHES) $(ECO_EXTRA)
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl tb $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SOURCE) --no-backup-if-mismatch < $$patch || exit 1; done
	$(if $(ECO_EXTRA),cp $(ECO_EXTRA) $(ECO_SOURCE)/tb/)
	touch $@

$(ECO_RTL_FILES): $(ECO_APPLIED) ;

# the revised RTL in full, by the flow's own rule: the reference of the equivalence checks
# and of the gate runs
$(ECO_BUILD)/1_synth.v: $(ECO_APPLIED) $(SDC_FILES) $(SYNTH_SCRIPT)
	$(ECO_MAKE) synth

# the patch alone: the new module of the revised RTL and its cut points
$(ECO_PATCH_DIR)/netlist.v: $(ECO_APPLIED) $(FLOW_DIR)/eco_refusal.v $(FLOW_DIR)/eco_refusal.sdc $(SYNTH_PATCH_SCRIPT)
	mkdir -p $(ECO_PATCH_DIR)
	SYNTH_DIR=$(ECO_PATCH_DIR) PATCH_TOP=ifu_eco_refusal PATCH_FILES="$(ECO_PATCH_FILES)" \
	  PATCH_SDC=$(FLOW_DIR)/eco_refusal.sdc $(SYNTH) $(SYNTH_PATCH_SCRIPT) > $(ECO_PATCH_DIR)/synth.log 2>&1

# the ECO stage writes the patched layout as the routed database of its own build, and what
# the finish stage made from an earlier one is removed
$(ECO_BUILD)/6_route.odb: $(BUILD_DIR)/6_final.odb $(ECO_PATCH_DIR)/netlist.v $(ECO_BUILD)/1_synth.v $(ECO_START_SUM) \
  flow/lib/eco_function.tcl flow/lib/eco_common.tcl $(FLOW_DIR)/eco_function.tcl $(LATE_LIB) $(SDC_FILES)
	sha256sum --quiet -c $(ECO_START_SUM)
	rm -rf $(ECO_BUILD)/6_route.* $(ECO_BUILD)/6_final* $(ECO_BUILD)/views $(ECO_BUILD)/$(DESIGN).png
	mkdir -p $(ECO_BUILD)/reports
	CORNERS="$(FLOW_CORNERS)" BUILD_DIR=$(ECO_BUILD) ECO_START_DIR=$(BUILD_DIR) \
	  ECO_PATCH_NETLIST=$(ECO_PATCH_DIR)/netlist.v ECO_NAMES_NETLIST=$(ECO_BUILD)/1_synth.v \
	  $(PNR) -log $(ECO_BUILD)/7_eco.log flow/lib/eco_function.tcl

# finish, GDS, picture and views of the patched layout, by the 1.0 flow's own rules
ECO_MAKE = $(MAKE) --no-print-directory BUILD_DIR=$(ECO_BUILD) VIEWS_DIR=$(ECO_BUILD)/views RTL_FILES="$(ECO_RTL_FILES)" \
  VIEWS_STAGES="6_route 6_final" -o $(ECO_BUILD)/6_route.odb

eco-netlist: $(ECO_BUILD)/6_route.odb
	$(ECO_MAKE) final

eco-final: $(ECO_BUILD)/6_route.odb
	$(ECO_MAKE) final gds picture

eco-netlist-equiv: eco-synth
	$(ECO_MAKE) equiv

eco-views: eco-final
	$(ECO_MAKE) views

eco-update-views: eco-views
	mkdir -p views/1.1
	cp $(addprefix $(ECO_BUILD)/views/,$(COMMITTED_VIEWS)) views/1.1/

# where the ECO's cells stand, for the run record
runs/eco_cells_1.1.png: $(ECO_BUILD)/6_final.def scripts/eco_cells_picture.py
	python3 scripts/eco_cells_picture.py $< $(foreach name,fakeram7_128x64 fakeregfile_128x64,$(PLATFORM_DIR)/lef/$(name).lef) $@

runs/layout_1.1.png: $(ECO_BUILD)/$(DESIGN).png
	convert $< -resize 600x -colors 64 $@

# committed views of the two releases: LEF and pin order equal, Liberty arcs that moved over 1 ps
eco-compare-views:
	cmp views/$(DESIGN).lef views/1.1/$(DESIGN).lef
	cmp views/$(DESIGN)_pins.txt views/1.1/$(DESIGN)_pins.txt
	for corner in ss ff; do \
	  python3 scripts/compare_liberty.py views/$(DESIGN)_$$corner.lib views/1.1/$(DESIGN)_$$corner.lib 1.0 || exit 1; \
	done

eco-signoff-function: $(ECO_APPLIED)
	signoff run $(ECO_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/eco_function

# the project's own checks on the patched layout, its chain report and the revised RTL
eco-checks: $(ECO_APPLIED)
	$(ECO_MAKE) -k equiv scan-sim xcheck clock-report vt-stage-6_route vt-stage-6_final gds-vt check-routed \
	  check-views SCAN_REPORT=$(ECO_BUILD)/7_eco_scan_chains.rpt CHECK_FLOORPLAN_DEF=$(BUILD_DIR)/2_floorplan.def \
	  XCHECK_BENCH=$(ECO_SOURCE)/tb/reset_xcheck.sv COMMITTED_VIEWS_DIR=views/1.1 RTL_TOP=$(ECO_SOURCE)/rtl/$(DESIGN).v

endif
