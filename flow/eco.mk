# Metal-only changes on the released layout, included by the Makefile.
# make eco ECO=eco/NAME.txt builds build/TOP_eco_NAME from the start named by the release record. The
# product is that of DESIGN, which must be the design file that the record names.

# Record of the release that the change starts from. Each release keeps its own, such as
# runs/release_record_3.0.toml.
RELEASE_RECORD ?= runs/release_record_3.1.toml
ECO_NAME = $(basename $(notdir $(ECO)))
ECO_BUILD ?= $(if $(CHANGED_LAYOUT),$(CHANGED_LAYOUT),build/$(TOP)_eco_$(ECO_NAME))
ECO_START ?= $(ECO_BUILD)/start
ECO_LOGS = $(ECO_BUILD)/logs
ECO_REPORTS = $(ECO_BUILD)/reports
ECO_FILL_LAYERS := Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1
KIT_LAYERS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp

record_field = $(shell $(PYTHON_EXE) flow/eco_start.py --record $(RELEASE_RECORD) --field $(1))
tool_version_args = --version synthesis="$$($(synth_version))" --version router="$$($(pnr_version))" \
	--version klayout="$$($(PYTHON_EXE) -c 'import klayout; print(klayout.__version__)')"
KIT_FILES := $(shell echo 'source $(SETTINGS); puts [concat $$tech_lef $$cell_lef $$ram_lefs $$slow_cell_lib \
	$$fast_cell_lib $$ram_slow_libs $$ram_fast_libs $$rc_file $$cell_gds $$ram_gds \
	$$platform_dir/sg13g2.map $$platform_dir/sg13g2.lyt]' | tclsh)

# Seconds of a step, printed with its name
timed = start=$$(date +%s); $(2) || exit 1; echo "$(1): $$(( $$(date +%s) - start )) s"

.PHONY: eco-picture eco-changes-given eco eco-start eco-route eco-splice eco-gds check-base-layers check-base-layers-bad eco-start-bad \
	eco-antenna-bad eco-netlist-only eco-source eco-synth eco-design eco-design-bad eco-signoff release-record eco-checks-bad ci-base-layers \
	eco-splice-only eco-keepouts-bad eco-route-only eco-long-route eco-scratch-bad eco-signoff-only eco-release-record \
	release-start-check release-start-check-bad eco-patches-bad eco-bench-data-bad eco-record-design-bad

eco-changes-given:
	@[ -n "$(ECO)" ] && [ -f "$(ECO)" ] || { echo "eco: give the change list, ECO=eco/NAME.txt"; exit 1; }
	@mkdir -p $(ECO_LOGS) $(ECO_REPORTS)

# Release record of a build: make release-record RELEASE_BUILD=... RELEASE=1.0 RELEASE_COMMIT=...
# RELEASE_THREADS=8, with DESIGN=... for a derivative
release-record:
	@[ -n "$(RELEASE_BUILD)" ] && [ -n "$(RELEASE)" ] && [ -n "$(RELEASE_COMMIT)" ] && [ -n "$(RELEASE_THREADS)" ] \
		|| { echo "release-record: give RELEASE_BUILD, RELEASE, RELEASE_COMMIT and RELEASE_THREADS"; exit 1; }
	$(PYTHON_EXE) scripts/release_record.py --build $(RELEASE_BUILD) --release $(RELEASE) \
		--commit $(RELEASE_COMMIT) --threads $(RELEASE_THREADS) --design $(DESIGN) $(tool_version_args) \
		$(foreach file,$(KIT_FILES),--kit-file $(file)) -o $(RELEASE_RECORD)

# Start: the release rebuilt from its commit at its thread count, unless ECO_START names a folder
# that holds one. The start of a metal-only release is its base release rebuilt from the base's record
# and changed by the stage of the recorded commit; ECO_BASE_START may name a folder with that base
# rebuilt already. Make variables of this call are kept from the rebuild.
start_rebuild_args = --rebuild --source $(1)/start_source --log $(2) $(if $(ECO_BASE_START),--base-start $(ECO_BASE_START))

# A start given elsewhere is linked as the build's start, where the sign-off's frozen check and the
# metal-only record look for it.
eco-start: eco-changes-given
ifeq ($(origin ECO_START),command line)
	@[ -f $(ECO_START)/final.gds ] || { echo "eco start: no final.gds in $(ECO_START)"; exit 1; }
	$(PYTHON_EXE) flow/eco_start.py --record $(RELEASE_RECORD) --start $(ECO_START) --design $(DESIGN) $(tool_version_args)
	@if [ "$(abspath $(ECO_START))" != "$(abspath $(ECO_BUILD)/start)" ]; then \
		if [ -e $(ECO_BUILD)/start ] && [ ! -L $(ECO_BUILD)/start ]; then \
			echo "eco start: $(ECO_BUILD)/start is a folder of its own, not $(ECO_START)"; exit 1; fi; \
		ln -sfn $(abspath $(ECO_START)) $(ECO_BUILD)/start; fi
else
	$(PYTHON_EXE) flow/eco_start.py --record $(RELEASE_RECORD) --start $(ECO_START) --design $(DESIGN) \
		$(if $(wildcard $(ECO_START)/final.gds),,$(call start_rebuild_args,$(ECO_BUILD),$(ECO_LOGS)/start_build.log)) \
		$(tool_version_args)
endif

# A record of another product must stop the stage before the start is read
eco-record-design-bad: eco-changes-given
	$(call expect_failure,eco-start ECO=$(ECO) ECO_BUILD=$(ECO_BUILD)_design_mismatch ECO_START=$(ECO_START) \
		DESIGN=$(if $(filter design.json,$(DESIGN)),$(DERIVATIVE),design.json),$(ECO_LOGS)/eco_record_design_bad.log,\
		"was built from $(DESIGN)" "No edit was made")

# The release's layout rebuilt once, afresh, from its record and checked against its digests:
# make release-start-check RELEASE_RECORD=runs/release_record_3.1.toml
START_CHECK_BUILD ?= build/$(TOP)_start_check
release-start-check:
	@mkdir -p $(START_CHECK_BUILD)
	@if $(PYTHON_EXE) flow/eco_start.py --record $(RELEASE_RECORD) --start $(START_CHECK_BUILD)/start \
		$(call start_rebuild_args,$(START_CHECK_BUILD),$(START_CHECK_BUILD)/start_build.log) $(tool_version_args); \
	then echo "release-start-check: PASS, $(RELEASE_RECORD)"; \
	else echo "release-start-check: FAIL, $(RELEASE_RECORD) (log $(START_CHECK_BUILD)/start_build.log)"; exit 1; fi

# A metal-only record whose final.gds digest is not that of its change must fail. The base is the
# start of the change build, which the bad record's base matches.
release-start-check-bad: eco-changes-given
	$(call expect_failure,release-start-check RELEASE_RECORD=tests/cases/r31_release_record_bad.toml \
		START_CHECK_BUILD=$(ECO_BUILD)_start_check_bad ECO_BASE_START=$(ECO_START),$(ECO_LOGS)/release_start_check_bad.log,\
		"final.gds has sha256" "digest mismatch" "No edit was made" "release-start-check: FAIL")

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

# A change of function beyond the defines comes as patches to the release's tree (ECO_PATCHES, applied
# with patch -p1 in order) in a source of its own, change_source, whose RTL and bench the sign-off
# judges; start_source stays the release as it is. A change to a metal-only release lists that
# release's patches first.
ECO_PATCHES ?=
ECO_SOURCE ?= $(ECO_BUILD)/$(if $(strip $(ECO_PATCHES)),change_source,start_source)
PLAIN_SOURCE = $(if $(strip $(ECO_PATCHES)),$(ECO_BUILD)/start_source,$(ECO_SOURCE))
PATCHES_APPLIED = $(ECO_SOURCE).patches

eco-source: eco-changes-given
	@if [ ! -f $(PLAIN_SOURCE)/design.json ]; then \
		commit=$(call record_field,commit); \
		echo "eco source: $$commit in $(PLAIN_SOURCE)"; \
		rm -rf $(PLAIN_SOURCE) && mkdir -p $(PLAIN_SOURCE) && git archive $$commit | tar -x -C $(PLAIN_SOURCE); \
	fi
ifneq ($(strip $(ECO_PATCHES)),)
	@commit=$(call record_field,commit); \
	{ echo "$$commit"; sha256sum $(ECO_PATCHES); } > $(PATCHES_APPLIED).next || exit 1; \
	if [ -f $(ECO_SOURCE)/design.json ] && cmp -s $(PATCHES_APPLIED).next $(PATCHES_APPLIED); then \
		rm $(PATCHES_APPLIED).next; exit 0; fi; \
	rm -rf $(ECO_SOURCE) $(ECO_SOURCE).partial $(PATCHES_APPLIED) && mkdir -p $(ECO_SOURCE).partial && \
	git archive $$commit | tar -x -C $(ECO_SOURCE).partial || exit 1; \
	for patch in $(ECO_PATCHES); do \
		patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO_SOURCE).partial < $$patch \
			> $(ECO_LOGS)/patch.log 2>&1 || { cat $(ECO_LOGS)/patch.log; \
			echo "eco source: $$patch does not apply to $$commit"; exit 1; }; \
		echo "eco source: $$patch applied"; \
	done; \
	mv $(ECO_SOURCE).partial $(ECO_SOURCE) && mv $(PATCHES_APPLIED).next $(PATCHES_APPLIED) \
		&& echo "eco source: $$commit patched in $(ECO_SOURCE)"
endif

# A patch made against the changed decoder, which release 3.0 lacks, must stop the stage
eco-patches-bad:
	@mkdir -p $(ECO_LOGS)
	$(call expect_failure,eco-source ECO=$(ECO) ECO_BUILD=$(ECO_BUILD)_patches_bad \
		ECO_PATCHES=tests/cases/r31_patch_bad.patch,$(ECO_LOGS)/eco_patches_bad.log,\
		"Hunk #1 FAILED" "r31_patch_bad.patch does not apply")

eco-synth: eco-source
	@[ -n "$(ECO_DEFINES)" ] || { echo "eco-synth: give the RTL defines of the change, ECO_DEFINES=NAME=VALUE"; exit 1; }
	env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL make --no-print-directory -C $(ECO_SOURCE) synth \
		DESIGN=$(DESIGN) THREADS=$(THREADS) BUILD=$(abspath $(ECO_BUILD)) DEFINES="$(ECO_DEFINES)"
	$(MAKE) --no-print-directory eco-design

ECO_RTL_OF ?= $(ECO_SOURCE)/$(DESIGN)
ECO_DESIGN_BASE ?= $(DESIGN)
# ECO_TREE_SIGNOFF=1: the sign-off runs in the release's own tree (flow/releases.mk), with a design
# file of its own, so this one names the RTL and defines for the own checks and keeps the base's bench.
ECO_TREE_SIGNOFF ?=
eco-design:
	@mkdir -p $(ECO_BUILD)
	$(PYTHON_EXE) flow/eco_design.py $(ECO_DESIGN_BASE) $(foreach define,$(ECO_DEFINES),"$(define)") \
		$(foreach define,$(ECO_BENCH_DEFINES),--bench "$(define)") --rtl-of $(ECO_RTL_OF) --root $(ECO_SOURCE) \
		$(if $(and $(strip $(ECO_PATCHES)),$(if $(ECO_TREE_SIGNOFF),,yes)),--bench-of $(ECO_SOURCE)/$(DESIGN)) \
		-o $(ECO_BUILD)/design.json

# A patch that changes a run's data in the change source alone must stop the design file, because
# the bench reads its data from the project's root
eco-bench-data-bad:
	@mkdir -p $(ECO_LOGS)
	$(call expect_failure,eco-source eco-design ECO=$(ECO) ECO_BUILD=$(ECO_BUILD)_data_bad ECO_DEFINES=MUSKIE_REVISION=8\'h42 \
		ECO_PATCHES=tests/cases/r31_bench_data_bad.patch,$(ECO_LOGS)/eco_bench_data_bad.log,\
		"core_reset/params.hex differs" "reads its data from the project's root")

# A release design file that names an RTL file missing from the release's tree must stop the stage
eco-design-bad:
	@mkdir -p $(ECO_LOGS)
	$(call expect_failure,eco-design ECO_DEFINES=MUSKIE_REVISION=8\'h31 ECO_BUILD=$(ECO_BUILD)_design_bad \
		ECO_RTL_OF=tests/cases/eco_design_bad.json,$(ECO_LOGS)/eco_design_bad.log,"absent_unit.v not found")

# The whole stage and its sign-off, with the release's own constraints from start_source;
# SIGNOFF_ONLY=frozen,routing narrows the run, and SIGNOFF_ARGS=--record writes the change's
# figures into runs/signoff.csv on its first run. eco-signoff-only signs off the stage's last build.
eco-signoff: eco
	@$(MAKE) --no-print-directory eco-signoff-only

eco-signoff-only: eco-source $(if $(ECO_DEFINES),eco-synth)
	signoff run $(ECO_SIGNOFF_CONFIG) -D build=$(ECO_BUILD) $(if $(ECO_DEFINES),-D design=$(ECO_BUILD)/design.json) \
		$(if $(SIGNOFF_ONLY),--only $(SIGNOFF_ONLY)) -j $(THREADS) --out $(ECO_BUILD)/signoff $(SIGNOFF_ARGS)

# Release record of a metal-only release, from the stage's build and the variables it was built with:
# make eco-release-record ECO=... ECO_PATCHES=... RELEASE=3.1 RELEASE_COMMIT=... at the stage's THREADS
RELEASE_RECORD_OUTPUT ?= runs/release_record.toml
eco-release-record: eco-changes-given
	@[ -n "$(RELEASE)" ] && [ -n "$(RELEASE_COMMIT)" ] \
		|| { echo "eco-release-record: give RELEASE and RELEASE_COMMIT"; exit 1; }
	$(PYTHON_EXE) scripts/release_record.py --build $(ECO_BUILD) --release $(RELEASE) --commit $(RELEASE_COMMIT) \
		--threads $(THREADS) --design $(DESIGN) --base $(RELEASE_RECORD) --change $(ECO) \
		$(foreach patch,$(ECO_PATCHES),--patch $(patch)) \
		$(foreach define,$(ECO_DEFINES),--define "$(define)") $(foreach define,$(ECO_BENCH_DEFINES),--bench-define "$(define)") \
		$(tool_version_args) $(foreach file,$(KIT_FILES),--kit-file $(file)) -o $(RELEASE_RECORD_OUTPUT)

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

eco-checks-bad: eco-start-bad check-base-layers-bad eco-antenna-bad eco-keepouts-bad eco-scratch-bad eco-design-bad \
	eco-patches-bad eco-bench-data-bad release-start-check-bad eco-record-design-bad

# Picture of the changed layout with the change's nets highlighted. Highlights are drawn only with
# the viewer running, offscreen here.
ECO_PICTURE ?= $(ECO_BUILD)/eco_nets.png
eco-picture:
	@[ -f $(ECO_BUILD)/final.def ] && [ -f $(ECO_BUILD)/nets.txt ] || { echo "eco-picture: FAIL, no change build in $(ECO_BUILD)"; exit 1; }
	DEF=$(ECO_BUILD)/final.def ECO_NETS_FILE=$(ECO_BUILD)/nets.txt PICTURE=$(ECO_PICTURE) QT_QPA_PLATFORM=offscreen \
		openroad -threads $(THREADS) -no_splash -gui flow/eco_picture.tcl > $(ECO_LOGS)/eco_picture.log 2>&1 \
		|| { tail $(ECO_LOGS)/eco_picture.log; exit 1; }
	@grep "^eco picture" $(ECO_LOGS)/eco_picture.log
	@[ -s $(ECO_PICTURE) ] || { echo "eco-picture: FAIL, no picture written"; exit 1; }
