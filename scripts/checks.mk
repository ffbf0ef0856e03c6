# The project's own checks beside the sign-off command, included by the Makefile

# These checks build nothing. They judge the layout files named here and fail when one is missing.
# On the placed block: make own-checks LAYOUT_NETLIST=build/muskie_sync/6_detail_place.v
# LAYOUT_DEF=build/muskie_sync/6_detail_place.def
LAYOUT_NETLIST ?= $(BUILD)/final.v
LAYOUT_DEF ?= $(BUILD)/final.def
OWN_CHECKS := build/own-checks
ifneq ($(DESIGN),design.json)
OWN_CHECKS := $(BUILD)/own-checks
endif
LAYOUT_RTL = $(RTL_FILES)
SCAN_REPORT ?= $(REPORTS)/scan_chains.rpt

# A changed layout (CHANGED_LAYOUT) keeps its results in its own folder and is judged against the RTL
# of its design file, the release's with the change's patches. Its chains are those of its start,
# since a change on metal keeps every cell and scan connection.
ifdef CHANGED_LAYOUT
OWN_CHECKS := $(BUILD)/own-checks
LAYOUT_RTL := $(shell $(PYTHON_EXE) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
	$(BUILD)/design.json 2>/dev/null)
SCAN_REPORT := $(BUILD)/start/reports/scan_chains.rpt
# The capability tie of release 4.0 is expected only where the changed layout's RTL has it
export CAPABILITY_BITS := $(if $(shell grep -l u_capability_bit $(LAYOUT_RTL) 2>/dev/null),u_config.u_capability_bit)
endif

# Cell and RAM simulation models of the kit
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
RAM_MASTERS := $(shell echo 'source $(SETTINGS); puts $$ram_masters' | tclsh)
SIM_MODELS := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(foreach ram,$(RAM_MASTERS) RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal, \
		$(KIT_REF)/sg13g2_sram/verilog/$(ram).v)

OWN_CHECK_TARGETS := scan-shift four-state hold-buffers cell-list check-floorplan-final idle-outputs ir-share port-antenna
OWN_BAD_TARGETS := scan-shift-bad four-state-bad hold-buffers-bad cell-list-bad idle-outputs-bad ir-share-bad port-antenna-bad

.PHONY: own-defines own-checks own-checks-bad $(OWN_CHECK_TARGETS) $(OWN_BAD_TARGETS) four-state-rtl four-state-netlist

# Every check runs even when an earlier one fails, so that each miss has its figure.
own-checks:
	@failed=""; for check in $(OWN_CHECK_TARGETS); do \
		$(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "own-checks: FAIL:$$failed"; exit 1; fi; \
	echo "own-checks: PASS"

own-checks-bad:
	@failed=""; for check in $(OWN_BAD_TARGETS); do \
		$(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "own-checks-bad: FAIL:$$failed"; exit 1; fi; \
	echo "own-checks-bad: PASS, every bad case failed its check"

# A bench passes on a clean exit and its own PASS line. $(1) key, $(2) top, $(3) sources, $(4) log,
# $(5) plusargs
define run_bench
	@mkdir -p $(OWN_CHECKS)
	@for source in $(3); do [ -f $$source ] || { echo "$(1): FAIL, no $$source"; exit 1; }; done
	@$(call sim_run,$(2),$(3),$(SIM_MODELS),$(4),$(5)); status=$$?; \
	grep "^$(1): " $(4) || echo "$(1): FAIL, the bench ended without a verdict (log $(4))"; \
	[ $$status -eq 0 ] && grep -q "^$(1): PASS" $(4)
endef

# A check must fail on its bad case and print the expected words. $(1) target, $(2) log, $(3) words
define expect_failure
	@mkdir -p $(OWN_CHECKS)
	@if $(MAKE) --no-print-directory $(1) > $(2) 2>&1; then \
		cat $(2); echo "$@: FAIL, the bad case passed"; exit 1; fi
	@for word in $(3); do grep -q -- "$$word" $(2) || { cat $(2); echo "$@: FAIL, no '$$word' in the output"; exit 1; }; done
	@grep "FAIL" $(2) | tail -1
	@echo "$@: PASS, the check failed as it should (log $(2))"
endef

# RTL defines of the product, or of a changed layout's design file, read ahead of the own benches,
# which take the derivative's top from MUSKIE_SLOTS_32
OWN_DESIGN = $(if $(CHANGED_LAYOUT),$(BUILD)/design.json,$(DESIGN))
OWN_DEFINES = $(OWN_CHECKS)/rtl_defines.vh

own-defines:
	@mkdir -p $(OWN_CHECKS)
	@$(PYTHON_EXE) -c 'import json, sys; d = json.load(open(sys.argv[1])).get("defines", {}); \
		print("".join(f"`define {k} {v}\n" for k, v in d.items()), end="")' $(OWN_DESIGN) > $(OWN_DEFINES)

# Scan shift through all chains of the layout netlist
scan-shift: own-defines
	@mkdir -p $(OWN_CHECKS)
	@tclsh scripts/scan_lengths.tcl $(SCAN_REPORT) > $(OWN_CHECKS)/scan_lengths.txt
	$(call run_bench,scan_shift,scan_shift_tb,$(OWN_DEFINES) tests/scan_shift_tb.sv $(LAYOUT_NETLIST),$(OWN_CHECKS)/scan_shift.log,$$(cat $(OWN_CHECKS)/scan_lengths.txt))

scan-shift-bad:
	@mkdir -p $(OWN_CHECKS)
	@tclsh tests/cases/scan_swap.tcl $(LAYOUT_NETLIST) $(OWN_CHECKS)/scan_swap.v
	$(call expect_failure,scan-shift LAYOUT_NETLIST=$(OWN_CHECKS)/scan_swap.v,$(OWN_CHECKS)/scan_shift_bad.log,"chain 1: shift" "chain 2: shift" "2 of 6 chains wrong")

# Known outputs after reset, on the RTL and the layout netlist
four-state: four-state-rtl four-state-netlist

four-state-rtl: own-defines
	@[ -n "$(strip $(LAYOUT_RTL))" ] || { echo "four_state: FAIL, no RTL files (a changed layout names them in design.json)"; exit 1; }
	$(call run_bench,four_state,four_state_tb,$(OWN_DEFINES) tests/four_state_tb.sv $(LAYOUT_RTL),$(OWN_CHECKS)/four_state_rtl.log,+view=rtl)

four-state-netlist: own-defines
	$(call run_bench,four_state,four_state_tb,$(OWN_DEFINES) tests/four_state_tb.sv $(LAYOUT_NETLIST),$(OWN_CHECKS)/four_state_netlist.log,+view=$(notdir $(LAYOUT_NETLIST)))

four-state-bad:
	@tclsh tests/cases/four_state_no_reset.tcl $(OWN_CHECKS)/rtl_no_reset
	$(call expect_failure,four-state-rtl LAYOUT_RTL="$$(echo $(OWN_CHECKS)/rtl_no_reset/*.v)",$(OWN_CHECKS)/four_state_bad.log,"chan_ready is x" "unknown outputs after reset")

# Hold buffers against standard-cell area, on the routed DEF
hold-buffers:
	@mkdir -p $(OWN_CHECKS)
	@DEF=$(LAYOUT_DEF) openroad -threads $(THREADS) -no_splash -exit scripts/check_hold_buffers.tcl \
		> $(OWN_CHECKS)/hold_buffers.log 2>&1; status=$$?; \
	grep "^hold_buffers: " $(OWN_CHECKS)/hold_buffers.log || { tail -5 $(OWN_CHECKS)/hold_buffers.log; \
		echo "hold_buffers: FAIL, the check ended without a verdict"; }; \
	[ $$status -eq 0 ] && grep -q "^hold_buffers: PASS" $(OWN_CHECKS)/hold_buffers.log

hold-buffers-bad:
	$(call expect_failure,hold-buffers LAYOUT_DEF=tests/cases/hold_buffers_bad.def,$(OWN_CHECKS)/hold_buffers_bad.log,"20.00%" "hold3")

# Approved cell list, on the layout DEF and netlist
cell-list:
	@tclsh scripts/check_cell_list.tcl $(LAYOUT_DEF) $(LAYOUT_NETLIST)

cell-list-bad:
	$(call expect_failure,cell-list LAYOUT_DEF= LAYOUT_NETLIST=tests/cases/cell_list_bad.v,$(OWN_CHECKS)/cell_list_bad.log,sg13g2_dlygate4sd3_1 sg13g2_buf_1 sg13g2_dlhq_1)

# Floorplan and scan targets on the routed block, with the placed block's script
check-floorplan-final:
	@mkdir -p $(OWN_CHECKS)
	@[ -f $(LAYOUT_DEF) ] || { echo "check_floorplan: FAIL, no $(LAYOUT_DEF)"; exit 1; }
	@DEF=$(LAYOUT_DEF) IDLE_CHANGE_LIST=$(CHANGED_LIST) openroad -threads $(THREADS) -no_splash -exit \
		scripts/check_floorplan.tcl > $(OWN_CHECKS)/check_floorplan_final.log 2>&1; status=$$?; \
	grep "^utilization\|^revision\|^spares\|^chain\|^FAIL\|^check_floorplan\|made idle" \
		$(OWN_CHECKS)/check_floorplan_final.log; \
	[ $$status -eq 0 ] && grep -q "^check_floorplan: pass" $(OWN_CHECKS)/check_floorplan_final.log

# On a changed layout, without its change list the tie that the change made idle lacks a keep-out
check-floorplan-change-bad:
	$(call expect_failure,check-floorplan-final CHANGED_LIST=,$(OWN_CHECKS)/check_floorplan_change_bad.log,\
		"lacks its Metal1 and Metal2 keep-out")

# Idle outputs of the revision ties and spare gates, free of the wires and vias of other nets
idle-outputs:
	@mkdir -p $(OWN_CHECKS)
	@[ -f $(LAYOUT_DEF) ] || { echo "idle_outputs: FAIL, no $(LAYOUT_DEF)"; exit 1; }
	@DEF=$(LAYOUT_DEF) $(if $(IDLE_OUTPUTS_CASE),IDLE_OUTPUTS_CASE=$(IDLE_OUTPUTS_CASE)) openroad -threads $(THREADS) \
		-no_splash -exit scripts/check_idle_outputs.tcl > $(OWN_CHECKS)/idle_outputs.log 2>&1; status=$$?; \
	grep "^idle_outputs: " $(OWN_CHECKS)/idle_outputs.log || { tail -5 $(OWN_CHECKS)/idle_outputs.log; \
		echo "idle_outputs: FAIL, the check ended without a verdict"; }; \
	[ $$status -eq 0 ] && grep -q "^idle_outputs: PASS" $(OWN_CHECKS)/idle_outputs.log

idle-outputs-bad:
	$(call expect_failure,idle-outputs IDLE_OUTPUTS_CASE=tests/cases/idle_outputs_bad.tcl,$(OWN_CHECKS)/idle_outputs_bad.log,"idle_bad has a Metal1 wire at .* over the pin of spare_0_nand2_1_0/Y" \
		"idle_bad has a Metal2 wire at .* over the keep-out of u_config.g_revision.5." "over the pin of spare_1_inv_2_12/Y")

# Antenna ratio of each input port's net and the chip metal that the kit's rule leaves on it, on the
# routed DEF. The block may take at most PORT_ANTENNA_SHARE of the kit's limit on a port, so that the
# chip's wire gets at least as much.
PORT_ANTENNA_SHARE ?= 0.5
PORT_ANTENNA_LOG = $(OWN_CHECKS)/port_antenna_$(notdir $(basename $(LAYOUT_DEF))).log

port-antenna:
	@mkdir -p $(OWN_CHECKS)
	@[ -f $(LAYOUT_DEF) ] || { echo "port_antenna: FAIL, no $(LAYOUT_DEF)"; exit 1; }
	@DEF=$(LAYOUT_DEF) SHARE=$(PORT_ANTENNA_SHARE) openroad -threads $(THREADS) -no_splash -exit scripts/port_antenna.tcl \
		> $(PORT_ANTENNA_LOG) 2>&1; status=$$?; \
	if grep -q "^port_antenna: " $(PORT_ANTENNA_LOG); then \
		awk '/^port +gate/ { table = 1 } table || /^port_antenna: /' $(PORT_ANTENNA_LOG); \
	else tail -5 $(PORT_ANTENNA_LOG); echo "port_antenna: FAIL, the check ended without a verdict"; fi; \
	[ $$status -eq 0 ] && grep -q "^port_antenna: PASS" $(PORT_ANTENNA_LOG)

# The routed DEF without the diode of scan_in[3], whose wire from the pin was the longest of the
# inputs in release 3.0 (ratio 109.7 against a margin of 100; dm_ready served up to release 2.0,
# whose port buffer stood far from its pin). Its ratio follows the route: a 4-thread build of the
# 4.0 main product gave 43.0, under the margin, so the copy is judged with the block held to 5% of
# the kit's limit (a margin of 10 without a diode), which every routed input port's ratio exceeds,
# and both faults must show.
PORT_ANTENNA_BAD_SHARE := 0.05

port-antenna-bad:
	@mkdir -p $(OWN_CHECKS)
	@tclsh tests/cases/port_antenna_bad.tcl $(LAYOUT_DEF) $(OWN_CHECKS)/port_antenna_bad.def 'scan_in[3]'
	$(call expect_failure,port-antenna LAYOUT_DEF=$(OWN_CHECKS)/port_antenna_bad.def PORT_ANTENNA_SHARE=$(PORT_ANTENNA_BAD_SHARE),$(OWN_CHECKS)/port_antenna_bad_run.log,"input scan_in\[3\] has no diode" "input scan_in\[3\] has a metal ratio of" "port_antenna: FAIL")

# Hand-off views against the routed block; make views builds them
VIEW_DIR ?= $(BUILD)/views
VIEW_LEF ?= $(VIEW_DIR)/$(TOP).lef
VIEW_LIBS ?= $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(TOP)_$(corner).lib)
VIEW_SPEFS ?= $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(TOP)_$(corner).spef)
VIEW_NETLIST ?= $(VIEW_DIR)/$(TOP).v
VIEW_GDS ?= $(VIEW_DIR)/$(TOP).gds

# Constraints and models as mode:corner:file. Each constraint file is read against the sign-off
# constraints of its mode, and each model against flat timing in the hand-off SDC of its mode.
VIEW_SDC_CASES ?= $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(mode):$(corner):$(VIEW_DIR)/$(TOP)_$(mode)_$(corner).sdc))
VIEW_MODEL_CASES ?= $(foreach corner,$(VIEW_CORNERS),func:$(corner):$(VIEW_DIR)/$(TOP)_$(corner).lib \
	shift:$(corner):$(VIEW_DIR)/$(TOP)_shift_$(corner).lib)

VIEW_CHECKS := view-lef view-lib view-spef view-sdc view-model view-gds
VIEW_BAD_CHECKS := view-lef-bad view-lib-bad view-spef-bad view-sdc-bad view-model-bad view-gds-bad

.PHONY: view-checks view-checks-bad $(VIEW_CHECKS) $(VIEW_BAD_CHECKS)

view-checks:
	@failed=""; for check in $(VIEW_CHECKS); do \
		$(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "view-checks: FAIL:$$failed"; exit 1; fi; \
	echo "view-checks: PASS"

view-checks-bad:
	@failed=""; for check in $(VIEW_BAD_CHECKS); do \
		$(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "view-checks-bad: FAIL:$$failed"; exit 1; fi; \
	echo "view-checks-bad: PASS, every bad view failed its check"

view-lef:
	@mkdir -p $(OWN_CHECKS)
	@LEF=$(VIEW_LEF) DEF=$(LAYOUT_DEF) openroad -threads $(THREADS) -no_splash -exit scripts/check_view_lef.tcl \
		> $(OWN_CHECKS)/view_lef.log 2>&1; status=$$?; \
	grep "^view_lef: " $(OWN_CHECKS)/view_lef.log || { tail -5 $(OWN_CHECKS)/view_lef.log; \
		echo "view_lef: FAIL, the check ended without a verdict"; }; \
	[ $$status -eq 0 ] && grep -q "^view_lef: PASS" $(OWN_CHECKS)/view_lef.log

view-lib:
	@mkdir -p $(OWN_CHECKS)
	@LIBS="$(VIEW_LIBS)" sta -no_splash -exit scripts/check_view_lib.tcl > $(OWN_CHECKS)/view_lib.log 2>&1; status=$$?; \
	grep "^view_lib: " $(OWN_CHECKS)/view_lib.log || { tail -5 $(OWN_CHECKS)/view_lib.log; \
		echo "view_lib: FAIL, the check ended without a verdict"; }; \
	[ $$status -eq 0 ] && grep -q "^view_lib: PASS" $(OWN_CHECKS)/view_lib.log

# Each corner's SPEF is checked even when an earlier one fails
view-spef:
	@[ -n "$(strip $(VIEW_SPEFS))" ] || { echo "view_spef: FAIL, no SPEF named"; exit 1; }
	@status=0; for spef in $(VIEW_SPEFS); do \
		tclsh scripts/check_view_spef.tcl $$spef $(LAYOUT_DEF) || status=1; done; exit $$status

# Each hand-off SDC is read on the views alone, and its port slacks must equal those of the sign-off
# constraints on the same views. The two sessions of a case run side by side on half the threads.
view-sdc:
	@mkdir -p $(OWN_CHECKS)
	@[ -n "$(strip $(VIEW_SDC_CASES))" ] || { echo "view_sdc: FAIL, no constraint files named"; exit 1; }
	@status=0; for case in $(VIEW_SDC_CASES); do \
		mode=$${case%%:*}; rest=$${case#*:}; corner=$${rest%%:*}; sdc=$${rest#*:}; \
		prefix=$(OWN_CHECKS)/view_sdc_$$(basename $$sdc .sdc); rm -f $$prefix.slacks $$prefix.reference; \
		export CORNER=$$corner NETLIST=$(VIEW_NETLIST) SPEF=$(VIEW_DIR)/$(TOP)_$$corner.spef WORK=$(OWN_CHECKS); \
		SDC=$$sdc SLACKS=$$prefix.slacks sta -threads $$(( ($(THREADS) + 1) / 2 )) -no_splash -exit \
			scripts/check_view_sdc.tcl > $$prefix.log 2>&1 & checked=$$!; \
		SDC=$$(if [ $$mode = func ]; then echo $(SDC_FUNC); else echo $(SDC_SHIFT); fi) ORIGINAL=1 SLACKS=$$prefix.reference sta -threads $$(( $(THREADS) / 2 )) \
			-no_splash -exit scripts/check_view_sdc.tcl > $$prefix.reference.log 2>&1 & reference=$$!; \
		wait $$checked; checked=$$?; wait $$reference; reference=$$?; \
		grep "^view_sdc: " $$prefix.log || { tail -5 $$prefix.log; \
			echo "view_sdc: FAIL, $$sdc: the check ended without a verdict"; checked=1; }; \
		if [ $$checked -ne 0 ] || ! grep -q "^view_sdc: PASS" $$prefix.log; then status=1; continue; fi; \
		if [ $$reference -ne 0 ]; then tail -5 $$prefix.reference.log; \
			echo "view_sdc: FAIL, $$sdc: the session of the sign-off constraints failed (log $$prefix.reference.log)"; \
			status=1; continue; fi; \
		tclsh scripts/check_view_sdc_slacks.tcl $$prefix.reference $$prefix.slacks $$(basename $$sdc) || status=1; \
	done; exit $$status

# Each model against the flat netlist with its SPEF, in the hand-off SDC of its mode and corner
view-model:
	@mkdir -p $(OWN_CHECKS)
	@[ -n "$(strip $(VIEW_MODEL_CASES))" ] || { echo "view_model: FAIL, no models named"; exit 1; }
	@status=0; for case in $(VIEW_MODEL_CASES); do \
		mode=$${case%%:*}; rest=$${case#*:}; corner=$${rest%%:*}; lib=$${rest#*:}; \
		prefix=$(OWN_CHECKS)/view_model_$$(basename $$lib .lib); rm -f $$prefix.flat; \
		export CORNER=$$corner SDC=$(VIEW_DIR)/$(TOP)_$${mode}_$$corner.sdc FIGURES=$$prefix.flat; \
		NETLIST=$(VIEW_NETLIST) SPEF=$(VIEW_DIR)/$(TOP)_$$corner.spef sta -threads $(THREADS) -no_splash -exit \
			scripts/check_view_model.tcl > $$prefix.flat.log 2>&1; flat=$$?; \
		if [ $$flat -ne 0 ]; then grep "^view_model: " $$prefix.flat.log || tail -5 $$prefix.flat.log; \
			echo "view_model: FAIL, $$lib: the flat session failed (log $$prefix.flat.log)"; status=1; continue; fi; \
		LIB=$$lib WORK=$(OWN_CHECKS) sta -no_splash -exit scripts/check_view_model.tcl > $$prefix.log 2>&1; checked=$$?; \
		grep "^view_model: " $$prefix.log || { tail -5 $$prefix.log; \
			echo "view_model: FAIL, $$lib: the check ended without a verdict"; checked=1; }; \
		if [ $$checked -ne 0 ] || ! grep -q "^view_model: PASS" $$prefix.log; then status=1; fi; \
	done; exit $$status

# tclsh ends with status 0 after an error in a script read from its input, so the die is passed on
# with whatever it printed and the check fails on anything but two numbers.
view-gds:
	@mkdir -p $(OWN_CHECKS)
	@die=$$(echo 'source $(SETTINGS); source scripts/settings_die.tcl; puts [settings_die]' | tclsh 2>&1); \
	$(PYTHON_EXE) scripts/check_view_gds.py $(VIEW_GDS) "$$die" > $(OWN_CHECKS)/view_gds.log 2>&1; status=$$?; \
	grep "^view_gds: " $(OWN_CHECKS)/view_gds.log || { tail -5 $(OWN_CHECKS)/view_gds.log; \
		echo "view_gds: FAIL, the check ended without a verdict"; }; \
	[ $$status -eq 0 ] && grep -q "^view_gds: PASS" $(OWN_CHECKS)/view_gds.log

view-lef-bad:
	$(call expect_failure,view-lef VIEW_LEF=tests/cases/view_bad.lef,$(OWN_CHECKS)/view_lef_bad.log,"of the DEF is missing" "chan_valid is on Metal3 north" "shapes on TopMetal2" "supply pin VDD has 1" "not the frozen die" "chan_data.0. has ANTENNAGATEAREA 0.426400" "dm_valid has no ANTENNADIFFAREA")

view-lib-bad:
	$(call expect_failure,view-lib VIEW_LIBS=tests/cases/view_bad.lib,$(OWN_CHECKS)/view_lib_bad.log,"chan_valid has no hold arc" "host_rx_tvalid has its setup arc from core_clk" "no port dm_data" \
		"scan_out is held at 0 in functional mode but has arcs from core_clk")

view-spef-bad:
	$(call expect_failure,view-spef VIEW_SPEFS=tests/cases/view_bad.spef,$(OWN_CHECKS)/view_spef_bad.log,"routed nets without parasitics" "nets that the DEF doesn't route" "without capacitance")

# A broken SDC, and a hand-off SDC of the slow corner whose channelizer inputs lost their offset
view-sdc-bad:
	@mkdir -p $(OWN_CHECKS)
	@tclsh tests/cases/view_bad_offset.tcl $(VIEW_DIR)/$(TOP)_func_slow_1p08V_125C.sdc $(OWN_CHECKS)/view_bad_offset.sdc
	$(call expect_failure,view-sdc VIEW_SDC_CASES="func:slow_1p08V_125C:tests/cases/view_bad.sdc func:slow_1p08V_125C:$(OWN_CHECKS)/view_bad_offset.sdc",$(OWN_CHECKS)/view_sdc_bad.log,"line 5 sources a file" "get_ports dm_last matches nothing" "get_clocks dsp_clk matches nothing" "chan_strobe' not found" "chan_valid setup slack")

view-model-bad:
	@mkdir -p $(OWN_CHECKS)
	@tclsh tests/cases/view_bad_model.tcl $(VIEW_DIR)/$(TOP)_slow_1p08V_125C.lib $(OWN_CHECKS)/view_bad_model.lib
	$(call expect_failure,view-model VIEW_MODEL_CASES=func:slow_1p08V_125C:$(OWN_CHECKS)/view_bad_model.lib,$(OWN_CHECKS)/view_model_bad.log,"chan_valid has a hold path from core_clk in the netlist and no arc" "dm_valid c2q_max from core_clk" "port dm_ready is missing from the model")

view-gds-bad:
	@mkdir -p $(OWN_CHECKS)
	@$(PYTHON_EXE) tests/cases/view_bad_gds.py $(OWN_CHECKS)/view_bad.gds
	$(call expect_failure,view-gds VIEW_GDS=$(OWN_CHECKS)/view_bad.gds,$(OWN_CHECKS)/view_gds_bad.log,"muskie_sync alone is expected" "bounding box" "1/0 (Activ) is missing" "134/0 (not a layer of the block) is unexpected")
	$(call expect_failure,view-gds SETTINGS=tests/cases/settings_no_site.tcl,$(OWN_CHECKS)/view_gds_no_site.log,"no die from the settings" "no size of site CoreSiteMissing")

# Strict antenna deck: the kit's antenna deck with every diode credit taken out, so that a net that
# only a higher metal joins to a driver is judged on its own. It shows long nets into the RAM pins
# and the block's ports, which the kit's deck passes. About half an hour on the routed block. The
# deck reads relative paths from its own folder, so it gets absolute ones.
LAYOUT_GDS ?= $(BUILD)/final.gds
KIT_DRC := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
STRICT_ANTENNA := $(OWN_CHECKS)/antenna/strict.drc

.PHONY: antenna-strict antenna-strict-bad
$(STRICT_ANTENNA): $(KIT_DRC)/antenna.drc
	@mkdir -p $(dir $@)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
		-e "s|^ *script_dir = .*|script_dir = '$(KIT_DRC)'|" $< > $@
	@grep -q '"d" => diode, var =>' $@ && grep -q "put('has_diode', 0)" $@ \
		|| { echo "antenna_strict: FAIL, the kit's deck no longer takes the edit"; rm -f $@; exit 1; }

antenna-strict: $(STRICT_ANTENNA)
	@[ -f $(LAYOUT_GDS) ] || { echo "antenna_strict: FAIL, no $(LAYOUT_GDS)"; exit 1; }
	@rm -f $(OWN_CHECKS)/antenna/$(notdir $(LAYOUT_GDS)).lyrdb
	@klayout -b -r $(STRICT_ANTENNA) -rd input=$(abspath $(LAYOUT_GDS)) -rd topcell=$(ANTENNA_TOP) \
		-rd report=$(abspath $(OWN_CHECKS)/antenna/$(notdir $(LAYOUT_GDS)).lyrdb) -rd threads=$(THREADS) \
		> $(OWN_CHECKS)/antenna/$(notdir $(LAYOUT_GDS)).log 2>&1 \
		|| { tail -5 $(OWN_CHECKS)/antenna/$(notdir $(LAYOUT_GDS)).log; echo "antenna_strict: FAIL, the deck stopped"; exit 1; }
	@python3 scripts/antenna_report.py $(OWN_CHECKS)/antenna/$(notdir $(LAYOUT_GDS)).lyrdb

ANTENNA_TOP ?= $(TOP)
antenna-strict-bad: $(STRICT_ANTENNA)
	@$(PYTHON_EXE) tests/cases/antenna_bad.py $(OWN_CHECKS)/antenna/antenna_bad.gds
	$(call expect_failure,antenna-strict LAYOUT_GDS=$(OWN_CHECKS)/antenna/antenna_bad.gds ANTENNA_TOP=antenna_bad,$(OWN_CHECKS)/antenna_bad.log,"Ant.b_Metal1 2 markers" "antenna_strict: FAIL")

# Timing with every extracted capacitance raised by FILL_FACTOR, for the fill that the extraction
# does not see (it reads the DEF, and the fill is only in the GDS). It reads the SPEF of a sign-off
# run and prints worst setup and hold per mode at the slow and fast corners, as extracted and
# scaled; it fails on a negative slack or a figure that it cannot read.
SIGNOFF_OUT ?= $(BUILD)/signoff
FILL_FACTOR ?= 1.15
.PHONY: fill-margin
fill-margin:
	@mkdir -p $(OWN_CHECKS)/fill_margin
	@status=0; for corner in slow_1p08V_125C fast_1p32V_m40C; do \
		spef=$(SIGNOFF_OUT)/parasitics/$$corner.spef; \
		[ -f $$spef ] || { echo "fill_margin: FAIL, no $$spef"; exit 1; }; \
		python3 scripts/scale_spef.py $$spef $(OWN_CHECKS)/fill_margin/$$corner.spef $(FILL_FACTOR) || exit 1; \
		for mode in func shift; do for factor in 1.00 $(FILL_FACTOR); do \
			if [ $$factor = 1.00 ]; then used=$$spef; else used=$(OWN_CHECKS)/fill_margin/$$corner.spef; fi; \
			log=$(OWN_CHECKS)/fill_margin/$${mode}_$${corner}_$$factor.log; \
			CORNER=$${corner%%_*} MODE=$$mode FACTOR=$$factor NETLIST=$(LAYOUT_NETLIST) SPEF=$$used \
				sta -no_splash -exit scripts/fill_margin.tcl > $$log 2>&1 || { echo "fill_margin: FAIL, see $$log"; exit 1; }; \
			setup=$$(awk '/^worst slack max/ {print $$4}' $$log); hold=$$(awk '/^worst slack min/ {print $$4}' $$log); \
			[ -n "$$setup" ] && [ -n "$$hold" ] || { echo "fill_margin: FAIL, no slack in $$log"; exit 1; }; \
			echo "fill_margin: $$mode $$corner capacitance x$$factor setup $$setup ns hold $$hold ns"; \
			awk -v s=$$setup -v h=$$hold 'BEGIN { exit !(s < 0 || h < 0) }' && status=1; \
		done; done; done; \
	if [ $$status -ne 0 ]; then echo "fill_margin: FAIL, negative slack"; exit 1; fi; echo "fill_margin: PASS"

.PHONY: fill-margin-bad
fill-margin-bad:
	$(call expect_failure,fill-margin FILL_FACTOR=8,$(OWN_CHECKS)/fill_margin_bad.log,"capacitance x8" "negative slack")

# Worst static drop of each rail in a sign-off run (SIGNOFF_OUT) against the block's share of the
# supply, ir_share_pct in the settings. The rest of the 3% is the chip's. The run must have judged
# LAYOUT_DEF; the bad case, a copied report, has no layout.
.PHONY: ir-share ir-share-bad
ir-share:
	@$(PYTHON_EXE) scripts/check_ir_share.py $(SIGNOFF_OUT) --settings $(SETTINGS) --rails VDD VSS --def "$(LAYOUT_DEF)"

ir-share-bad:
	$(call expect_failure,ir-share SIGNOFF_OUT=tests/cases/ir_share_bad LAYOUT_DEF=,$(OWN_CHECKS)/ir_share_bad.log,"VSS at 3.500 mV" "over the block's share of 0.25 %")

# A derivative takes the main product's place in a chip, so its abstract from make views must have the
# main product's outline, pins and blockages. Both products' views are built beforehand:
# make views, then make views DESIGN=designs/muskie_sync_512.json
LEF_MAIN ?= build/muskie_sync/views/muskie_sync.lef
LEF_DERIVATIVE ?= build/muskie_sync_512/views/muskie_sync_512.lef

.PHONY: lef-compare lef-compare-bad
lef-compare:
	@$(PYTHON_EXE) scripts/lef_compare.py $(LEF_MAIN) $(LEF_DERIVATIVE)

lef-compare-bad:
	@mkdir -p $(OWN_CHECKS)
	@$(PYTHON_EXE) tests/cases/lef_compare_bad.py $(LEF_MAIN) $(OWN_CHECKS)/lef_compare_bad.lef
	$(call expect_failure,lef-compare LEF_DERIVATIVE=$(OWN_CHECKS)/lef_compare_bad.lef,$(OWN_CHECKS)/lef_compare_bad.log,"outline: 2248.32 BY 1508.22 against 2248.32 BY 1512.00" "pin chan_valid: Metal3" "pin dm_valid: Metal3 .* against Metal4" "pin scan_in\[5\] is missing from muskie_sync_bad" "FAIL$(comma) 4 differences")
