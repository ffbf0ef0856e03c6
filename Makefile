# muskie_sync build: synthesis, layout to GDS, sign-off, and the checks of CI

# Product. Its design file names the top, the RTL files, the defines and the RAMs. design.json is
# the main product, muskie_sync; a derivative builds into build/TOP with its own design file, as in
# make gds DESIGN=designs/muskie_sync_512.json
DESIGN ?= design.json
PYTHON_EXE ?= python3
design_field = $(shell $(PYTHON_EXE) scripts/design_field.py $(DESIGN) $(1))
TOP := $(call design_field,top)
ifeq ($(TOP),)
$(error no top module in $(DESIGN))
endif
THREADS ?= 8

# The layout scripts take the product's top and RAMs from these (flow/settings.tcl)
export DESIGN_TOP := $(TOP)
export DESIGN_MACROS := $(call design_field,macros)

# Releases 3.0 and 3.1 are built and signed off from release 3.0's commit (flow/releases.mk).
RELEASE31_BUILD := build/muskie_sync_r31
RELEASE31_CONFIG := signoff/muskie_sync_r31.toml

# CHANGED_LAYOUT=build/muskie_sync_r31 points the checks, views and runs below at the build of a
# metal-only change, judged with its own configuration and design file. The flow's rules that would
# route the block again in that folder are left out.
CHANGED_CONFIG ?= $(RELEASE31_CONFIG)
ifdef CHANGED_LAYOUT
BUILD := $(CHANGED_LAYOUT)
CONFIG := $(CHANGED_CONFIG)
DESIGN_ARGS := -D design=$(BUILD)/design.json
CHANGED_LIST ?= eco/release_3.1.txt
else
BUILD ?= build/$(TOP)
CONFIG := signoff/$(TOP).toml
DESIGN_ARGS :=
endif
STAMPS := $(BUILD)/stamps
REPORTS := $(BUILD)/reports
LOGS := $(BUILD)/logs

RTL_FILES := $(sort $(call design_field,files))
SDC_FUNC := constraints/muskie_sync_func.sdc
SDC_SHIFT := constraints/muskie_sync_shift.sdc
SETTINGS := flow/settings.tcl
PICTURE := doc/layout_placed.png
ROUTED_PICTURE := doc/layout_routed.png
# The documents show the main product; a derivative's pictures stay in its build folder
ifneq ($(DESIGN),design.json)
PICTURE := $(BUILD)/pictures/layout_placed.png
ROUTED_PICTURE := $(BUILD)/pictures/layout_routed.png
endif
.DEFAULT_GOAL := all

include tools/tools.mk
include scripts/checks.mk
include flow/eco.mk
include tests/patches.mk
include flow/releases.mk

# build/ is a link to a cache folder on the team's machines and absent in a clean checkout
$(shell if [ -L build ] && [ ! -d build/ ]; then mkdir -p "$$(readlink build)"; fi; \
	mkdir -p $(STAMPS) $(REPORTS) $(LOGS))

KIT_LIBS := $(shell echo 'source $(SETTINGS); puts [concat $$slow_cell_lib $$ram_slow_libs]' | tclsh)

export RESULTS := $(BUILD)
export REPORTS

# Content stamps. Each stage depends on a stamp that holds the digests of its inputs. The stamp is
# rewritten only when a digest changes, so a stage reruns on new content and not on new dates.
stamp = sha256sum $(filter-out FORCE,$^) > $@.next && \
	if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi

.PHONY: layer-density pin-table congestion-maps all synth floorplan power-sources check-power-sources check-power-sources-bad place path-classes gate-latency-case ram-latency-case gate-latency-bad congestion picture routed_picture cts route gds signoff signoff-product signoff-release decks power-corners views ci-flow equivalence early check-floorplan check-floorplan-bad unit unit-control bench-run unit-revision-bad bench-revision-bad revision-bad queue-full-bad ageing-pass-bad function ci ci-function ci-function-512 ci-unit ci-layout ci-views clean FORCE
FORCE:

all: place picture

# Synthesis. DEFINES holds RTL defines as NAME=VALUE words (MUSKIE_REVISION=8'h12), by default
# those of the design file. They go into a stamp of their own, so that synthesis reruns when they
# change.
DESIGN_DEFINES := $(call design_field,defines)
DEFINES ?= $(DESIGN_DEFINES)
ifneq ($(strip $(DEFINES)),)
$(file >$(STAMPS)/defines.next,$(DEFINES))
$(shell if cmp -s $(STAMPS)/defines.next $(STAMPS)/defines; then rm $(STAMPS)/defines.next; \
	else mv $(STAMPS)/defines.next $(STAMPS)/defines; fi)
endif
$(STAMPS)/synth: $(RTL_FILES) $(SDC_FUNC) $(SETTINGS) tools/synth.tcl $(if $(strip $(DEFINES)),$(STAMPS)/defines) FORCE
	@$(stamp)
$(BUILD)/synth.v: $(STAMPS)/synth
	rm -rf $(BUILD)/synth_stages
	$(call synth_run,$@,$(BUILD)/synth_stages,$(REPORTS),$(LOGS)/synth.log)
synth: $(BUILD)/synth.v

# Floorplan and power grid
$(STAMPS)/floorplan: $(BUILD)/synth.v flow/floorplan.tcl flow/pin_order.tcl flow/pin_positions.tcl $(SDC_FUNC) $(SETTINGS) FORCE
	@$(stamp)
$(BUILD)/1_floorplan.odb: $(STAMPS)/floorplan
	NETLIST=$(BUILD)/synth.v $(call pnr_run,flow/floorplan.tcl,$(LOGS)/floorplan.log)

$(STAMPS)/pdn: $(BUILD)/1_floorplan.odb flow/pdn.tcl $(SETTINGS) FORCE
	@$(stamp)
$(BUILD)/2_pdn.odb: $(STAMPS)/pdn
	$(call pnr_run,flow/pdn.tcl,$(LOGS)/pdn.log)
floorplan: $(BUILD)/2_pdn.odb

# Feed points of the sign-off's IR drop, where the chip's assumed TopMetal2 rails cross the block's
# TopMetal1 straps. power-sources renews the committed copy, and check-power-sources fails on a
# stale one.
POWER_TOML := signoff/$(TOP).power.toml
COMMITTED_POWER_TOML ?= $(POWER_TOML)

$(STAMPS)/power_sources: $(BUILD)/2_pdn.odb scripts/power_sources.tcl $(SETTINGS) FORCE
	@$(stamp)
$(BUILD)/$(TOP).power.toml: $(STAMPS)/power_sources
	POWER_SOURCES=$@ $(call pnr_run,scripts/power_sources.tcl,$(LOGS)/power_sources.log)
	@grep "^power_sources: " $(LOGS)/power_sources.log

power-sources: $(BUILD)/$(TOP).power.toml
	cp $< $(POWER_TOML)

check-power-sources: $(BUILD)/$(TOP).power.toml
	@if diff -u $(COMMITTED_POWER_TOML) $< > $(LOGS)/check_power_sources.diff; then \
		echo "check-power-sources: $(COMMITTED_POWER_TOML) matches the power grid"; \
	else cat $(LOGS)/check_power_sources.diff; \
		echo "check-power-sources: $(COMMITTED_POWER_TOML) differs from the power grid (make power-sources renews it)"; \
		exit 1; fi

check-power-sources-bad: $(BUILD)/$(TOP).power.toml
	@if $(MAKE) --no-print-directory check-power-sources COMMITTED_POWER_TOML=tests/cases/power_sources_bad.toml \
		> $(LOGS)/check_power_sources_bad.log 2>&1; then \
		echo "check-power-sources-bad: the stale copy passed"; exit 1; fi
	@grep -q "differs from the power grid" $(LOGS)/check_power_sources_bad.log \
		&& grep -qF '+    ["TopMetal1", 2178.28, 1425.0],' $(LOGS)/check_power_sources_bad.log \
		&& grep -qF '+    ["TopMetal1", 23.68, 1350.0],' $(LOGS)/check_power_sources_bad.log \
		&& echo "check-power-sources-bad: failed as expected"

# Scan flops, global placement, spares, scan chains
$(STAMPS)/scan_swap: $(BUILD)/2_pdn.odb flow/scan_swap.tcl $(SETTINGS) FORCE
	@$(stamp)
$(BUILD)/3_scan_swap.odb: $(STAMPS)/scan_swap
	$(call pnr_run,flow/scan_swap.tcl,$(LOGS)/scan_swap.log)

$(STAMPS)/global_place: $(BUILD)/3_scan_swap.odb flow/global_place.tcl flow/port_flops.tcl flow/gate_latency.tcl $(SDC_FUNC) $(SETTINGS) FORCE
	@$(stamp)
$(BUILD)/4_global_place.odb: $(STAMPS)/global_place
	$(call pnr_run,flow/global_place.tcl,$(LOGS)/global_place.log)

# Revision ties fixed beside the status register, and spare groups over the core
$(STAMPS)/spares: $(BUILD)/4_global_place.odb flow/spares.tcl flow/idle_outputs.tcl $(SETTINGS) FORCE
	@$(stamp)
$(BUILD)/4_spares.odb: $(STAMPS)/spares
	$(call pnr_run,flow/spares.tcl,$(LOGS)/spares.log)
	@grep "^spares: " $(LOGS)/spares.log

$(STAMPS)/scan_stitch: $(BUILD)/4_spares.odb flow/scan_stitch.tcl $(SETTINGS) FORCE
	@$(stamp)
$(BUILD)/5_scan_stitch.odb $(BUILD)/5_scan_stitch.v &: $(STAMPS)/scan_stitch
	$(call pnr_run,flow/scan_stitch.tcl,$(LOGS)/scan_stitch.log)

# Detailed placement and its timing at the slow corner, both modes
$(STAMPS)/detail_place: $(BUILD)/5_scan_stitch.odb flow/detail_place.tcl flow/gate_latency.tcl $(SDC_FUNC) \
	$(SETTINGS) FORCE
	@$(stamp)
$(BUILD)/6_detail_place.odb $(BUILD)/6_detail_place.def $(BUILD)/6_detail_place.v &: $(STAMPS)/detail_place
	$(call pnr_run,flow/detail_place.tcl,$(LOGS)/detail_place.log)

$(STAMPS)/timing: $(BUILD)/6_detail_place.odb flow/timing.tcl flow/gate_latency.tcl flow/gate_enable.tcl flow/ram_reads.tcl $(SDC_FUNC) \
	$(SDC_SHIFT) $(SETTINGS) FORCE
	@$(stamp)
$(REPORTS)/6_detail_place_func.setup.rpt $(REPORTS)/6_detail_place_shift.setup.rpt &: $(STAMPS)/timing
	STAGE=6_detail_place MODE=func $(call pnr_run,flow/timing.tcl,$(LOGS)/timing_func.log)
	STAGE=6_detail_place MODE=shift $(call pnr_run,flow/timing.tcl,$(LOGS)/timing_shift.log)
	@grep -h "^wns\|^tns\|^worst slack\|^gate enable\|^read group" $(LOGS)/timing_func.log $(LOGS)/timing_shift.log
place: $(REPORTS)/6_detail_place_func.setup.rpt

# Setup paths of func by class (units, ports, the history read group per RAM, the slot map read) at
# the three corners:
# PATH_STAGE=6_detail_place with ideal clocks on placement estimates, 7_cts with the tree, or 9_route
# with the tree and the routed parasitics
PATH_STAGE ?= 6_detail_place
path_clocks = $(if $(filter 6_% 5_% 4_%,$(PATH_STAGE)),ideal,propagated)
path_spef = $(if $(filter 9_route,$(PATH_STAGE)),$(BUILD)/9_route.spef)
path-classes: $(BUILD)/$(PATH_STAGE).odb
	@for corner in slow typ fast; do \
		RESULTS=$(BUILD) STAGE=$(PATH_STAGE) CORNER=$$corner CLOCKS=$(path_clocks) SPEF=$(path_spef) REPORTS=$(REPORTS) \
			$(call pnr_run,scripts/path_classes.tcl,$(LOGS)/path_classes_$$corner.log); \
		grep -h "^group" $(REPORTS)/path_classes_$(PATH_STAGE)_$$corner.rpt | sed "s/^/$$corner /"; \
	done

# Bad cases of the clock gate latency and the gate enable report, the placed block with its clock
# gates taken out, and of the RAM clock lead, the placed block without its RAMs
gate-latency-case: $(BUILD)/6_detail_place.odb
	$(call pnr_run,tests/cases/gate_latency_bad.tcl,$(LOGS)/gate_latency_case.log)

ram-latency-case: $(BUILD)/6_detail_place.odb
	$(call pnr_run,tests/cases/ram_latency_bad.tcl,$(LOGS)/ram_latency_case.log)

gate-latency-bad:
	$(call expect_failure,gate-latency-case,$(LOGS)/gate_latency_bad.log,"gate enable: no sg13g2_slgcp_1 in the design" \
		"gate latency: no sg13g2_slgcp_1 in the design")
	$(call expect_failure,ram-latency-case,$(LOGS)/ram_latency_bad.log,"gate latency: no RAM clock pin in the design")

# Global routing of the placed block, for the congestion that sets the channel widths
$(STAMPS)/congestion: $(BUILD)/6_detail_place.odb flow/congestion.tcl $(SETTINGS) FORCE
	@$(stamp)
$(REPORTS)/congestion.rpt: $(STAMPS)/congestion
	$(call pnr_run,flow/congestion.tcl,$(LOGS)/congestion.log)
congestion: $(REPORTS)/congestion.rpt

# Congestion maps: the placed block with the placement estimate's adjustment, and the block after
# the tree and repairs with the flow's own, each as a heat map and its hottest gcells
RAM_LEF_ARGS := $(shell echo 'source $(SETTINGS); puts [join [lmap lef $$ram_lefs { string cat "--lef " $$lef }]]' | tclsh)
congestion_map = QT_QPA_PLATFORM=offscreen DEF=$(1) ADJUSTMENTS=$(2) \
	TABLE=$(REPORTS)/congestion_$(2).csv openroad -threads $(THREADS) -exit flow/congestion_map.tcl \
	> $(LOGS)/congestion_map_$(2).log 2>&1 || { tail -20 $(LOGS)/congestion_map_$(2).log; exit 1; }; \
	$(PYTHON_EXE) flow/heatmap.py --table $(REPORTS)/congestion_$(2).csv --def $(1) $(RAM_LEF_ARGS) --title $(2) \
	-o $(REPORTS)/congestion_$(2).png > $(REPORTS)/congestion_$(2).txt && cat $(REPORTS)/congestion_$(2).txt
$(REPORTS)/congestion_placement.png: $(BUILD)/6_detail_place.def flow/congestion_map.tcl flow/heatmap.py
	$(call congestion_map,$<,placement)
$(REPORTS)/congestion_route.png: $(BUILD)/8_global_route.def flow/congestion_map.tcl flow/heatmap.py
	$(call congestion_map,$<,route)
congestion-maps: $(REPORTS)/congestion_placement.png $(REPORTS)/congestion_route.png

# Clock trees, RAM clock taps, and setup and hold repair at both corners
$(STAMPS)/cts: $(BUILD)/6_detail_place.odb flow/cts.tcl flow/hold_repair.tcl flow/cts_shift.tcl flow/clock_report.tcl flow/gate_enable.tcl \
	flow/ram_reads.tcl $(SDC_FUNC) $(SDC_SHIFT) $(SETTINGS) FORCE
	@$(stamp)
$(BUILD)/7_cts.odb: $(STAMPS)/cts
	$(call pnr_run,flow/cts.tcl,$(LOGS)/cts.log)
	$(call pnr_run,flow/cts_shift.tcl,$(LOGS)/cts_shift.log)
	STAGE=7_cts $(call pnr_run,flow/clock_report.tcl,$(LOGS)/cts_clocks.log)
	@grep "lead\|registers\|hold buffers" $(REPORTS)/7_cts_clocks.rpt
	@grep "^gate enable\|^read group" $(LOGS)/cts_clocks.log
cts: $(BUILD)/7_cts.odb

# Global route with repair in both modes, then fill, detailed route and the final DEF and netlist
$(STAMPS)/global_route: $(BUILD)/7_cts.odb flow/global_route.tcl flow/hold_repair.tcl flow/global_route_shift.tcl \
	flow/port_diodes.tcl flow/gate_enable.tcl flow/ram_reads.tcl $(SDC_FUNC) $(SDC_SHIFT) $(SETTINGS) FORCE
	@$(stamp)
$(BUILD)/8_global_route.odb $(BUILD)/8_global_route.def &: $(STAMPS)/global_route
	$(call pnr_run,flow/global_route.tcl,$(LOGS)/global_route.log)
	@grep "^port diodes\|^global route\|GRT-9010\|GRT-9011\|^gate enable\|^read group" $(LOGS)/global_route.log
	$(call pnr_run,flow/global_route_shift.tcl,$(LOGS)/global_route_shift.log)
	@grep "^global route shift" $(LOGS)/global_route_shift.log

ifndef CHANGED_LAYOUT
$(STAMPS)/detail_route: $(BUILD)/8_global_route.odb flow/detail_route.tcl flow/gate_enable.tcl flow/ram_reads.tcl $(SDC_FUNC) \
	$(SETTINGS) FORCE
	@$(stamp)
$(BUILD)/9_route.odb $(BUILD)/final.def $(BUILD)/final.v &: $(STAMPS)/detail_route
	$(call pnr_run,flow/detail_route.tcl,$(LOGS)/detail_route.log)
	@grep "DRT-0199\|ANT-000" $(LOGS)/detail_route.log | tail -3
	@grep "^route .* inputs: " $(LOGS)/detail_route.log
	@grep "^gate enable\|^read group" $(LOGS)/detail_route.log
route: $(BUILD)/final.def
endif

# GDS: the final DEF with the kit's cell and RAM layouts. TopMetal2 (layer 134) is the chip's.
GDS_ARGS := $(shell echo 'source $(SETTINGS); puts "--tech $$platform_dir/sg13g2.lyt --map $$platform_dir/sg13g2.map \
	--lef $$tech_lef $$cell_lef [join $$ram_lefs] --gds $$cell_gds [join $$ram_gds] --top $$design"' | tclsh)
ifndef CHANGED_LAYOUT
$(STAMPS)/gds: $(BUILD)/final.def flow/gds.py $(SETTINGS) FORCE
	@$(stamp)
$(BUILD)/10_unfilled.gds: $(STAMPS)/gds
	$(PYTHON_EXE) flow/gds.py --def $(BUILD)/final.def $(GDS_ARGS) --banned-layer 134 -o $@ > $(LOGS)/gds.log 2>&1 \
		|| { cat $(LOGS)/gds.log; exit 1; }

# Floating metal and Activ fill in the top cell, for the kit's density rules
$(STAMPS)/fill: $(BUILD)/10_unfilled.gds flow/fill.py FORCE
	@$(stamp)
$(BUILD)/final.gds: $(STAMPS)/fill
	$(PYTHON_EXE) flow/fill.py --input $(BUILD)/10_unfilled.gds --output $@ --top $(TOP) --threads $(THREADS) \
		> $(LOGS)/fill.log 2>&1 || { cat $(LOGS)/fill.log; exit 1; }
	@grep "^fill: " $(LOGS)/fill.log
gds: $(BUILD)/final.gds
endif

# Views for chip integration, from the routed database: abstract LEF, then at each corner the
# extracted SPEF and the Liberty models of both modes timed on it, each corner in a session of its
# own, and the constraints of each mode and corner with their port delays as numbers. The netlist
# and the GDS are copies.
VIEWS := $(BUILD)/views
VIEW_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEW_MODES := func shift
SDC_func := $(SDC_FUNC)
SDC_shift := $(SDC_SHIFT)

# The views read the routed block from its DEF, as the sign-off does. The router's own database of the
# same layout gives the clock nets a third to three quarters less resistance than the sign-off's
# extraction (run record of release 3.1), and a changed layout has no such database at all.
export VIEWS_DATABASE := $(BUILD)/views_route.odb
$(STAMPS)/views_database: $(BUILD)/final.def flow/views_database.tcl $(SETTINGS) FORCE
	@$(stamp)
$(VIEWS_DATABASE): $(STAMPS)/views_database
	@mkdir -p $(VIEWS)
	VIEWS_DEF=$(BUILD)/final.def $(call pnr_run,flow/views_database.tcl,$(LOGS)/views_database.log)
	@grep "^views database: " $(LOGS)/views_database.log

$(STAMPS)/views_lef: $(VIEWS_DATABASE) flow/views_lef.tcl $(SETTINGS) FORCE
	@$(stamp)
$(VIEWS)/$(TOP).lef: $(STAMPS)/views_lef
	$(call pnr_run,flow/views_lef.tcl,$(LOGS)/views_lef.log)

$(STAMPS)/views_spef_%: $(VIEWS_DATABASE) flow/views_spef.tcl $(SETTINGS) FORCE
	@$(stamp)
$(VIEWS)/$(TOP)_%.spef: $(STAMPS)/views_spef_%
	CORNER=$* $(call pnr_run,flow/views_spef.tcl,$(LOGS)/views_spef_$*.log)

# Models and constraints by mode and corner. $(1) mode, $(2) corner
define view_timing_rules
$(STAMPS)/views_lib_$(1)_$(2): $(VIEWS)/$(TOP)_$(2).spef flow/views_lib.tcl $(SDC_$(1)) $(SETTINGS) FORCE
	@$$(stamp)
$(VIEWS)/$(TOP)_$(if $(filter func,$(1)),,$(1)_)$(2).lib: $(STAMPS)/views_lib_$(1)_$(2)
	MODE=$(1) CORNER=$(2) $$(call pnr_run,flow/views_lib.tcl,$(LOGS)/views_lib_$(1)_$(2).log)

$(STAMPS)/views_sdc_$(1)_$(2): $(VIEWS)/$(TOP)_$(2).spef flow/views_sdc.tcl $(SDC_$(1)) $(SETTINGS) FORCE
	@$$(stamp)
$(VIEWS)/$(TOP)_$(1)_$(2).sdc: $(STAMPS)/views_sdc_$(1)_$(2)
	MODE=$(1) CORNER=$(2) $$(call pnr_run,flow/views_sdc.tcl,$(LOGS)/views_sdc_$(1)_$(2).log)
	@grep "^views_sdc: .* registers" $(LOGS)/views_sdc_$(1)_$(2).log
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_timing_rules,$(mode),$(corner)))))

$(VIEWS)/$(TOP).v: $(BUILD)/final.v
	@mkdir -p $(VIEWS)
	cp $< $@
$(VIEWS)/$(TOP).gds: $(BUILD)/final.gds
	@mkdir -p $(VIEWS)
	cp $< $@

VIEW_FILES := $(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP).v $(VIEWS)/$(TOP).gds \
	$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(TOP)_$(corner).spef $(VIEWS)/$(TOP)_$(corner).lib \
		$(VIEWS)/$(TOP)_shift_$(corner).lib $(foreach mode,$(VIEW_MODES),$(VIEWS)/$(TOP)_$(mode)_$(corner).sdc))
views: $(VIEW_FILES)

# The stamps of the corners come from pattern rules, and make would delete them as intermediates.
.PRECIOUS: $(STAMPS)/views_spef_%

# Every release that the tree signs off, from clean builds: both products of release 4.0, each to
# GDS with its sign-off and own checks, the comparison of their abstracts, then release 3.1 from
# release 3.0's commit. Every part runs even when an earlier one fails. SIGNOFF_ARGS=--record renews
# runs/signoff.csv.
DERIVATIVE := designs/muskie_sync_512.json
signoff:
	@failed=""; \
	$(MAKE) --no-print-directory signoff-product DESIGN=design.json || failed="$$failed muskie_sync"; \
	$(MAKE) --no-print-directory signoff-product DESIGN=$(DERIVATIVE) || failed="$$failed muskie_sync_512"; \
	{ $(MAKE) --no-print-directory views DESIGN=design.json && $(MAKE) --no-print-directory views DESIGN=$(DERIVATIVE) \
		&& $(MAKE) --no-print-directory lef-compare; } || failed="$$failed lef-compare"; \
	$(MAKE) --no-print-directory signoff-3.1 || failed="$$failed release-3.1"; \
	if [ -n "$$failed" ]; then echo "signoff: FAIL:$$failed"; exit 1; fi; echo "signoff: PASS, both products and release 3.1"

# One product from a clean build: make signoff-product DESIGN=...
signoff-product:
	rm -rf $(BUILD)
	$(MAKE) --no-print-directory gds DESIGN=$(DESIGN) THREADS=$(THREADS)
	status=0; signoff run $(CONFIG) -D build=$(BUILD) -j $(THREADS) --out $(BUILD)/signoff $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory own-checks DESIGN=$(DESIGN) || status=1; \
	sha256sum $(addprefix $(BUILD)/,final.def final.gds final.v); exit $$status

# The release bars on a built layout, with nothing open
signoff-release:
	signoff run $(CONFIG) --release -D build=$(BUILD) $(DESIGN_ARGS) -j $(THREADS) --out $(BUILD)/signoff-release

# The kit's extra DRC rules and density rules on the routed block, over an hour
decks:
	signoff run signoff/$(TOP)_decks.toml --only drc -D build=$(BUILD) $(DESIGN_ARGS) -j $(THREADS) \
		--out $(BUILD)/signoff-decks

# Global density of each layer of the filled GDS, drawing and fill merged, for the integration
# notes; the kit's density rules in make decks give the verdict
layer-density: $(BUILD)/final.gds
	@$(PYTHON_EXE) scripts/layer_density.py $(BUILD)/final.gds $(TOP)

# Power of the functional workload at the slow and fast corners, for the integration notes
power-corners:
	for corner in slow fast; do signoff run signoff/$(TOP)_power_$$corner.toml --only power -D build=$(BUILD) \
		$(DESIGN_ARGS) -j $(THREADS) --out $(BUILD)/signoff-power-$$corner || exit 1; done

# Power per unit and register bank of the workload run: the sign-off's power of a build
# (POWER_RUN, a sign-off folder) with the share of cycles in which each register takes a new
# value, from an RTL run of the workload with every register dumped
POWER_RUN ?= $(BUILD)/signoff
POWER_DIR := $(BUILD)/power-table
POWER_TITLE ?= Workload power per unit and register bank
$(POWER_DIR)/need.json: $(RTL_FILES) tb/muskie_sync_tb.sv $(BENCH_DEFINES) scripts/power_need.py
	@mkdir -p $(POWER_DIR)
	$(call sim_dump_run,muskie_sync_tb,$(abspath $(BENCH_SOURCES)),$(SIM_MODELS),$(POWER_DIR)/workload.log,+test=workload,$(POWER_DIR)/workload.vcd)
	@[ "$$(tail -1 $(POWER_DIR)/workload.log)" = "BENCH PASS" ] || { echo "power table: the workload run failed"; exit 1; }
	$(PYTHON_EXE) scripts/power_need.py $(POWER_DIR)/workload.vcd --bench muskie_sync_tb --design dut \
		--clock core_clk --clock host_clk --occupancy u_search.ring:93:91:2:16:core_clk -o $@
	rm -f $(POWER_DIR)/workload.vcd

power-table: $(POWER_DIR)/need.json
	$(PYTHON_EXE) scripts/power_table.py --instances $(POWER_RUN)/power/instances.tsv --netlist $(BUILD)/final.v \
		--need $(POWER_DIR)/need.json --title "$(POWER_TITLE)" -o $(POWER_DIR)/table.rst --json $(POWER_DIR)/table.json

# Signal pins by edge and port group, for the integration notes
pin-table: $(BUILD)/final.def
	@$(PYTHON_EXE) scripts/pin_table.py $<

# Layout pictures
$(STAMPS)/picture: $(BUILD)/6_detail_place.def flow/picture.tcl $(SETTINGS) FORCE
	@$(stamp)
$(PICTURE): $(STAMPS)/picture
	QT_QPA_PLATFORM=offscreen DEF=$(BUILD)/6_detail_place.def PICTURE=$(BUILD)/layout_placed.png \
		openroad -threads $(THREADS) -exit flow/picture.tcl > $(LOGS)/picture.log 2>&1
	@mkdir -p $(dir $@)
	cp $(BUILD)/layout_placed.png $@
picture: $(PICTURE)

$(STAMPS)/routed_picture: $(BUILD)/final.def flow/picture.tcl $(SETTINGS) FORCE
	@$(stamp)
$(ROUTED_PICTURE): $(STAMPS)/routed_picture
	QT_QPA_PLATFORM=offscreen DEF=$(BUILD)/final.def PICTURE=$(BUILD)/layout_routed.png \
		RESOLUTION=$$(echo 'source $(SETTINGS); puts $$routed_picture_resolution' | tclsh) \
		openroad -threads $(THREADS) -exit flow/picture.tcl > $(LOGS)/routed_picture.log 2>&1
	@mkdir -p $(dir $@)
	cp $(BUILD)/layout_routed.png $@
routed_picture: $(ROUTED_PICTURE)

# CI: the flow through global placement and scan stitching, failing on an unconstrained endpoint,
# a constraint that matches nothing, an illegal RAM or an open supply (the stages stop on the last two)
ci-flow: $(BUILD)/5_scan_stitch.odb
	STAGE=5_scan_stitch MODE=func $(call pnr_run,flow/timing.tcl,$(LOGS)/ci_timing_func.log)
	STAGE=5_scan_stitch MODE=shift $(call pnr_run,flow/timing.tcl,$(LOGS)/ci_timing_shift.log)
	@if grep -n $(pnr_log_faults) $(LOGS)/floorplan.log $(LOGS)/global_place.log \
		$(LOGS)/ci_timing_func.log $(LOGS)/ci_timing_shift.log; then \
		echo "ci-flow: a constraint matches nothing"; exit 1; fi

# Equivalence of the CI flow's last netlist with the RTL, scan held off
equivalence: $(BUILD)/5_scan_stitch.v
	$(call equiv_run,$(BUILD)/5_scan_stitch.v,$(BUILD)/equivalence,$(BUILD)/synth_stages)

# Constraints and taps of the placed block against the specification's limits
early: $(BUILD)/6_detail_place.def
	signoff run $(CONFIG) --early $(BUILD)/6_detail_place.def

# Floorplan and scan targets on the placed block; the bad case must fail
check-floorplan: $(BUILD)/6_detail_place.def
	DEF=$(BUILD)/6_detail_place.def openroad -threads $(THREADS) -exit scripts/check_floorplan.tcl

check-floorplan-bad: $(BUILD)/6_detail_place.def
	@if DEF=$(BUILD)/6_detail_place.def FLOORPLAN_CASE=tests/cases/floorplan_bad.tcl \
		openroad -threads $(THREADS) -exit scripts/check_floorplan.tcl > $(LOGS)/check_floorplan_bad.log 2>&1; then \
		echo "check-floorplan-bad: the bad floorplan passed"; exit 1; fi
	@grep -q "orientation" $(LOGS)/check_floorplan_bad.log && grep -q "edge" $(LOGS)/check_floorplan_bad.log \
		&& grep -q "chain" $(LOGS)/check_floorplan_bad.log \
		&& grep -q "chain 4 does not reach scan_out.4." $(LOGS)/check_floorplan_bad.log \
		&& grep -q "revision ties of bit 3 do not stand side by side" $(LOGS)/check_floorplan_bad.log \
		&& grep -q "g_revision.5..u_revision_bit.u_[a-z]*/L_[HILO]* lacks its Metal2 keep-out" $(LOGS)/check_floorplan_bad.log \
		&& grep -q "spare_0_nand2_1_0/Y lacks its Metal1 keep-out" $(LOGS)/check_floorplan_bad.log \
		&& grep -q "8 idle revision and capability tie outputs, 9 expected" $(LOGS)/check_floorplan_bad.log \
		&& grep -q "port register u_host_link.u_rx_fifo.memory.*0.* sits behind a clock gate" $(LOGS)/check_floorplan_bad.log \
		&& grep -q "not the frozen" $(LOGS)/check_floorplan_bad.log \
		&& grep -q "exceeds the goal" $(LOGS)/check_floorplan_bad.log \
		&& grep -q "pins on the east edge leave the released order" $(LOGS)/check_floorplan_bad.log \
		&& grep -q "is far from the" $(LOGS)/check_floorplan_bad.log \
		&& echo "check-floorplan-bad: failed as expected"

# Unit benches of the RTL units against their bit-accurate models
unit:
	tests/unit/front_run.sh
	tests/unit/search_run.sh 4
	sh tests/unit/datapath_test.sh
	sh tests/unit/control_run.sh
	SLOTS=32 sh tests/unit/control_run.sh
	tests/unit/gates_front_run.sh
	tests/unit/gates_search_run.sh
	sh tests/unit/gates_datapath_run.sh
	sh tests/unit/gates_control_run.sh
	SLOTS=32 sh tests/unit/gates_control_run.sh
	sh tests/unit/gates_scheduler_run.sh

# Bad cases of the clock-gate benches (one gate tied open in a copy of the RTL) and of the unit
# checks of surviving mutants (the mutant as a patch), each of which must fail its bench. The
# mutants are the CORDIC angle's reset, stream 1's drop count, the rx register's free term,
# stream 14's drop record, the head job's admission, the shift-add's reset and the stored
# peak's fit at shift 4 and the equalizer's scan for the first data position. The decoder and
# tracker benches of both products have faults of their own.
gates-bad:
	sh tests/unit/gates_front_bad.sh
	sh tests/unit/gates_search_bad.sh
	sh tests/unit/gates_datapath_run.sh --bad tests/cases/gates_datapath_bad.patch
	sh tests/unit/gates_control_run.sh bad
	sh tests/unit/gates_scheduler_bad.sh
	sh tests/unit/mutant_cordic_bad.sh
	sh tests/unit/mutant_drop_count_bad.sh
	sh tests/unit/mutant_rx_slot_free_bad.sh
	sh tests/unit/mutant_drop_stream_bad.sh
	sh tests/unit/mutant_head_admissible_bad.sh
	sh tests/unit/mutant_multiple_reset_bad.sh
	sh tests/unit/mutant_peak_fit_bad.sh
	sh tests/unit/mutant_walk_scan_bad.sh
	sh tests/unit/control_bad.sh

# Control unit benches alone. RTL_DEFINES names a file of defines read ahead of the decoder.
unit-control:
	RTL_DEFINES=$(RTL_DEFINES) sh tests/unit/control_run.sh

# One run of the top testbench in the four-state simulator, from the sources in the order given.
# The bench reads its case from tests/cases/ under BENCH_DIR.
# The bench's defines of the design description (its expected revision) are written into a file
# read ahead of the bench.
BENCH_TEST ?= reset_race
BENCH_DEFINES := $(OWN_CHECKS)/bench_defines.vh
BENCH_SOURCES ?= $(BENCH_DEFINES) $(RTL_FILES) tb/muskie_sync_tb.sv
BENCH_DIR ?= .
BENCH_LOG = $(abspath $(OWN_CHECKS))/bench_$(BENCH_TEST).log

$(BENCH_DEFINES): $(DESIGN)
	@mkdir -p $(OWN_CHECKS)
	$(PYTHON_EXE) -c 'import json, sys; d = json.load(open("$(DESIGN)"))["bench"].get("defines", {}); \
		print("".join(f"`define {k} {v}\n" for k, v in d.items()), end="")' > $@

bench-run: $(BENCH_DEFINES)
	@mkdir -p $(OWN_CHECKS)
	@cd $(BENCH_DIR) && $(call sim_run,muskie_sync_tb,$(abspath $(BENCH_SOURCES)),$(SIM_MODELS),$(BENCH_LOG),+test=$(BENCH_TEST)); \
	status=$$?; grep "^ERROR" $(BENCH_LOG) | head -5; \
	last=$$(tail -1 $(BENCH_LOG)); echo "bench $(BENCH_TEST): $$last"; \
	[ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ]

# Bad case of the revision checks: the RTL at 0x12 against the expected 0x60. The RTL's defines
# file goes after the top bench, which then keeps the design description's revision.
unit-revision-bad:
	$(call expect_failure,unit-control RTL_DEFINES=tests/cases/revision_bad.vh,$(OWN_CHECKS)/unit_revision_bad.log,"control_decoder_tb: FAIL" "got 840000034012" "expected 84000003 4060")

bench-revision-bad:
	$(call expect_failure,bench-run BENCH_SOURCES="$(BENCH_DEFINES) tb/muskie_sync_tb.sv tests/cases/revision_bad.vh $(RTL_FILES)",$(OWN_CHECKS)/bench_revision_bad.log,"status word 1 4012" "expected revision 60" "BENCH FAIL")

revision-bad: unit-revision-bad bench-revision-bad

# Bad case of the queue_full run's own check: its case with the parameters of
# tests/cases/queue_full_bad.hex, where dm_ready rises before the queue is full
QUEUE_FULL_BAD := $(OWN_CHECKS)/queue_full_bad

queue-full-bad:
	@rm -rf $(QUEUE_FULL_BAD) && mkdir -p $(QUEUE_FULL_BAD)/tests/cases
	@cp -r tests/cases/queue_full $(QUEUE_FULL_BAD)/tests/cases/
	@cp tests/cases/queue_full_bad.hex $(QUEUE_FULL_BAD)/tests/cases/queue_full/params.hex
	$(call expect_failure,bench-run BENCH_TEST=queue_full BENCH_DIR=$(QUEUE_FULL_BAD),$(OWN_CHECKS)/queue_full_bad.log,"burst 5 .stream 4.: 0 of 4 symbols reported lost" "burst 6 .stream 11.: 0 of 4 symbols reported lost" "BENCH FAIL")

# Bad case of the ageing_pass run's own check: its case with the parameters of
# tests/cases/ageing_pass_bad.hex, whose first frame end comes ahead of the first group's bursts
AGEING_PASS_BAD := $(OWN_CHECKS)/ageing_pass_bad

ageing-pass-bad:
	@rm -rf $(AGEING_PASS_BAD) && mkdir -p $(AGEING_PASS_BAD)/tests/cases
	@cp -r tests/cases/ageing_pass $(AGEING_PASS_BAD)/tests/cases/
	@cp tests/cases/ageing_pass_bad.hex $(AGEING_PASS_BAD)/tests/cases/ageing_pass/params.hex
	$(call expect_failure,bench-run BENCH_TEST=ageing_pass BENCH_DIR=$(AGEING_PASS_BAD),$(OWN_CHECKS)/ageing_pass_bad.log,"case places frame end 1 outside its group's acquisitions" "BENCH FAIL")

# Sign-off's checks of the function: lock, design, bench, coverage and mutants
function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff-function -j $(THREADS)

# CI: the function checks, the unit benches, and the flow through placement with its checks, the
# feed points against the power grid, and the route to the idle output check and the bad cases of
# the view and antenna checks. The three groups run side by side, each at a pinned thread count so
# that a run repeats exactly, and every group finishes even when another fails.
CI_FUNCTION_THREADS := 5
CI_LAYOUT_THREADS := 4
CI_LAYOUT_TARGETS := ci-flow equivalence early check-floorplan check-floorplan-bad gate-latency-bad check-power-sources \
	check-power-sources-bad ci-views idle-outputs idle-outputs-bad port-antenna port-antenna-bad view-checks-bad \
	antenna-strict-bad ci-base-layers lef-compare-bad

# The bad cases of the view checks need the routed block, its netlist, the slow corner's model and
# constraints, and the abstract.
ci-views: $(BUILD)/final.def $(VIEWS)/$(TOP).v $(VIEWS)/$(TOP)_func_slow_1p08V_125C.sdc \
	$(VIEWS)/$(TOP)_slow_1p08V_125C.lib $(VIEWS)/$(TOP).lef

ci:
	$(MAKE) -k -j 4 --no-print-directory --output-sync=recurse ci-function ci-function-512 ci-unit ci-layout

ci-function:
	@start=$$(date +%s); $(MAKE) --no-print-directory THREADS=$(CI_FUNCTION_THREADS) function; status=$$?; \
	echo "ci-function: $$(( $$(date +%s) - start )) s"; exit $$status

# The derivative's lock, design, bench, coverage and mutant draw, beside the main product's
ci-function-512:
	@start=$$(date +%s); $(MAKE) --no-print-directory THREADS=$(CI_FUNCTION_THREADS) function DESIGN=$(DERIVATIVE); \
	status=$$?; echo "ci-function-512: $$(( $$(date +%s) - start )) s"; exit $$status

# The unit benches and the decoder's bad case both write the control cases, so they run in turn.
ci-unit:
	@start=$$(date +%s); status=0; for target in unit gates-bad revision-bad queue-full-bad ageing-pass-bad ir-share-bad ci-release31 release31-tests-bad ageing-pass-r31-bad; do \
	$(MAKE) --no-print-directory $$target || status=1; done; \
	echo "ci-unit: $$(( $$(date +%s) - start )) s"; exit $$status

# The main product's chain with its bad cases, then the derivative's flow through placement with its
# early sign-off, equivalence and floorplan check
CI_LAYOUT_512_TARGETS := ci-flow equivalence early check-floorplan
ci-layout:
	@start=$$(date +%s); for target in $(CI_LAYOUT_TARGETS); do \
	begin=$$(date +%s); $(MAKE) --no-print-directory THREADS=$(CI_LAYOUT_THREADS) $$target || exit 1; \
	echo "ci-layout: $$target $$(( $$(date +%s) - begin )) s"; done; \
	for target in $(CI_LAYOUT_512_TARGETS); do \
	begin=$$(date +%s); $(MAKE) --no-print-directory THREADS=$(CI_LAYOUT_THREADS) DESIGN=$(DERIVATIVE) $$target || exit 1; \
	echo "ci-layout: $$target (muskie_sync_512) $$(( $$(date +%s) - begin )) s"; done; \
	echo "ci-layout: $$(( $$(date +%s) - start )) s"

clean:
	rm -rf $(BUILD)
