# orthoclase-sed build

include tools/tools.mk

BUILD := build/flow
export FLOW_BUILD := $(BUILD)

RTL := rtl/sed_pkg.sv $(filter-out rtl/sed_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SETTINGS := flow/settings.tcl constraints/flow.sdc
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

.PHONY: flow synth floorplan scan pdn place cts grt droute final check-floorplan check-logs early

# Synthesis through placement at full size, with the floorplan and log checks
flow: check-floorplan check-logs

synth:
	$(call stage,synth,$(RTL) tools/synth.tcl constraints/flow.sdc,$(BUILD)/synth.v,$(SYNTHESIZE) $(BUILD))

floorplan: synth
	$(call stage,floorplan,$(BUILD)/synth.v flow/floorplan.tcl $(SETTINGS),$(BUILD)/floorplan.odb,$(LAYOUT) flow/floorplan.tcl)

scan: floorplan
	$(call stage,scan,$(BUILD)/floorplan.odb flow/scan_swap.tcl $(SETTINGS),$(BUILD)/scan.odb,$(LAYOUT) flow/scan_swap.tcl)

pdn: scan
	$(call stage,pdn,$(BUILD)/scan.odb flow/pdn.tcl $(SETTINGS),$(BUILD)/pdn.odb,$(LAYOUT) flow/pdn.tcl)

place: pdn
	$(call stage,place,$(BUILD)/pdn.odb flow/place.tcl flow/scan_stitch.tcl $(SETTINGS),$(BUILD)/place.odb,$(LAYOUT) flow/place.tcl)

cts: place
	$(call stage,cts,$(BUILD)/place.odb flow/cts.tcl flow/hooks.tcl $(HOOK_FILES) $(SETTINGS),$(BUILD)/cts.odb,$(LAYOUT) flow/cts.tcl)

grt: cts
	$(call stage,grt,$(BUILD)/cts.odb flow/grt.tcl flow/hooks.tcl $(HOOK_FILES) $(SETTINGS),$(BUILD)/grt.odb,$(LAYOUT) flow/grt.tcl)

droute: grt
	$(call stage,droute,$(BUILD)/grt.odb flow/droute.tcl flow/hooks.tcl $(HOOK_FILES) $(SETTINGS),$(BUILD)/route.odb,$(LAYOUT) flow/droute.tcl)

final: droute
	$(call stage,final,$(BUILD)/route.odb flow/final.tcl $(SETTINGS),$(BUILD)/final.def,$(LAYOUT) flow/final.tcl)

check-floorplan: place
	python3 scripts/floorplan_check.py $(BUILD)/place.def $(BUILD)/floorplan.rpt flow/settings.tcl

check-logs: place
	$(CHECK_LOGS) $(BUILD)

# Gate-level checks, on the routed netlist when there is one, else on the placed one
NETLIST ?= $(or $(wildcard $(BUILD)/final.v),$(wildcard $(BUILD)/place.v),$(BUILD)/final.v)

.PHONY: scan-sim reset-xcheck

scan-sim:
	python3 scripts/scan_shift/scan_shift.py $(NETLIST) --stitch-report $(BUILD)/scan_chains.rpt

reset-xcheck:
	python3 scripts/reset_xcheck/reset_xcheck.py $(NETLIST)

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
	signoff run signoff/orthoclase_sed.toml --only lock,design,bench,mutants --out build/signoff_bench

# Continuous integration: model, bench sign-off, flow at full size and early sign-off
ci: model-test signoff-bench flow early
