# Release 3.1 checks on release 3.0's commit with 3.1's patches, included by the Makefile. The copy is
# unpacked from release 3.0's commit, and the patches and the new case's data from release 3.1's.

RELEASE31 := build/patched_3.1
RELEASE31_TREE ?= $(RELEASE31)/tree
RELEASE31_LOGS = $(RELEASE31_TREE)/build/release31
RELEASE31_CHANGES := $(RELEASE31)/changes
RELEASE31_RTL_PATCH := $(RELEASE31_CHANGES)/eco/release_3.1_rtl.patch
RELEASE31_BENCH_PATCH := $(RELEASE31_CHANGES)/eco/release_3.1_testbench.patch
RELEASE31_UNIT_PATCH := $(RELEASE31_CHANGES)/eco/release_3.1_unit.patch
RELEASE31_MODEL_PATCH := $(RELEASE31_CHANGES)/eco/release_3.1_model.patch
RELEASE31_CASE := tests/cases/release31_threshold_defaults tests/cases/release31_threshold_defaults.py
RELEASE31_REVISION := 42
RELEASE31_DESIGN := design_3.1.json

# Top-level runs of release31-runs, by test name; empty for every run of the copy's design file
RELEASE31_RUNS ?=

.PHONY: release31-tests release31-tests-bad ci-release31 release31-tree release31-unit release31-model release31-runs \
	release31-function release31-changes ageing-pass-r31-bad

release31-changes:
	@rm -rf $(RELEASE31_CHANGES) && mkdir -p $(RELEASE31_CHANGES)
	@git archive $(RELEASE31_COMMIT) $(patsubst $(RELEASE31_CHANGES)/%,%,$(RELEASE31_RTL_PATCH) $(RELEASE31_BENCH_PATCH) \
		$(RELEASE31_UNIT_PATCH) $(RELEASE31_MODEL_PATCH)) | tar -x -C $(RELEASE31_CHANGES)

# Release 3.0's commit unpacked to $(1) with release 3.1's case data, and the patches $(2) applied in
# order. Fuzz is refused and so is a patch that was applied before, so that a patch that no longer
# fits stops the target instead of landing in the wrong place.
define release31_copy
	@rm -rf $(1) && mkdir -p $(1)
	@git archive $(RELEASE30_COMMIT) | tar -x -C $(1)
	@git archive $(RELEASE31_COMMIT) $(RELEASE31_CASE) | tar -x -C $(1)
	@for change in $(2); do \
		patch -p1 --no-backup-if-mismatch --forward --fuzz=0 -d $(1) < $$change > $(1).patch.log 2>&1 \
			|| { cat $(1).patch.log; echo "$@: FAIL, $$change does not apply to $(1)"; exit 1; }; \
		echo "$@: $$change applied to $(1)"; done
	@cd $(1) && $(PYTHON_EXE) flow/eco_design.py design.json "MUSKIE_REVISION=8'h$(RELEASE31_REVISION)" \
		--bench "EXPECTED_REVISION=8'h$(RELEASE31_REVISION)" -o $(RELEASE31_DESIGN)
endef

release31-tree: release31-changes
	$(call release31_copy,$(RELEASE31_TREE),$(RELEASE31_RTL_PATCH) $(RELEASE31_BENCH_PATCH) $(RELEASE31_UNIT_PATCH) \
		$(RELEASE31_MODEL_PATCH))

# Decoder unit bench and the control units' clock-gate bench, on the copy's RTL at the new revision
release31-unit:
	@mkdir -p $(RELEASE31_LOGS)
	@cd $(RELEASE31_TREE) && status=0; \
	REVISION=$(RELEASE31_REVISION) sh tests/unit/control_run.sh control_decoder_tb > build/release31/unit.log 2>&1 || status=1; \
	sh tests/unit/gates_control_run.sh >> build/release31/unit.log 2>&1 || status=1; \
	grep "pass\|FAIL\|does not compile\|failed" build/release31/unit.log | head -20; \
	if [ $$status -eq 0 ]; then echo "$@: PASS"; else echo "$@: FAIL (log $(RELEASE31_LOGS)/unit.log)"; fi; \
	exit $$status

# The patched model's decoder cases, which the generator also checks against the specified
# floor and reset values
release31-model:
	@mkdir -p $(RELEASE31_LOGS)
	@cd $(RELEASE31_TREE) && if $(PYTHON_EXE) tests/unit/control_cases.py --revision $(RELEASE31_REVISION) \
		> build/release31/model.log 2>&1; then cat build/release31/model.log; echo "$@: PASS"; \
	else cat build/release31/model.log; echo "$@: FAIL"; exit 1; fi

# Top-level runs in the four-state simulator, from the copy's root, with the defines of its design
# file read ahead of the RTL and the bench at the design file's core period, as in the sign-off
release31-runs:
	@mkdir -p $(RELEASE31_LOGS)
	@cd $(RELEASE31_TREE) && $(PYTHON_EXE) -c 'import json; d = json.load(open("$(RELEASE31_DESIGN)")); \
		defines = {**d.get("defines", {}), **d["bench"].get("defines", {})}; \
		print("".join(f"`define {k} {v}\n" for k, v in defines.items()), end="")' > build/release31/defines.vh
	@cd $(RELEASE31_TREE) && $(PYTHON_EXE) -c 'import json, os; d = json.load(open("$(RELEASE31_DESIGN)")); \
		print(" ".join(os.path.abspath(f) for f in ["build/release31/defines.vh"] + d["files"] + d["bench"]["files"]))' \
		> build/release31/sources.txt
	@cd $(RELEASE31_TREE) && $(PYTHON_EXE) -c 'import json; d = json.load(open("$(RELEASE31_DESIGN)")); \
		print(d["clocks"][0]["period_ns"])' > build/release31/period.txt
	@cd $(RELEASE31_TREE) && runs="$(RELEASE31_RUNS)"; \
	if [ -z "$$runs" ]; then runs=$$($(PYTHON_EXE) -c 'import json; d = json.load(open("$(RELEASE31_DESIGN)")); \
		print(" ".join(p.split("=", 1)[1] for p in d["bench"]["plusargs"]))'); fi; \
	[ -n "$$runs" ] || { echo "$@: FAIL, no runs in $(RELEASE31_TREE)/$(RELEASE31_DESIGN)"; exit 1; }; \
	sources=$$(cat build/release31/sources.txt); period=$$(cat build/release31/period.txt); failed=""; \
	for run in $$runs; do \
		log=build/release31/bench_$$run.log; start=$$(date +%s.%N); \
		$(call sim_run,muskie_sync_tb,$$sources,$(SIM_MODELS),$$log,+test=$$run +period_ns=$$period); status=$$?; \
		seconds=$$(echo "$$start $$(date +%s.%N)" | awk '{ printf "%.1f", $$2 - $$1 }'); \
		last=$$(tail -1 $$log); \
		if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then echo "$@: $$run PASS ($$seconds s)"; \
		else grep "^ERROR" $$log | head -8; echo "$@: $$run FAIL ($$seconds s, log $(RELEASE31_TREE)/$$log)"; \
			failed="$$failed $$run"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "$@: FAIL:$$failed"; exit 1; fi; echo "$@: PASS"

# Every part runs even when an earlier one fails.
release31-tests: release31-tree
	@failed=""; for part in release31-unit release31-model release31-runs; do \
		$(MAKE) --no-print-directory $$part || failed="$$failed $$part"; done; \
	if [ -n "$$failed" ]; then echo "$@: FAIL:$$failed"; exit 1; fi; \
	echo "$@: PASS"

# Bad cases: threshold_defaults with release 3.0's RTL, whose defaults reject the search and which
# takes a ratio of 16, and the decoder cases with release 3.0's model
RELEASE31_BAD := $(RELEASE31)_bad
RELEASE30_RTL := $(RELEASE31_BAD)/release30_rtl
RELEASE30_MODEL := $(RELEASE31_BAD)/release30_model

release31-tests-bad: release31-changes
	$(call release31_copy,$(RELEASE30_RTL),$(RELEASE31_BENCH_PATCH))
	$(call expect_failure,release31-runs RELEASE31_TREE=$(RELEASE30_RTL) RELEASE31_RUNS=threshold_defaults,$(RELEASE30_RTL).log, \
		"burst 0 not acquired at the thresholds of the core reset" "expected enable 1 drained -1 valid 111 rejected 1" \
		"threshold_defaults FAIL")
	$(call release31_copy,$(RELEASE30_MODEL),$(RELEASE31_RTL_PATCH) $(RELEASE31_UNIT_PATCH))
	$(call expect_failure,release31-model RELEASE31_TREE=$(RELEASE30_MODEL),$(RELEASE30_MODEL).log, \
		"thresholds packet c00f1428 005000a3: the model counts 0 rejected" "release31-model: FAIL")

# CI: the decoder unit bench and the new top-level case on the patched copy
ci-release31: release31-tree
	@start=$$(date +%s); status=0; \
	$(MAKE) --no-print-directory release31-unit || status=1; \
	$(MAKE) --no-print-directory release31-runs RELEASE31_RUNS=threshold_defaults || status=1; \
	echo "$@: $$(( $$(date +%s) - start )) s"; exit $$status

# Coverage and the mutant draw of the sign-off, on the patched RTL with the patched bench, judged with
# release 3.1's configuration on the copy's block, modes and power files. The design file names the
# copy's RTL and bench from the project's root, where the bench finds its cases.
release31-function: release31-tree
	$(PYTHON_EXE) -c 'import json, os, sys; design = json.load(open(sys.argv[1])); \
		design["files"] = [os.path.join(sys.argv[2], path) for path in design["files"]]; \
		design["bench"]["files"] = [os.path.join(sys.argv[2], path) for path in design["bench"]["files"]]; \
		print(json.dumps(design, indent=2))' $(RELEASE31_TREE)/$(RELEASE31_DESIGN) $(RELEASE31_TREE) > $(RELEASE31)/design.json
	ln -sfn tree $(RELEASE31)/start_source
	signoff run $(RELEASE31_CONFIG) --only coverage,mutants -D build=$(RELEASE31) -D design=$(RELEASE31)/design.json -j 4 \
		--out $(RELEASE31)/signoff-mutants

# The ageing_pass case on release 3.1's RTL (release 3.0's commit with 3.1's RTL patch), whose pass
# takes 4 cycles an entry and whose acquired reports are dropped at once, must fail: reports that
# waited behind the pass are dropped although the host reads at full rate. Release 3.1's windows
# start B samples early, so its data words differ from the model's: the case's copy clears the
# exact-word flag (128) of every burst and keeps the check of the decided signs.
AGEING_PASS_R31 := $(RELEASE31)_ageing_pass

ageing-pass-r31-bad: release31-changes
	$(call release31_copy,$(AGEING_PASS_R31),$(RELEASE31_RTL_PATCH))
	@printf '%s\n' "\`define MUSKIE_REVISION 8'h42" "\`define EXPECTED_REVISION 8'h42" > $(AGEING_PASS_R31).defines.vh
	@rm -rf $(AGEING_PASS_R31)_case && mkdir -p $(AGEING_PASS_R31)_case/tests/cases && \
		cp -r tests/cases/ageing_pass $(AGEING_PASS_R31)_case/tests/cases/ && \
		$(PYTHON_EXE) -c 'import sys; p = sys.argv[1]; lines = open(p).read().split("\n"); \
		words = [n for n, l in enumerate(lines) if l and not l.startswith("//")]; \
		flags = words[7::16]; [lines.__setitem__(n, "%08x" % (int(lines[n], 16) & ~128)) for n in flags]; \
		open(p, "w").write("\n".join(lines)); print("ageing-pass-r31-bad: exact words cleared in %d bursts" % len(flags))' \
		$(AGEING_PASS_R31)_case/tests/cases/ageing_pass/bursts.hex
	$(call expect_failure,bench-run BENCH_TEST=ageing_pass BENCH_DIR=$(AGEING_PASS_R31)_case \
		BENCH_SOURCES="$(AGEING_PASS_R31).defines.vh $$(ls $(AGEING_PASS_R31)/rtl/*.v) tb/muskie_sync_tb.sv",\
		$(AGEING_PASS_R31).log,"burst 15 (stream 15, position 346) never reported" "status f8420000 00020000" "BENCH FAIL")
