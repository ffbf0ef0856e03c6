# Metal-only changes on the released layout, included by the Makefile.
# make eco ECO=eco/NAME.txt builds build/muskie_sync_eco_NAME from the start named by the release record.

# Record of the release that the change starts from. runs/release_record.toml is the latest release's,
# and each earlier release keeps its own, such as runs/release_record_1.1.toml.
RELEASE_RECORD ?= runs/release_record.toml
ECO_NAME = $(basename $(notdir $(ECO)))
ECO_BUILD ?= build/$(TOP)_eco_$(ECO_NAME)
ECO_START ?= $(ECO_BUILD)/start
ECO_LOGS = $(ECO_BUILD)/logs
ECO_REPORTS = $(ECO_BUILD)/reports
ECO_FILL_LAYERS := Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1
KIT_LAYERS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp

record_field = $(shell $(PYTHON_EXE) flow/eco_start.py --record $(RELEASE_RECORD) --field $(1))
ECO_START_THREADS ?= $(call record_field,threads)
tool_version_args = --version synthesis="$$($(synth_version))" --version router="$$($(pnr_version))" \
	--version klayout="$$($(PYTHON_EXE) -c 'import klayout; print(klayout.__version__)')"
KIT_FILES := $(shell echo 'source $(SETTINGS); puts [concat $$tech_lef $$cell_lef $$ram_lefs $$slow_cell_lib \
	$$fast_cell_lib $$ram_slow_libs $$ram_fast_libs $$rc_file $$cell_gds $$ram_gds \
	$$platform_dir/sg13g2.map $$platform_dir/sg13g2.lyt]' | tclsh)

# Seconds of a step, printed with its name
timed = start=$$(date +%s); $(2) || exit 1; echo "$(1): $$(( $$(date +%s) - start )) s"

.PHONY: eco-changes-given eco eco-start eco-route eco-splice eco-gds check-base-layers check-base-layers-bad eco-start-bad \
	eco-antenna-bad eco-netlist-only eco-source eco-synth eco-design eco-design-bad eco-signoff release-record eco-checks-bad ci-base-layers \
	eco-splice-only eco-keepouts-bad eco-route-only eco-long-route eco-scratch-bad

eco-changes-given:
	@[ -n "$(ECO)" ] && [ -f "$(ECO)" ] || { echo "eco: give the change list, ECO=eco/NAME.txt"; exit 1; }
	@mkdir -p $(ECO_LOGS) $(ECO_REPORTS)

# Release record of a build: make release-record RELEASE_BUILD=... RELEASE=1.0 RELEASE_COMMIT=...
# RELEASE_THREADS=8
release-record:
	@[ -n "$(RELEASE_BUILD)" ] && [ -n "$(RELEASE)" ] && [ -n "$(RELEASE_COMMIT)" ] && [ -n "$(RELEASE_THREADS)" ] \
		|| { echo "release-record: give RELEASE_BUILD, RELEASE, RELEASE_COMMIT and RELEASE_THREADS"; exit 1; }
	$(PYTHON_EXE) scripts/release_record.py --build $(RELEASE_BUILD) --release $(RELEASE) \
		--commit $(RELEASE_COMMIT) --threads $(RELEASE_THREADS) $(tool_version_args) \
		$(foreach file,$(KIT_FILES),--kit-file $(file)) -o $(RELEASE_RECORD)

# Start: the release rebuilt from its commit at its thread count, unless ECO_START names a folder
# that holds one. Make variables of this call are kept from the rebuild.
eco-start: eco-changes-given
ifeq ($(origin ECO_START),command line)
	@[ -f $(ECO_START)/final.gds ] || { echo "eco start: no final.gds in $(ECO_START)"; exit 1; }
else
	@if [ ! -f $(ECO_START)/final.gds ]; then \
		commit=$(call record_field,commit); \
		echo "eco start: rebuilding $$commit at $(ECO_START_THREADS) threads in $(ECO_START)"; \
		rm -rf $(ECO_BUILD)/start_source $(ECO_START) && mkdir -p $(ECO_BUILD)/start_source && \
		git archive $$commit | tar -x -C $(ECO_BUILD)/start_source && \
		start=$$(date +%s) && \
		env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL make -C $(ECO_BUILD)/start_source gds \
			THREADS=$(ECO_START_THREADS) BUILD=$(abspath $(ECO_START)) > $(ECO_LOGS)/start_build.log 2>&1 \
			|| { tail -20 $(ECO_LOGS)/start_build.log; exit 1; }; \
		echo "eco start: rebuilt in $$(( $$(date +%s) - start )) s"; \
	fi
endif
	$(PYTHON_EXE) flow/eco_start.py --record $(RELEASE_RECORD) --start $(ECO_START) $(tool_version_args)

# Edits and routing of the listed nets, every other net held: $(1) start DEF, $(2) log
eco_route_run = ECO_START_DEF=$(1) ECO_CHANGES_TCL=$(ECO_BUILD)/changes.tcl ECO_SCRATCH_DEF=$(ECO_BUILD)/scratch.def \
	ECO_NETS_FILE=$(ECO_BUILD)/nets.txt ECO_KEEPOUTS_FILE=$(ECO_BUILD)/keepouts.txt REPORTS=$(ECO_REPORTS) \
	$(call pnr_run,flow/eco_route.tcl,$(2))

eco-route: eco-start
	$(PYTHON_EXE) flow/eco_changes.py $(ECO) --tcl $(ECO_BUILD)/changes.tcl
	@$(call timed,eco-route,$(call eco_route_run,$(ECO_START)/final.def,$(ECO_LOGS)/eco_route.log))
	@grep "^eco route: " $(ECO_LOGS)/eco_route.log

# The new wiring in a copy of the start DEF, its checks and its netlist
eco-splice: eco-route
	@$(call timed,eco-splice,$(PYTHON_EXE) flow/eco_splice.py --start $(ECO_START)/final.def \
		--scratch $(ECO_BUILD)/scratch.def --nets $(ECO_BUILD)/nets.txt --keepouts $(ECO_BUILD)/keepouts.txt \
		-o $(ECO_BUILD)/final.def)
	@$(call timed,eco-netlist,ECO_DEF=$(ECO_BUILD)/final.def ECO_NETS_FILE=$(ECO_BUILD)/nets.txt \
		ECO_NETLIST=$(ECO_BUILD)/final.v REPORTS=$(ECO_REPORTS) \
		$(call pnr_run,flow/eco_netlist.tcl,$(ECO_LOGS)/eco_netlist.log))
	@grep "^eco netlist: " $(ECO_LOGS)/eco_netlist.log

# GDS with new metal fill and the released Activ fill
eco-gds: eco-splice
	@$(call timed,eco-gds merge,$(PYTHON_EXE) flow/gds.py --def $(ECO_BUILD)/final.def $(GDS_ARGS) --banned-layer 134 \
		-o $(ECO_BUILD)/10_unfilled.gds > $(ECO_LOGS)/gds.log 2>&1 || { cat $(ECO_LOGS)/gds.log; exit 1; })
	@$(call timed,eco-gds metal fill,$(PYTHON_EXE) flow/fill.py --input $(ECO_BUILD)/10_unfilled.gds \
		--output $(ECO_BUILD)/11_metal_fill.gds --top $(TOP) --threads $(THREADS) --layers $(ECO_FILL_LAYERS) \
		> $(ECO_LOGS)/fill.log 2>&1 || { cat $(ECO_LOGS)/fill.log; exit 1; })
	@$(call timed,eco-gds Activ fill,$(PYTHON_EXE) flow/eco_gds.py --released $(ECO_START)/final.gds \
		--input $(ECO_BUILD)/11_metal_fill.gds --top $(TOP) -o $(ECO_BUILD)/final.gds)

eco: eco-gds
	@$(MAKE) --no-print-directory check-base-layers ECO=$(ECO) ECO_BUILD=$(ECO_BUILD) ECO_START=$(ECO_START)

# A functional change: the release's RTL synthesized anew with the change's defines, as the
# reference of the equivalence check, and a design file that names that RTL with the same defines
# and the bench's own (ECO_BENCH_DEFINES). The RTL and its synthesis come from the release's commit,
# because the tree may hold a later release's RTL.
ECO_DEFINES ?=
ECO_BENCH_DEFINES ?=
ECO_SIGNOFF_CONFIG ?= signoff/$(TOP)_eco.toml
ECO_SOURCE ?= $(ECO_BUILD)/start_source
eco-source: eco-changes-given
	@if [ ! -f $(ECO_SOURCE)/design.json ]; then \
		commit=$(call record_field,commit); \
		echo "eco source: $$commit in $(ECO_SOURCE)"; \
		rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE) && git archive $$commit | tar -x -C $(ECO_SOURCE); \
	fi

eco-synth: eco-source
	@[ -n "$(ECO_DEFINES)" ] || { echo "eco-synth: give the RTL defines of the change, ECO_DEFINES=NAME=VALUE"; exit 1; }
	env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL make --no-print-directory -C $(ECO_SOURCE) synth \
		THREADS=$(THREADS) BUILD=$(abspath $(ECO_BUILD)) DEFINES="$(ECO_DEFINES)"
	$(MAKE) --no-print-directory eco-design

ECO_RTL_OF ?= $(ECO_SOURCE)/design.json
eco-design:
	@mkdir -p $(ECO_BUILD)
	$(PYTHON_EXE) flow/eco_design.py design.json $(foreach define,$(ECO_DEFINES),"$(define)") \
		$(foreach define,$(ECO_BENCH_DEFINES),--bench "$(define)") --rtl-of $(ECO_RTL_OF) \
		-o $(ECO_BUILD)/design.json

# A release design file that names an RTL file missing from the release's tree must stop the stage
eco-design-bad:
	@mkdir -p $(ECO_LOGS)
	$(call expect_failure,eco-design ECO_DEFINES=MUSKIE_REVISION=8\'h31 ECO_BUILD=$(ECO_BUILD)_design_bad \
		ECO_RTL_OF=tests/cases/eco_design_bad.json,$(ECO_LOGS)/eco_design_bad.log,"absent_unit.v not found")

# The whole stage and its sign-off, with the release's own constraints from start_source;
# SIGNOFF_ONLY=frozen,routing narrows the run, and SIGNOFF_ARGS=--record writes the change's
# figures into runs/signoff.csv on its first run
eco-signoff: eco eco-source $(if $(ECO_DEFINES),eco-synth)
	signoff run $(ECO_SIGNOFF_CONFIG) -D build=$(ECO_BUILD) $(if $(ECO_DEFINES),-D design=$(ECO_BUILD)/design.json) \
		$(if $(SIGNOFF_ONLY),--only $(SIGNOFF_ONLY)) -j $(THREADS) --out $(ECO_BUILD)/signoff $(SIGNOFF_ARGS)

# Layers below Metal1, fill included, of the start and the changed GDS
BASE_LAYERS_START ?= $(ECO_START)/final.gds
BASE_LAYERS_GDS ?= $(ECO_BUILD)/final.gds
check-base-layers:
	@$(call timed,check-base-layers,$(PYTHON_EXE) scripts/check_base_layers.py --kit-layers $(KIT_LAYERS) \
		--top $(TOP) $(BASE_LAYERS_START) $(BASE_LAYERS_GDS))

check-base-layers-bad:
	@mkdir -p $(ECO_LOGS)
	$(PYTHON_EXE) tests/cases/base_layers_bad.py $(ECO_BUILD)/final.gds $(ECO_BUILD)/base_layers_bad.gds $(TOP)
	$(call expect_failure,check-base-layers ECO_BUILD=$(ECO_BUILD) ECO_START=$(ECO_START) \
		BASE_LAYERS_GDS=$(ECO_BUILD)/base_layers_bad.gds,$(ECO_LOGS)/check_base_layers_bad.log,"Activ.filler 1/22 differs" "1 of")

# CI: the comparison on the routed block's GDS with its Activ fill alone, against itself, and the bad
# case with one fill piece moved, which must fail
CI_BASE_GDS := $(BUILD)/ci_base_layers.gds
$(CI_BASE_GDS): $(BUILD)/10_unfilled.gds flow/fill.py
	$(PYTHON_EXE) flow/fill.py --input $(BUILD)/10_unfilled.gds --output $@ --top $(TOP) --threads $(THREADS) \
		--layers Activ > $(LOGS)/ci_base_layers_fill.log 2>&1 || { cat $(LOGS)/ci_base_layers_fill.log; exit 1; }

ci-base-layers: $(CI_BASE_GDS)
	@$(call timed,check-base-layers,$(PYTHON_EXE) scripts/check_base_layers.py --kit-layers $(KIT_LAYERS) \
		--top $(TOP) $(CI_BASE_GDS) $(CI_BASE_GDS))
	$(PYTHON_EXE) tests/cases/base_layers_bad.py $(CI_BASE_GDS) $(BUILD)/ci_base_layers_bad.gds $(TOP)
	$(call expect_failure,check-base-layers BASE_LAYERS_START=$(CI_BASE_GDS) \
		BASE_LAYERS_GDS=$(BUILD)/ci_base_layers_bad.gds,$(LOGS)/ci_base_layers_bad.log,"Activ.filler 1/22 differs" "1 of")

# A record whose digests are not those of the start must stop the stage
eco-start-bad:
	$(call expect_failure,eco-start ECO=$(ECO) ECO_BUILD=$(ECO_BUILD) ECO_START=$(ECO_START) \
		RELEASE_RECORD=tests/cases/release_record_bad.toml,$(ECO_LOGS)/eco_start_bad.log,"digest mismatch" "No edit was made")

# A bare stub on a rerouted net that nothing drives must fail the antenna check of new wiring, and
# the routing and open checks of the spliced DEF, since it crosses other nets and ends nowhere
ECO_ANTENNA_BAD_BUILD ?= $(ECO_BUILD)_antenna_bad
eco-antenna-bad:
	@mkdir -p $(ECO_LOGS)
	$(MAKE) --no-print-directory eco-splice ECO=tests/cases/eco_antenna_bad.txt ECO_BUILD=$(ECO_ANTENNA_BAD_BUILD) \
		ECO_START=$(ECO_START) > $(ECO_LOGS)/eco_antenna_bad_route.log 2>&1 \
		|| { tail $(ECO_LOGS)/eco_antenna_bad_route.log; exit 1; }
	$(PYTHON_EXE) tests/cases/eco_antenna_bad.py $(ECO_ANTENNA_BAD_BUILD)/final.def eco_floating \
		$(ECO_ANTENNA_BAD_BUILD)/antenna_bad.def
	$(call expect_failure,eco-netlist-only ECO_BUILD=$(ECO_ANTENNA_BAD_BUILD) \
		ECO_DEF=$(ECO_ANTENNA_BAD_BUILD)/antenna_bad.def,$(ECO_LOGS)/eco_antenna_bad.log,\
		"antenna faults on the new wiring of eco_floating" "routing violations" "opens or dead ends")

# The route step alone, on a start DEF that no release record checks
ECO_START_DEF ?= $(ECO_START)/final.def
eco-route-only: eco-changes-given
	$(PYTHON_EXE) flow/eco_changes.py $(ECO) --tcl $(ECO_BUILD)/changes.tcl
	@$(call eco_route_run,$(ECO_START_DEF),$(ECO_LOGS)/eco_route_only.log)
	@grep "^eco route: " $(ECO_LOGS)/eco_route_only.log

# On release 1.2 the stage once routed this case with two Metal3 shorts against released patches
# that the scratch session did not hold. It must route clean, and the spliced DEF pass its checks.
ECO_LONG_ROUTE_BUILD ?= $(ECO_BUILD)_long_route
eco-long-route:
	@mkdir -p $(ECO_LOGS)
	$(MAKE) --no-print-directory eco-splice ECO=tests/cases/eco_long_route.txt ECO_BUILD=$(ECO_LONG_ROUTE_BUILD) \
		ECO_START=$(ECO_START) > $(ECO_LOGS)/eco_long_route.log 2>&1 \
		|| { tail $(ECO_LOGS)/eco_long_route.log; echo "eco-long-route: FAIL (log $(ECO_LOGS)/eco_long_route.log)"; exit 1; }
	@grep "^eco route: \|^eco splice: \|^eco netlist: " $(ECO_LOGS)/eco_long_route.log
	@grep -q "^eco route: 0 routing violations in the scratch session" $(ECO_LOGS)/eco_long_route.log \
		&& grep -q "^eco netlist: 0 routing violations, 0 opens" $(ECO_LOGS)/eco_long_route.log \
		|| { echo "eco-long-route: FAIL, no clean route or no clean splice"; exit 1; }
	@echo "eco-long-route: PASS, routed clean of the released nets (log $(ECO_LOGS)/eco_long_route.log)"

# Released wiring that the scratch session does not hold as released must stop the route step. The
# bad start is the released DEF less the RECT patches of its nets.
ECO_SCRATCH_BAD_BUILD ?= $(ECO_BUILD)_scratch_bad
eco-scratch-bad:
	@mkdir -p $(ECO_LOGS) $(ECO_SCRATCH_BAD_BUILD)
	$(PYTHON_EXE) tests/cases/eco_scratch_bad.py $(ECO_START)/final.def $(ECO_SCRATCH_BAD_BUILD)/start_bad.def
	$(call expect_failure,eco-route-only ECO=tests/cases/eco_long_route.txt ECO_BUILD=$(ECO_SCRATCH_BAD_BUILD) \
		ECO_START_DEF=$(ECO_SCRATCH_BAD_BUILD)/start_bad.def,$(ECO_LOGS)/eco_scratch_bad.log,\
		"routing violations in the scratch session" "on held nets only")

# The checks of the spliced DEF alone, on ECO_DEF
ECO_DEF ?= $(ECO_BUILD)/final.def
eco-netlist-only:
	ECO_DEF=$(ECO_DEF) ECO_NETS_FILE=$(ECO_BUILD)/nets.txt ECO_NETLIST=$(ECO_BUILD)/netlist_only.v \
		REPORTS=$(ECO_REPORTS) $(call pnr_run,flow/eco_netlist.tcl,$(ECO_LOGS)/eco_netlist_only.log)

# A keep-out that the routing did not take away must stop the splice. The splice runs alone on the
# scratch DEF of the stage's last routing.
ECO_REMOVED_KEEPOUTS ?= $(ECO_BUILD)/keepouts.txt
eco-splice-only:
	$(PYTHON_EXE) flow/eco_splice.py --start $(ECO_START)/final.def --scratch $(ECO_BUILD)/scratch.def \
		--nets $(ECO_BUILD)/nets.txt --keepouts $(ECO_REMOVED_KEEPOUTS) -o $(ECO_BUILD)/splice_only.def

eco-keepouts-bad:
	@mkdir -p $(ECO_LOGS)
	$(call expect_failure,eco-splice-only ECO_BUILD=$(ECO_BUILD) ECO_START=$(ECO_START) \
		ECO_REMOVED_KEEPOUTS=tests/cases/eco_keepouts_bad.txt,$(ECO_LOGS)/eco_keepouts_bad.log,"is not in the start DEF")

eco-checks-bad: eco-start-bad check-base-layers-bad eco-antenna-bad eco-keepouts-bad eco-scratch-bad eco-design-bad
