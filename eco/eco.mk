# Bitplane ECO: the patched RTL, its bench, its synthesis, the change on the routed layout, its
# equivalence and its sign-off

ECO_BUILD := build/eco
ECO_PATCH ?= eco/vc1_bitplane_reuse.patch
ECO_RTL_FILES = $(patsubst rtl/%,$(ECO_BUILD)/rtl/%,$(RTL))
ECO_EXTRA_RUNS := +test=bitplanes
ECO_SYNTH := $(ECO_BUILD)/synth
ECO_LAYOUT := $(ECO_BUILD)/layout
ECO_SLOW_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# Run an ECO step only when the content of its inputs has changed
# $(1) folder, $(2) step, $(3) inputs, $(4) output, $(5) command
define eco_stage
	@mkdir -p $(1)
	@hash=$$(sha256sum $(3) | sha256sum | cut -c1-64); \
	if [ -f $(4) ] && [ -f $(1)/$(2).hash ] && [ "$$(cat $(1)/$(2).hash)" = "$$hash" ]; then \
		echo "$(2): inputs unchanged, skipped"; \
	else \
		echo "$(2): running, log in $(1)/$(2).log"; \
		rm -f $(1)/$(2).hash; \
		start=$$(date +%s); \
		$(5) > $(1)/$(2).log 2>&1 || { tail -n 30 $(1)/$(2).log; echo "$(2): failed"; exit 1; }; \
		echo "$(2): done in $$(( $$(date +%s) - start )) s"; \
		echo $$hash > $(1)/$(2).hash; \
	fi
endef

.PHONY: eco-rtl eco-bench eco-synth eco-layout eco-equivalence eco-checks eco-signoff

# Patched copy of the frozen RTL, and a design description that names it and has its bench run the
# bitplane case after the VC-1 error case, in one run, so that sign-off runs it on the RTL and on both
# netlists (sign-off allows at most 12 bench runs, and the design's bench has 12)
eco-rtl:
	@if [ -z "$(ECO_RTL_FILES)" ]; then echo "eco-rtl: RTL is not set; include eco/eco.mk from the Makefile"; exit 1; fi
	@echo "eco-rtl: copying rtl/ to $(ECO_BUILD)/rtl"
	@rm -rf $(ECO_BUILD)/rtl
	@mkdir -p $(ECO_BUILD)
	@cp -r rtl $(ECO_BUILD)/rtl

# Apply the patch with no fuzz and no offset, because either means that the frozen RTL has moved
	@echo "eco-rtl: applying $(ECO_PATCH)"
	@patch --directory=$(ECO_BUILD) --strip=1 --batch --forward --fuzz=0 --no-backup-if-mismatch \
		--reject-file=- --input=$(abspath $(ECO_PATCH)) > $(ECO_BUILD)/patch.log 2>&1 \
		|| { cat $(ECO_BUILD)/patch.log; echo "eco-rtl: the patch does not apply"; exit 1; }
	@cat $(ECO_BUILD)/patch.log
	@if grep -q -i -e offset -e fuzz $(ECO_BUILD)/patch.log; then \
		echo "eco-rtl: the patch applies only with an offset or fuzz"; exit 1; \
	fi
	@python3 -c 'import json, sys; d = json.load(open("design.json")); \
		d["files"] = [f.replace("rtl/", sys.argv[1] + "/rtl/", 1) for f in d["files"]]; \
		d["inc"] = [i.replace("rtl", sys.argv[1] + "/rtl", 1) if i == "rtl" else i for i in d["inc"]]; \
		runs = d["bench"]["plusargs"]; at = runs.index("+test=errors_vc1"); runs[at] = "+test=errors_vc1_bitplanes"; \
		json.dump(d, open(sys.argv[1] + "/design.json", "w"), indent=2)' $(ECO_BUILD)
	@echo "eco-rtl: $(ECO_BUILD)/design.json names the patched RTL and runs test=errors_vc1_bitplanes for test=errors_vc1"

eco-bench: eco-rtl
# Run the bench's default runs and the bitplane run on the copy
# The default runs are read from the bench script so that the list follows it.
	@block=$$(sed -n '/^default_runs=(/,/^)/p' scripts/run_bench.sh | sed '1d;$$d' | grep -v '^[[:space:]]*$$'); \
	runs=$$(printf '%s\n' "$$block" | sed -n 's/^[[:space:]]*"\(+[^"]*\)"[[:space:]]*$$/\1/p'); \
	count=$$(printf '%s' "$$runs" | grep -c .); \
	if [ -z "$$runs" ] || [ "$$count" -ne "$$(printf '%s\n' "$$block" | wc -l)" ]; then \
		echo "eco-bench: cannot read the default runs of scripts/run_bench.sh"; exit 1; \
	fi; \
	echo "eco-bench: $$count default runs and $(ECO_EXTRA_RUNS) on the patched copy, logs in $(ECO_BUILD)/bench"; \
	RTL_FILES="$(ECO_RTL_FILES)" BENCH_BUILD=$(ECO_BUILD)/bench \
		BENCH_RUNS="$$(printf '%s\n%s' "$$runs" "$(ECO_EXTRA_RUNS)")" scripts/run_bench.sh

# Synthesis of the patched RTL, run from a folder that holds the patched sources under rtl/
eco-synth: eco-rtl
	$(call eco_stage,$(ECO_SYNTH),synth,$(ECO_RTL_FILES) tools/synth.tcl constraints/flow.sdc,$(ECO_SYNTH)/synth.v,\
		( rm -rf $(ECO_BUILD)/root && mkdir -p $(ECO_BUILD)/root/tools \
		&& cp -r $(ECO_BUILD)/rtl $(ECO_BUILD)/root/rtl && cp -r constraints $(ECO_BUILD)/root/constraints \
		&& cp tools/synth.tcl $(ECO_BUILD)/root/tools/ && cd $(ECO_BUILD)/root && $(SYNTHESIZE) $(abspath $(ECO_SYNTH)) ))

# The change on the routed layout of the frozen design: the edit list, the layout step and the GDS
ECO_LAYOUT_INPUTS = $(BUILD)/final.v $(BUILD)/final.odb eco/bitplane_edits.py eco/bitplane_layout.tcl \
	flow/hooks.tcl flow/regions.tcl $(HOOK_FILES) $(SETTINGS)
eco-layout: final
	$(call eco_stage,$(ECO_LAYOUT),bitplane,$(ECO_LAYOUT_INPUTS),$(ECO_LAYOUT)/final.def,\
		{ python3 eco/bitplane_edits.py $(BUILD)/final.v $(ECO_SLOW_LIB) $(ECO_LAYOUT)/edits.tcl $(ECO_LAYOUT)/edits.v \
		&& FLOW_BUILD=$(ECO_LAYOUT) ECO_START=$(BUILD)/final.odb ECO_EDITS=$(ECO_LAYOUT)/edits.tcl $(LAYOUT) eco/bitplane_layout.tcl; })
	$(call eco_stage,$(ECO_LAYOUT),gds,$(ECO_LAYOUT)/final.def scripts/def_to_gds.py,$(ECO_LAYOUT)/final.gds,\
		$(PYTHON_EXE) scripts/def_to_gds.py $(ECO_LAYOUT)/final.def $(ECO_LAYOUT)/final.gds --lyt $(PLATFORM)/sg13g2.lyt $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --cells ,$(GDS_CELLS)))
# The log check reads the ECO's log and the constraint report of placement, which the ECO leaves as it
# was; the ECO's own constraint report must equal the start's, so that no endpoint becomes unconstrained
	cp $(BUILD)/place_setup.rpt $(ECO_LAYOUT)/place_setup.rpt
	$(CHECK_LOGS) $(ECO_LAYOUT) bitplane
	@cmp $(BUILD)/final_setup.rpt $(ECO_LAYOUT)/final_setup.rpt \
		|| { echo "eco-layout: the constraint report differs from the start's"; exit 1; }
	@echo "eco-layout: constraint report equal to the start's"
# The flow's own reading of setup on the patched layout is held to a pending row of its own
	python3 scripts/droute_check.py $(ECO_LAYOUT)/bitplane_drc.rpt $(ECO_LAYOUT)/bitplane.log signoff/pending eco_routed_slack
# The ECO leaves the scan chains as they were stitched and the power grid with its feed points as they
# were built, so the scan and IR checks read the start's stitch report and supply taps
	cp $(BUILD)/scan_chains.rpt $(ECO_LAYOUT)/scan_chains.rpt
	cp $(BUILD)/supply_taps.toml $(ECO_LAYOUT)/supply_taps.toml

# Equivalence of the patched layout's netlist with the patched RTL, through its synthesis
eco-equivalence: eco-synth eco-layout
	EQUIVALENCE_DESIGN=$(ECO_BUILD)/design.json EQUIVALENCE_DIR=$(ECO_BUILD)/equivalence \
		$(EQUIVALENCE) $(ECO_LAYOUT)/final.v signoff/pending $(ECO_SYNTH)

# The project's own gate-level and physical checks on the patched layout
eco-checks: eco-layout
	$(MAKE) -k BUILD=$(ECO_LAYOUT) PWR_OUT=build/pwr_eco scan-sim reset-xcheck physical-checks

# Sign-off of the patched layout, with the limits of the design and the frozen start
eco-signoff: eco-rtl eco-synth eco-layout
	signoff run signoff/orthoclase_sed_bitplane.toml -j $(SIGNOFF_JOBS) --out build/signoff_bitplane

# Hand-off views of the patched layout, each corner in sessions of its own, and the timing model
# against flat timing of the patched layout
eco_view_sessions = (FLOW_BUILD=$(ECO_LAYOUT) VIEW_CORNER=$(1) VIEW_TASK=extract $(LAYOUT) flow/views.tcl \
	&& for mode in $(VIEW_MODES); do FLOW_BUILD=$(ECO_LAYOUT) VIEW_CORNER=$(1) VIEW_TASK=sdc VIEW_MODE=$$mode $(LAYOUT) flow/views.tcl || exit 1; done \
	&& FLOW_BUILD=$(ECO_LAYOUT) VIEW_CORNER=$(1) VIEW_TASK=model $(LAYOUT) flow/views.tcl)
ECO_VIEW_INPUTS = $(ECO_LAYOUT)/final.odb flow/views.tcl flow/hooks.tcl $(HOOK_FILES) $(addprefix constraints/,$(addsuffix .sdc,$(VIEW_MODES))) $(SETTINGS)
.PHONY: eco-views eco-model-check eco-release
eco-views: eco-layout
	$(call eco_stage,$(ECO_LAYOUT),views_slow,$(ECO_VIEW_INPUTS),$(ECO_LAYOUT)/views/orthoclase_sed_slow.lib,$(call eco_view_sessions,slow))
	$(call eco_stage,$(ECO_LAYOUT),views_typ,$(ECO_VIEW_INPUTS),$(ECO_LAYOUT)/views/orthoclase_sed_typ.lib,$(call eco_view_sessions,typ))
	$(call eco_stage,$(ECO_LAYOUT),views_fast,$(ECO_VIEW_INPUTS),$(ECO_LAYOUT)/views/orthoclase_sed_fast.lib,$(call eco_view_sessions,fast))
	@echo "Hand-off views of the patched layout written:"; grep -h '^Wrote ' $(ECO_LAYOUT)/views_slow.log $(ECO_LAYOUT)/views_typ.log $(ECO_LAYOUT)/views_fast.log | sed 's/^Wrote /  /'

eco-model-check: eco-views
	$(MAKE) BUILD=$(ECO_LAYOUT) model-check

# The release bars on the patched layout
eco-release: eco-rtl eco-synth eco-layout
	signoff run signoff/orthoclase_sed_bitplane.toml -j $(SIGNOFF_JOBS) --release --out build/signoff_bitplane_release

# Layout picture of the patched layout (make eco-picture RUN=NAME); runs/layout.png is written here
.PHONY: eco-picture
eco-picture: eco-layout
	$(PYTHON_EXE) scripts/layout_picture.py $(ECO_LAYOUT)/final.def runs/layout.png --run "$(RUN)" $(addprefix --lef ,$(GDS_LEFS))
