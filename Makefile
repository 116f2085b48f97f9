DESIGN = grimsby_ifu
.DEFAULT_GOAL := all
CONFIG = signoff/$(DESIGN).toml

include flow/flow.mk
include model/model.mk

CHECK_OPENROAD = openroad -no_init -no_splash -exit -threads 4

.PHONY: all check-floorplan check-floorplan-bad vt-mix gate-place gate-route early signoff-function signoff clean

all: gds picture

# own checks of the placed layout

check-floorplan: $(BUILD_DIR)/4_place.def $(BUILD_DIR)/2_floorplan.def
	$(CHECK_OPENROAD) scripts/check_floorplan.tcl

check-floorplan-bad: $(BUILD_DIR)/4_place.def $(BUILD_DIR)/2_floorplan.def
	mkdir -p $(BUILD_DIR)/check_bad
	sed -E -e '0,/(fakeram7_128x64 \+ [A-Z]+) \( [0-9]+ [0-9]+ \)/s//\1 ( 0 0 )/' \
	  -e '/^ *- ic_req_valid /,/;/s/PLACED \( [0-9]+ [0-9]+ \) [A-Z]+/PLACED ( 0 20000 ) E/' \
	  $(BUILD_DIR)/4_place.def > $(BUILD_DIR)/check_bad/moved.def
	! cmp -s $(BUILD_DIR)/4_place.def $(BUILD_DIR)/check_bad/moved.def
	! CHECK_DESIGN=$(BUILD_DIR)/check_bad/moved.def $(CHECK_OPENROAD) scripts/check_floorplan.tcl > $(BUILD_DIR)/check_bad/check.log
	grep '^FAIL macro placement' $(BUILD_DIR)/check_bad/check.log
	grep '^FAIL pin sides' $(BUILD_DIR)/check_bad/check.log

vt-mix: $(BUILD_DIR)/4_place.def
	VT_DESIGN=$(BUILD_DIR)/4_place.def VT_STAGE=4_place $(CHECK_OPENROAD) scripts/vt_mix.tcl

gate-place: $(BUILD_DIR)/4_place.odb
	python3 scripts/flow_gate.py place $(BUILD_DIR)/4_place.log

gate-route: $(BUILD_DIR)/6_final.odb
	python3 scripts/flow_gate.py route $(BUILD_DIR)/6_route.log $(BUILD_DIR)/reports/6_final_summary.rpt

# sign-off

early: $(BUILD_DIR)/4_place.def
	signoff run $(CONFIG) --early $(BUILD_DIR)/4_place.def --out build/signoff/early

signoff-function:
	signoff run $(CONFIG) --only lock,design,bench,mutants --out build/signoff/function

signoff:
	signoff run $(CONFIG)

clean:
	rm -rf build/*

# layout pictures for the run records, reduced to small committed PNGs
runs/layout.png: $(BUILD_DIR)/$(DESIGN).png
	convert $< -resize 600x -colors 64 $@
