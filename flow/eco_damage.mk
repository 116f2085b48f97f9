# a damaged copy of the routed layout, for showing the ECO stage at work
# The copy has its own folder, so the ECO stage runs on it with BUILD_DIR set to that folder,
# and takes the source's spare map along for the comparison at each save.
# Neither target starts the flow, and the copy's 6_recover.odb is kept from being rebuilt.
ECO_DAMAGE_DIR ?= build/eco_damage/$(DESIGN)
ECO_DAMAGE_SOURCE ?= $(BUILD_DIR)/6_recover.odb

.PHONY: eco-damage eco-repair eco-equiv

eco-damage: NUM_THREADS = 4
eco-damage:
	test -s $(ECO_DAMAGE_SOURCE)
	mkdir -p $(ECO_DAMAGE_DIR)
	cp $(dir $(ECO_DAMAGE_SOURCE))2_floorplan_spares.txt $(ECO_DAMAGE_DIR)/
	CORNERS="$(FLOW_CORNERS)" BUILD_DIR=$(ECO_DAMAGE_DIR) ECO_DAMAGE_SOURCE=$(ECO_DAMAGE_SOURCE) \
	  $(PNR) -log $(ECO_DAMAGE_DIR)/eco_damage.log scripts/eco_damage.tcl

# make -o also hides a newer copy from make, so an earlier result is removed first
eco-repair:
	test -s $(ECO_DAMAGE_DIR)/6_recover.odb
	rm -f $(ECO_DAMAGE_DIR)/7_eco.odb
	$(MAKE) eco BUILD_DIR=$(ECO_DAMAGE_DIR) NUM_THREADS=4 -o $(ECO_DAMAGE_DIR)/6_recover.odb

# netlist of the repaired copy through the finish stage, then its equivalence with the RTL
# the synthesis stages that guide the proof are those of the source layout's build
ECO_FINAL_DIR = $(ECO_DAMAGE_DIR)/final

eco-equiv:
	test -s $(ECO_DAMAGE_DIR)/7_eco.odb
	mkdir -p $(ECO_FINAL_DIR)
	rm -f $(ECO_FINAL_DIR)/6_final.odb $(ECO_FINAL_DIR)/6_final.v
	cp $(ECO_DAMAGE_DIR)/7_eco.odb $(ECO_FINAL_DIR)/6_recover.odb
	cp $(ECO_DAMAGE_DIR)/2_floorplan_spares.txt $(ECO_FINAL_DIR)/
	$(MAKE) final BUILD_DIR=$(ECO_FINAL_DIR) NUM_THREADS=4 -o $(ECO_FINAL_DIR)/6_recover.odb
	$(MAKE) equiv BUILD_DIR=$(ECO_FINAL_DIR) EQUIV_STAGES=$(BUILD_DIR)/synth/stages
