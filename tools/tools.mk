# Team tools and their command lines, included by the Makefile

SYNTH := gatesyn
PNR := laypnr
SIMULATOR := poppy
EQUIV := eqcheck

# Synthesis, with the RTL defines of DEFINES: $(1) netlist, $(2) stages folder for the equivalence check, $(3) reports, $(4) log
synth_run = RTL_FILES="$(RTL_FILES)" DEFINES="$(DEFINES)" NETLIST=$(1) STAGES=$(2) REPORTS=$(3) THREADS=$(THREADS) \
	$(SYNTH) tools/synth.tcl > $(4) 2>&1

# One layout stage: $(1) script, $(2) log. PNR_PROCS holds procedures for what the router does with
# commands or options of its own.
pnr_run = PNR_PROCS=tools/pnr_procs.tcl $(PNR) -threads $(THREADS) -no_splash -exit $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }

# Messages in a stage's log that fail the CI flow: a constraint that names or matches nothing
pnr_log_faults := 'STA-[0-9]*\] .* not found\.\|does nothing: one of its lists is empty'

# Equivalence of a layout netlist with the RTL and its defines, from a reset of both domains with
# scan held off.
# $(1) netlist, $(2) work folder, $(3) synthesis stages. The checker refuses paths through links and
# inputs in its own folder, so it runs in the real folder with its inputs one level down. The RTL
# still holds x (a part-select that can run past its word), which the reference must let take any
# value, or no relation between the registers is found.
define equiv_run
	rm -rf $(2) && mkdir -p $(2)/in
	$(SYNTH) ref --top $(TOP) $(foreach lib,$(KIT_LIBS),--lib $(lib)) --remove-port scan_out \
		$(foreach define,$(DEFINES),-D "$(define)") --findings $(2)/in/findings.txt -o $(2)/in/ref.v $(RTL_FILES)
	perl -0pe 's{(module\s+$(TOP)\s*\()([^)]*)\)}{$$1 . join(",", grep { !/^\s*scan_out\s*$$/ } split(/,/, $$2)) . ")"}se; s{^\s*output\s+\[5:0\]\s+scan_out;}{ wire [5:0] scan_out;}m' \
		$(1) > $(2)/in/net.v
	cp -r $(3) $(2)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: $(TOP)"; \
	  echo "verilog_design2_top: $(TOP)"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(KIT_LIBS),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [core_clk, host_clk]"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0, test_mode: 0}"; \
	  echo "reset: {core_rst_n: 0, host_rst_n: 0}"; \
	  echo "reset_cycles: 4"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 900"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; } > $(2)/job.yaml
	cd "$$(realpath $(2))" && $(EQUIV) --config job.yaml
endef

# The checker's own name for the equivalence target
.PHONY: eqcheck
eqcheck: equivalence

space := $(subst ,, )
comma := ,

# Four-state simulation of a bench: $(1) top, $(2) sources, $(3) cell and RAM models, $(4) log,
# $(5) plusargs. Registers and RAMs start at x. The cell models run with their timing off, so a
# netlist simulates in zero delay. The exit status is 1 on $error.
sim_run = $(SIMULATOR) sim +define+FUNCTIONAL -nospecify $(foreach model,$(3),-v $(model)) $(2) \
	--top $(1) --seed 1 $(5) > $(4) 2>&1

# The same run with every register of the design dumped, arrays too, for the need shares of the
# power table: $(6) the VCD file
sim_dump_run = $(SIMULATOR) sim +define+FUNCTIONAL -nospecify $(foreach model,$(3),-v $(model)) $(2) \
	--top $(1) --seed 1 $(5) -vcd $(6) +vcd_arrays > $(4) 2>&1

# Versions of synthesis and the router for the release record, with the tools' names left out
synth_version = $(SYNTH) --version | head -1 | sed 's/^$(SYNTH) *//'
pnr_version = $(PNR) -version | head -1 | sed 's/ *$(PNR) */ /'
