# orthoclase-sed build

include tools/tools.mk

BUILD := build/flow
export FLOW_BUILD := $(BUILD)

RTL := rtl/sed_pkg.sv $(filter-out rtl/sed_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SETTINGS := flow/settings.tcl flow/corner_rules.py flow/regions.tcl constraints/flow.sdc
HOOK_FILES := $(wildcard $(FLOW_HOOKS)/*.tcl)

# Run a stage only when the content of its inputs has changed
# $(1) stage, $(2) inputs, $(3) output, $(4) command
define stage
	@mkdir -p $(BUILD)
	@hash=$$(sha256sum $(2) | sha256sum | cut -c1-64); \
	if [ -f $(3) ] && [ -f $(BUILD)/$(1).hash ] && [ "$$(cat $(BUILD)/$(1).hash)" = "$$hash" ]; then \
		echo "$(1): inputs unchanged, skipped"; \
	else \
		echo "$(1): running, log in $(BUILD)/$(1).log"; \
		rm -f $(BUILD)/$(1).hash; \
		start=$$(date +%s); \
		$(4) > $(BUILD)/$(1).log 2>&1 || { tail -n 30 $(BUILD)/$(1).log; echo "$(1): failed"; exit 1; }; \
		echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
		echo $$hash > $(BUILD)/$(1).hash; \
	fi
endef

.PHONY: flow synth floorplan scan pdn place cts grt droute eco supply_relief test_hold final views gds picture check-floorplan check-logs check-route check-droute early equivalence signoff

# Synthesis through the detailed route and the repair on it at full size, with the floorplan, log and
# route checks
flow: check-floorplan check-logs check-route check-droute

synth:
	$(call stage,synth,$(RTL) tools/synth.tcl constraints/flow.sdc,$(BUILD)/synth.v,$(SYNTHESIZE) $(BUILD))

floorplan: synth
	$(call stage,floorplan,$(BUILD)/synth.v flow/floorplan.tcl $(SETTINGS),$(BUILD)/floorplan.odb,$(LAYOUT) flow/floorplan.tcl)

scan: floorplan
	$(call stage,scan,$(BUILD)/floorplan.odb flow/scan_swap.tcl $(SETTINGS),$(BUILD)/scan.odb,$(LAYOUT) flow/scan_swap.tcl)

pdn: scan
	$(call stage,pdn,$(BUILD)/scan.odb flow/pdn.tcl $(SETTINGS),$(BUILD)/pdn.odb,$(LAYOUT) flow/pdn.tcl)

place: pdn
	$(call stage,place,$(BUILD)/pdn.odb flow/place.tcl flow/scan_stitch.tcl flow/reset_tree.tcl $(HOOK_FILES) $(SETTINGS),$(BUILD)/place.odb,$(LAYOUT) flow/place.tcl)

cts: place
	$(call stage,cts,$(BUILD)/place.odb flow/cts.tcl flow/hooks.tcl $(HOOK_FILES) $(SETTINGS),$(BUILD)/cts.odb,$(LAYOUT) flow/cts.tcl)

grt: cts
	$(call stage,grt,$(BUILD)/cts.odb flow/grt.tcl flow/hooks.tcl $(HOOK_FILES) $(SETTINGS),$(BUILD)/grt.odb,$(LAYOUT) flow/grt.tcl)

droute: grt
	$(call stage,droute,$(BUILD)/grt.odb flow/droute.tcl flow/hooks.tcl $(HOOK_FILES) $(SETTINGS),$(BUILD)/route.odb,$(LAYOUT) flow/droute.tcl)

eco: droute
	$(call stage,eco,$(BUILD)/route.odb flow/eco.tcl flow/hooks.tcl $(HOOK_FILES) $(SETTINGS),$(BUILD)/eco.odb,$(LAYOUT) flow/eco.tcl)

supply_relief: eco
	$(call stage,supply_relief,$(BUILD)/eco.odb flow/shift_power.tcl flow/supply_relief.tcl flow/hooks.tcl $(HOOK_FILES) constraints/shift.sdc $(SETTINGS),$(BUILD)/supply_relief.odb,{ $(LAYOUT) flow/shift_power.tcl && $(LAYOUT) flow/supply_relief.tcl; })

test_hold: supply_relief
	$(call stage,test_hold,$(BUILD)/supply_relief.odb flow/test_hold.tcl flow/hooks.tcl $(HOOK_FILES) constraints/capture.sdc $(SETTINGS),$(BUILD)/test_hold.odb,$(LAYOUT) flow/test_hold.tcl)

final: test_hold
	$(call stage,final,$(BUILD)/test_hold.odb flow/final.tcl flow/hooks.tcl $(HOOK_FILES) $(SETTINGS),$(BUILD)/final.def,$(LAYOUT) flow/final.tcl)

PYTHON_EXE ?= python3
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
GDS_LEFS := $(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef \
	$(KIT_REF)/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef \
	$(PLATFORM)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef $(PLATFORM)/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef
GDS_CELLS := $(KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
	$(KIT_REF)/sg13g2_sram/gds/RM_IHPSG13_2P_512x32_c2_bm_bist.gds \
	$(PLATFORM)/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds $(PLATFORM)/gds/RM_IHPSG13_1P_64x64_c2_bm_bist.gds

# Hand-off views: abstract LEF and netlist, and for each corner a SPEF, a timing model and the
# constraints of every mode with the port delays as numbers
VIEW_CORNERS := slow typ fast
VIEW_MODES := func mbist shift capture
VIEW_INPUTS = $(BUILD)/final.odb flow/views.tcl flow/hooks.tcl $(HOOK_FILES) $(addprefix constraints/,$(addsuffix .sdc,$(VIEW_MODES))) $(SETTINGS)
# Run the sessions of one corner: extraction first, then each mode's constraints, then the model
view_sessions = (VIEW_CORNER=$(1) VIEW_TASK=extract $(LAYOUT) flow/views.tcl \
	&& for mode in $(VIEW_MODES); do VIEW_CORNER=$(1) VIEW_TASK=sdc VIEW_MODE=$$mode $(LAYOUT) flow/views.tcl || exit 1; done \
	&& VIEW_CORNER=$(1) VIEW_TASK=model $(LAYOUT) flow/views.tcl)

views: final
	$(call stage,views_slow,$(VIEW_INPUTS),$(BUILD)/views/orthoclase_sed_slow.lib,$(call view_sessions,slow))
	$(call stage,views_typ,$(VIEW_INPUTS),$(BUILD)/views/orthoclase_sed_typ.lib,$(call view_sessions,typ))
	$(call stage,views_fast,$(VIEW_INPUTS),$(BUILD)/views/orthoclase_sed_fast.lib,$(call view_sessions,fast))
	@echo "Hand-off views written:"; grep -h '^Wrote ' $(BUILD)/views_slow.log $(BUILD)/views_typ.log $(BUILD)/views_fast.log | sed 's/^Wrote /  /'

# Timing model against flat timing of the routed layout, at each corner, on the views that make views wrote
.PHONY: model-check
model-check:
	@status=0; for corner in $(VIEW_CORNERS); do \
		echo "model check, $$corner corner: flat timing, log in $(BUILD)/model_check_$$corner.log"; \
		MODEL_CORNER=$$corner $(LAYOUT) scripts/model_check.tcl > $(BUILD)/model_check_$$corner.log 2>&1 \
			|| { tail -n 20 $(BUILD)/model_check_$$corner.log; echo "flat timing failed"; status=1; continue; }; \
		python3 scripts/model_check.py $(BUILD)/views/orthoclase_sed_$$corner.lib $(BUILD)/model_check_$$corner.csv \
			> $(BUILD)/model_check_$$corner.rpt || status=1; \
		tail -n 1 $(BUILD)/model_check_$$corner.rpt; \
	done; exit $$status

gds: final
	$(call stage,gds,$(BUILD)/final.def scripts/def_to_gds.py,$(BUILD)/final.gds,$(PYTHON_EXE) scripts/def_to_gds.py $(BUILD)/final.def $(BUILD)/final.gds --lyt $(PLATFORM)/sg13g2.lyt $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --cells ,$(GDS_CELLS)))

# Layout picture from the routed DEF, with the cells coloured by unit, the macros and the clock trunks,
# named after the run that made the layout (make picture RUN=NAME); runs/layout.png is written here
picture: final
	$(PYTHON_EXE) scripts/layout_picture.py $(BUILD)/final.def runs/layout.png --run "$(RUN)" $(addprefix --lef ,$(GDS_LEFS))

# A routed stage's database as DEF and netlist (make stage-def STAGE=eco), for a picture or a check of a
# layout whose later stages have not ended
.PHONY: stage-def stage-picture
stage-def:
	STAGE=$(STAGE) $(LAYOUT) scripts/stage_def.tcl

stage-picture: stage-def
	$(PYTHON_EXE) scripts/layout_picture.py $(BUILD)/$(STAGE).def runs/layout.png --run "$(RUN)" $(addprefix --lef ,$(GDS_LEFS))

check-floorplan: place
	python3 scripts/floorplan_check.py $(BUILD)/place.def $(BUILD)/floorplan.rpt flow/settings.tcl

check-logs: final
	$(CHECK_LOGS) $(BUILD) floorplan scan pdn place cts grt droute eco supply_relief test_hold final

check-route: grt
	python3 scripts/route_check.py $(BUILD)/grt_congestion_repair.rpt $(BUILD)/grt.log signoff/pending

check-droute: final
	python3 scripts/droute_check.py $(BUILD)/eco_drc.rpt $(BUILD)/eco.log signoff/pending
	python3 scripts/droute_check.py $(BUILD)/supply_relief_drc.rpt $(BUILD)/supply_relief.log signoff/pending
	python3 scripts/droute_check.py $(BUILD)/test_hold_drc.rpt $(BUILD)/test_hold.log signoff/pending capture_slack
	python3 scripts/droute_check.py $(BUILD)/test_hold_drc.rpt $(BUILD)/final.log signoff/pending

# Gate-level checks, on the latest layout netlist
NETLIST ?= $(or $(wildcard $(BUILD)/final.v),$(wildcard $(BUILD)/route.v),$(wildcard $(BUILD)/place.v),$(BUILD)/final.v)

.PHONY: scan-sim reset-xcheck

scan-sim:
	python3 scripts/scan_shift/scan_enable_proof.py $(NETLIST)
	python3 scripts/scan_shift/scan_shift.py $(NETLIST) --stitch-report $(BUILD)/scan_chains.rpt

reset-xcheck:
	python3 scripts/reset_xcheck/reset_xcheck.py $(NETLIST)

# Physical checks that sign-off does not make, on the latest layout database
.PHONY: idle-power ir-drop hold-area clock-tree physical-checks

idle-power:
	LAYOUT="$(LAYOUT)" scripts/idle_power.sh

ir-drop: idle-power
	LAYOUT="$(LAYOUT)" scripts/power/ir_check.sh

hold-area:
	$(LAYOUT) scripts/hold_area.tcl

clock-tree:
	LAYOUT="$(LAYOUT)" scripts/clock_tree_check.sh

physical-checks: idle-power ir-drop hold-area clock-tree

# Idle power with the bench's activity simulated on the routed netlist; the workload run alone takes
# over an hour, so this stands apart from the physical checks
PWR_GATE_OUT ?= build/pwr_gate
.PHONY: idle-power-gate
idle-power-gate:
	LAYOUT="$(LAYOUT)" PWR_OUT=$(PWR_GATE_OUT) scripts/idle_power_gate.sh

# The power checks write to PWR_OUT; give it together with BUILD to check a copy of a layout
PWR_OUT ?= build/pwr
export PWR_OUT

# IR drop pictures of each rail from the ir-drop check's voltages, named after the run that made the
# layout (make ir-maps RUN=NAME)
.PHONY: ir-maps
ir-maps:
	$(PYTHON_EXE) scripts/ir_picture.py $(PWR_OUT) runs --run "$(RUN)"

# Pin and supply tap tables of the integration notes; doc/integration_tables.rst is written here
.PHONY: integration-tables
integration-tables:
	python3 scripts/integration_tables.py $(BUILD)/final.def signoff/supply_taps.toml --run "$(RUN)" --out doc/integration_tables.rst

# Equivalence of the routed netlist with the RTL, scan held off
equivalence: final
	$(EQUIVALENCE) $(BUILD)/final.v signoff/pending

# Full sign-off from a clean checkout: layout to GDS, the sign-off command in every mode, and the
# project's own checks
# The sign-off command runs first; the project's own checks then all run (make -k), and the target
# fails when the command fails or any own check fails.
SIGNOFF_JOBS ?= 8
# Extra options of the sign-off command, such as --record after a change that moves the figures
SIGNOFF_ARGS ?=

signoff: gds views
	status=0; signoff run signoff/orthoclase_sed.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out build/signoff || status=1; \
	$(MAKE) -k scan-sim reset-xcheck physical-checks model-check || status=1; \
	exit $$status

# The release bars on the same layout; every open item fails them
.PHONY: release
release: gds views
	signoff run signoff/orthoclase_sed.toml -j $(SIGNOFF_JOBS) --release --out build/signoff_release

# Early sign-off on the placed layout
early: place
	signoff run signoff/orthoclase_sed.toml --early $(BUILD)/place.def --out build/signoff_early

# Verification

.PHONY: bench model-test cases signoff-bench ci

bench:
	scripts/run_bench.sh

model-test:
	python3 -m pytest -q tests/model

cases:
	python3 model/make_cases.py

signoff-bench:
	signoff run signoff/orthoclase_sed.toml --only lock,design,bench,mutants,coverage --out build/signoff_bench

# Continuous integration: model, bench sign-off, the flow at full size through detailed routing and the
# repairs on the routed database with their checks, early sign-off, and the gate-level checks and
# equivalence on the routed netlist
ci: model-test signoff-bench flow early scan-sim reset-xcheck equivalence
