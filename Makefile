DESIGN = grimsby_ifu
.DEFAULT_GOAL := all
CONFIG = signoff/$(DESIGN).toml

include flow/flow.mk
include model/model.mk
include flow/eco_damage.mk
include flow/pins.mk
include flow/overflow.mk

CHECK_OPENROAD = openroad -no_init -no_splash -exit -threads 4

.PHONY: all check-floorplan check-floorplan-bad check-spares check-spares-bad vt-mix gate-place gate-route early signoff-function signoff clean ready-paths path-groups hold-buffers \
  hold-buffers-bad hold-cell-trial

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

# spares of a stage against the floorplan's spare map
SPARES_STAGE ?= 6_final
SPARE_MAP = $(BUILD_DIR)/2_floorplan_spares.txt
SPARES_BAD = $(BUILD_DIR)/checks/spares_bad

check-spares:
	@$(CHECK) check-spares $(BUILD_DIR)/checks/check_spares.log --need $(BUILD_DIR)/$(SPARES_STAGE).def \
	  --need $(SPARE_MAP) --expect "spare map: $(SPARES_STAGE).def matches" -- \
	  env SPARES_DESIGN=$(BUILD_DIR)/$(SPARES_STAGE).def SPARES_MAP=$(SPARE_MAP) $(CHECK_OPENROAD) scripts/check_spares.tcl

# spare_g00_01 one site (54 database units) east must fail
check-spares-bad:
	@mkdir -p $(SPARES_BAD)
	@awk '$$1 == "-" && $$2 == "spare_g00_01" && $$6 == "(" {$$7 += 54} {print}' $(BUILD_DIR)/$(SPARES_STAGE).def \
	  > $(SPARES_BAD)/moved.def
	@! cmp -s $(BUILD_DIR)/$(SPARES_STAGE).def $(SPARES_BAD)/moved.def
	@$(CHECK) check-spares-bad $(SPARES_BAD)/check.log --status 1 --need $(SPARE_MAP) \
	  --expect "spare map: 1 found against 2_floorplan_spares.txt: spare_g00_01 at" -- \
	  env SPARES_DESIGN=$(SPARES_BAD)/moved.def SPARES_MAP=$(SPARE_MAP) $(CHECK_OPENROAD) scripts/check_spares.tcl

vt-mix: $(BUILD_DIR)/4_place.def
	VT_DESIGN=$(BUILD_DIR)/4_place.def VT_STAGE=4_place $(CHECK_OPENROAD) scripts/vt_mix.tcl

gate-place: $(BUILD_DIR)/4_place.odb
	python3 scripts/flow_gate.py place $(BUILD_DIR)/4_place.log

gate-route: $(BUILD_DIR)/6_final.odb
	python3 scripts/flow_gate.py route $(BUILD_DIR)/6_route.log $(BUILD_DIR)/6_recover.log \
	  $(BUILD_DIR)/reports/6_final_summary.rpt

# failing setup ends of a stage, grouped by unit and register; like the checks below, these
# reports read a stage as it is and never start the flow
GROUPS_STAGE ?= 4_place

path-groups:
	test -s $(BUILD_DIR)/$(GROUPS_STAGE).def
	GROUPS_STAGE=$(GROUPS_STAGE) GROUPS_REPORT=$(BUILD_DIR)/reports/$(GROUPS_STAGE)_groups.rpt \
	  $(CHECK_OPENROAD) scripts/path_groups.tcl

# hold buffers of a routed stage by what they feed, and those on paths near setup
HOLD_STAGE ?= 6_final

hold-buffers:
	test -s $(BUILD_DIR)/$(HOLD_STAGE).def
	HOLD_STAGE=$(HOLD_STAGE) HOLD_REPORT=$(BUILD_DIR)/reports/$(HOLD_STAGE)_hold_buffers.rpt \
	  $(CHECK_OPENROAD) scripts/hold_buffers.tcl

# the first hold buffer's output taken off its net must fail
HOLD_BAD = $(BUILD_DIR)/checks/hold_bad

hold-buffers-bad:
	@mkdir -p $(HOLD_BAD)
	@name=$$(grep -m 1 -oE '^ *- hold[0-9]+ ' $(BUILD_DIR)/$(HOLD_STAGE).def | awk '{print $$2}'); \
	  test -n "$$name" && sed "s/ ( $$name Y )//" $(BUILD_DIR)/$(HOLD_STAGE).def > $(HOLD_BAD)/cut.def
	@! cmp -s $(BUILD_DIR)/$(HOLD_STAGE).def $(HOLD_BAD)/cut.def
	@$(CHECK) hold-buffers-bad $(HOLD_BAD)/check.log --status 1 --expect "drives nothing" -- \
	  env HOLD_STAGE=$(HOLD_STAGE) HOLD_DESIGN=$(HOLD_BAD)/cut.def HOLD_REPORT=$(HOLD_BAD)/hold_buffers.rpt \
	  $(CHECK_OPENROAD) scripts/hold_buffers.tcl

# the kit's hold cells in the place of every hold buffer of a routed layout, routed again
# This is a trial of their pin access and writes no layout.
HOLD_TRIAL_DB ?= $(BUILD_DIR)/6_route.odb
HOLD_TRIAL_DIR = $(BUILD_DIR)/hold_cell_trial

hold-cell-trial:
	test -s $(HOLD_TRIAL_DB)
	mkdir -p $(HOLD_TRIAL_DIR)
	HOLD_TRIAL_DB=$(HOLD_TRIAL_DB) HOLD_TRIAL_DIR=$(HOLD_TRIAL_DIR) \
	  $(PNR) -log $(HOLD_TRIAL_DIR)/trial.log scripts/hold_cell_trial.tcl

# sign-off

early: $(BUILD_DIR)/4_place.def
	signoff run $(CONFIG) --early $(BUILD_DIR)/4_place.def --out build/signoff/early

signoff-function:
	signoff run $(CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/function

# The project's checks run even when sign-off fails, and the target fails if either does.
signoff: all views
	status=0; \
	signoff run $(CONFIG) || status=1; \
	$(MAKE) -k checks wrap dropped-wrap || status=1; \
	exit $$status

clean:
	rm -rf build/*

# layout pictures for the run records, reduced to small committed PNGs
runs/layout.png: $(BUILD_DIR)/$(DESIGN).png
	convert $< -resize 600x -colors 64 $@

runs/layout_2.0.png: $(BUILD_DIR)/$(DESIGN).png
	convert $< -resize 600x -colors 64 $@

runs/layout_3.0.png: $(BUILD_DIR)/$(DESIGN).png
	convert $< -resize 600x -colors 64 $@

runs/layout_3.1.png: $(BUILD_DIR)/$(DESIGN).png
	convert $< -resize 600x -colors 64 $@

runs/layout_3.2.png: $(BUILD_DIR)/$(DESIGN).png
	convert $< -resize 600x -colors 64 $@

# floorplan and placement with each queue's registers in its colour and the spares in black
MACRO_LEFS = $(foreach name,fakeram7_128x64 fakeregfile_128x64,$(PLATFORM_DIR)/lef/$(name).lef)

runs/floorplan_2.0.png: $(BUILD_DIR)/2_floorplan.def scripts/floorplan_picture.py
	python3 scripts/floorplan_picture.py $< $(MACRO_LEFS) $@

runs/place_2.0.png: $(BUILD_DIR)/4_place.def scripts/floorplan_picture.py
	python3 scripts/floorplan_picture.py $< $(MACRO_LEFS) $@

# worst setup path from each queue's ready input and the hold buffers in its fan-out
ready-paths: $(BUILD_DIR)/6_final.def $(BUILD_DIR)/6_final_slow.spef
	$(CHECK_OPENROAD) scripts/ready_paths.tcl

# sign-off support checks
# Each check reads the flow's results as they are and never starts the flow. It
# prints one PASS or FAIL line, and its log goes to the checks folder.

CHECKS_DIR = $(BUILD_DIR)/checks
CHECK = scripts/run_check.sh
FINAL = $(BUILD_DIR)/6_final
SCAN_REPORT = $(BUILD_DIR)/4_place_scan_chains.rpt
CHECK_FLOORPLAN_DEF = $(BUILD_DIR)/2_floorplan.def
XCHECK_BENCH = tb/reset_xcheck.sv
VT_STAGES = 4_place 5_cts 6_route 6_recover 6_final

NLDM = $(PLATFORM_DIR)/lib/NLDM
SLOW_LIBERTY = $(foreach vt,RVT LVT,$(foreach group,AO INVBUF OA SIMPLE,\
  $(wildcard $(NLDM)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz)) $(NLDM)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
  $(NLDM)/fakeram7_128x64.lib $(NLDM)/fakeregfile_128x64.lib

KIT_CELL_MODELS = $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v))
LVT_CELL_MODELS = $(CHECKS_DIR)/cells/lvt_cells.v
NETLIST_MODELS = $(KIT_CELL_MODELS) $(LVT_CELL_MODELS) $(wildcard models/*.v)

.PHONY: checks equiv equiv-bad scan-chains scan-sim scan-sim-bad xcheck xcheck-rtl xcheck-netlist xcheck-bad \
  clock-report clock-report-slow clock-report-fast vt-all gds-vt check-routed

checks: equiv scan-sim xcheck clock-report vt-all check-routed check-views check-pins check-spares

# The kit has models of its RVT cells only. The LVT cells behave alike, so their
# models are the RVT ones renamed, less the primitives that the RVT files define.
$(LVT_CELL_MODELS): $(KIT_CELL_MODELS)
	mkdir -p $(dir $@)
	awk '/^[ \t]*primitive /{skip = 1} !skip {print} /^[ \t]*endprimitive/{skip = 0}' $^ \
	  | sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' > $@

# equivalence of the final netlist with the RTL, scan_en low and scan_out left out
EQUIV_ENV = env EQUIV_LIBERTY="$(SLOW_LIBERTY)" EQUIV_STAGES=$(EQUIV_STAGES)

equiv:
	@$(CHECK) equiv $(CHECKS_DIR)/equiv.log --need $(FINAL).v --need $(EQUIV_STAGES) -- \
	  $(EQUIV_ENV) $(EQUIV) $(FINAL).v $(CHECKS_DIR)/equiv

# The inverter between the s_axi_bvalid register and its port, which also feeds
# that register's next state, made a buffer must be found.
equiv-bad:
	@mkdir -p $(CHECKS_DIR)/equiv_bad
	@python3 scripts/change_gate.py $(FINAL).v s_axi_bvalid $(CHECKS_DIR)/equiv_bad/changed.v
	@! cmp -s $(FINAL).v $(CHECKS_DIR)/equiv_bad/changed.v
	@$(CHECK) equiv-bad $(CHECKS_DIR)/equiv_bad.log --status 1 --need $(FINAL).v -- \
	  $(EQUIV_ENV) $(EQUIV) $(CHECKS_DIR)/equiv_bad/changed.v $(CHECKS_DIR)/equiv_bad

# scan chains of the final layout against the stitch report, then a shift through each
scan-chains:
	@$(CHECK) scan-chains $(CHECKS_DIR)/scan_chains.log --need $(FINAL).def --need $(SCAN_REPORT) \
	  --expect "the report matches" -- \
	  env CHAIN_DESIGN=$(FINAL).def CHAIN_REPORT=$(SCAN_REPORT) $(OPENROAD) scripts/scan_chain_match.tcl

scan-sim: scan-chains $(LVT_CELL_MODELS)
	@$(CHECK) scan-sim $(CHECKS_DIR)/scan_sim.log --need $(FINAL).v --need $(SCAN_REPORT) \
	  --expect "scan shift: all 16 chains pass" -- \
	  $(call simulate_netlist,scan_shift_sim,scripts/scan_shift_sim.v $(FINAL).v $(NETLIST_MODELS) +chains=$(SCAN_REPORT))

# chain 0 one flop longer in the report must fail
scan-sim-bad: $(LVT_CELL_MODELS)
	@mkdir -p $(CHECKS_DIR)/scan_bad
	@awk '$$1 == "0" {$$3 = $$3 + 1} {print}' $(SCAN_REPORT) > $(CHECKS_DIR)/scan_bad/chains.rpt
	@! cmp -s $(SCAN_REPORT) $(CHECKS_DIR)/scan_bad/chains.rpt
	@$(CHECK) scan-sim-bad $(CHECKS_DIR)/scan_sim_bad.log --status nonzero --need $(FINAL).v \
	  --expect "1 chains fail" -- \
	  $(call simulate_netlist,scan_shift_sim,scripts/scan_shift_sim.v $(FINAL).v $(NETLIST_MODELS) +chains=$(CHECKS_DIR)/scan_bad/chains.rpt)

# control outputs known from reset on, on the RTL and the final netlist
XCHECK_PASS = reset xcheck: no control output unknown

xcheck: xcheck-rtl xcheck-netlist

xcheck-rtl:
	@$(CHECK) xcheck-rtl $(CHECKS_DIR)/xcheck_rtl.log --expect "$(XCHECK_PASS)" -- \
	  $(call simulate,reset_xcheck,$(STDCELL_MODELS) $(wildcard models/*.v) $(RTL_FILES) $(XCHECK_BENCH))

xcheck-netlist: $(LVT_CELL_MODELS)
	@$(CHECK) xcheck-netlist $(CHECKS_DIR)/xcheck_netlist.log --need $(FINAL).v --expect "$(XCHECK_PASS)" -- \
	  $(call simulate_netlist,reset_xcheck,$(FINAL).v $(NETLIST_MODELS) $(XCHECK_BENCH))

# s_axi_bvalid without its reset must be seen unknown
xcheck-bad:
	@mkdir -p $(CHECKS_DIR)/xcheck_bad
	@sed '0,/^\( *\)s_axi_bvalid <= 1.b0;/s//\1s_axi_bvalid <= s_axi_bvalid;/' rtl/ifu_csr.v \
	  > $(CHECKS_DIR)/xcheck_bad/ifu_csr.v
	@! cmp -s rtl/ifu_csr.v $(CHECKS_DIR)/xcheck_bad/ifu_csr.v
	@$(CHECK) xcheck-bad $(CHECKS_DIR)/xcheck_bad.log --status nonzero --expect "s_axi_bvalid is x" -- \
	  $(call simulate,reset_xcheck,$(STDCELL_MODELS) $(wildcard models/*.v) \
	  $(filter-out rtl/ifu_csr.v,$(RTL_FILES)) $(CHECKS_DIR)/xcheck_bad/ifu_csr.v tb/reset_xcheck.sv)

# clock arrival and skew of the routed design, one session for each corner
clock-report:
	@$(MAKE) --no-print-directory -j 2 clock-report-slow clock-report-fast
	@grep -h "^corner\|^clock report\|ps from the mean" $(CHECKS_DIR)/clock_slow.rpt $(CHECKS_DIR)/clock_fast.rpt

clock-report-slow clock-report-fast: clock-report-%:
	@rm -f $(CHECKS_DIR)/clock_$*.rpt
	@$(CHECK) clock-report-$* $(CHECKS_DIR)/clock_$*.log --need $(FINAL).def --need $(FINAL)_$*.spef \
	  --expect "clock report: corner $* written" -- \
	  env CLOCK_CORNER=$* CLOCK_DESIGN=$(FINAL).def CLOCK_SPEF=$(FINAL)_$*.spef CLOCK_REPORT=$(CHECKS_DIR)/clock_$*.rpt \
	  $(OPENROAD) scripts/clock_report.tcl

# threshold mix of every layout stage and of the GDS
vt-all: $(addprefix vt-stage-,$(VT_STAGES)) gds-vt

vt-stage-%:
	@$(CHECK) vt-$* $(CHECKS_DIR)/vt_$*.log --need $(BUILD_DIR)/$*.def --expect "rvt share" -- \
	  env VT_DESIGN=$(BUILD_DIR)/$*.def VT_STAGE=$* VT_REPORT=$(CHECKS_DIR)/vt_mix_$*.rpt $(OPENROAD) scripts/vt_mix.tcl

gds-vt:
	@$(CHECK) gds-vt $(CHECKS_DIR)/gds_vt.log --need $(FINAL).gds --expect "PASS, no SLVT cell" -- \
	  python3 scripts/gds_no_slvt.py $(FINAL).gds

# floorplan, reserved M7 tracks and routing layers on the routed design
check-routed:
	@$(CHECK) check-routed $(CHECKS_DIR)/check_routed.log --need $(FINAL).def --need $(CHECK_FLOORPLAN_DEF) -- \
	  env CHECK_DESIGN=$(FINAL).def CHECK_FLOORPLAN=$(CHECK_FLOORPLAN_DEF) $(OPENROAD) scripts/check_floorplan.tcl
	@grep "^PASS\|^FAIL" $(CHECKS_DIR)/check_routed.log
