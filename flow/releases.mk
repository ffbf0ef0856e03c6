# Releases 3.0 and 3.1, built and signed off from release 3.0's commit, included by the Makefile.
# Nothing of either comes from the working tree. Each layout is rebuilt from its release record and
# checked against the recorded digests, and the configurations include the block, modes and power
# files of release 3.0's commit, which the rebuild unpacks into the build (start_source).

RELEASE30_RECORD := runs/release_record_3.0.toml
RELEASE31_RECORD := runs/release_record_3.1.toml
RELEASE30_BUILD := build/muskie_sync_r30
RELEASE30_CONFIG := signoff/muskie_sync_r30.toml
RELEASE30_COMMIT = $(shell $(PYTHON_EXE) flow/eco_start.py --record $(RELEASE30_RECORD) --field commit)
RELEASE31_COMMIT = $(shell $(PYTHON_EXE) flow/eco_start.py --record $(RELEASE31_RECORD) --field commit)

# Release 3.1's change files, as its commit holds them
RELEASE31_SOURCE := $(RELEASE31_BUILD)/release_source
RELEASE31_PATCH_NAMES := release_3.1_rtl.patch release_3.1_testbench.patch release_3.1_unit.patch release_3.1_model.patch
RELEASE31_ARGS = RELEASE_RECORD=$(RELEASE30_RECORD) ECO=$(RELEASE31_SOURCE)/eco/release_3.1.txt \
	ECO_BUILD=$(RELEASE31_BUILD) ECO_PATCHES="$(addprefix $(RELEASE31_SOURCE)/eco/,$(RELEASE31_PATCH_NAMES))" \
	ECO_DEFINES="MUSKIE_REVISION=8'h42" ECO_BENCH_DEFINES="EXPECTED_REVISION=8'h42" \
	ECO_SIGNOFF_CONFIG=$(RELEASE31_CONFIG) ECO_DESIGN_BASE=$(RELEASE31_BUILD)/start_source/design.json

.PHONY: signoff-3.0 signoff-3.1 release-3.0-layout release-3.1-layout

# Release 3.0: the layout rebuilt from its record, a design file that names the RTL and bench of its
# commit, its sign-off under its own name and record rows, then the project's checks on that layout
release-3.0-layout:
	rm -rf $(RELEASE30_BUILD)
	$(PYTHON_EXE) flow/eco_start.py --record $(RELEASE30_RECORD) --start $(RELEASE30_BUILD) --rebuild \
		--source $(RELEASE30_BUILD)/start_source --log $(RELEASE30_BUILD)/logs/release_build.log $(tool_version_args)
	$(PYTHON_EXE) flow/eco_design.py $(RELEASE30_BUILD)/start_source/design.json "MUSKIE_REVISION=8'h40" \
		--bench "EXPECTED_REVISION=8'h40" --rtl-of $(RELEASE30_BUILD)/start_source/design.json \
		--bench-of $(RELEASE30_BUILD)/start_source/design.json -o $(RELEASE30_BUILD)/design.json

signoff-3.0: release-3.0-layout
	status=0; signoff run $(RELEASE30_CONFIG) -D build=$(RELEASE30_BUILD) -D design=$(RELEASE30_BUILD)/design.json \
		-j $(THREADS) --out $(RELEASE30_BUILD)/signoff $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory own-checks CHANGED_LAYOUT=$(RELEASE30_BUILD) CHANGED_CONFIG=$(RELEASE30_CONFIG) \
		CHANGED_LIST= SCAN_REPORT=$(RELEASE30_BUILD)/reports/scan_chains.rpt || status=1; \
	sha256sum $(addprefix $(RELEASE30_BUILD)/,final.def final.gds final.v); exit $$status

# Release 3.1: release 3.0 rebuilt from its record and changed by the stage of release 3.1's own
# commit, which stops unless both layouts have their recorded digests. The changed RTL is release
# 3.0's archive with 3.1's patches, synthesized with its defines as the reference of the sign-off.
release-3.1-layout:
	rm -rf $(RELEASE31_BUILD)
	$(PYTHON_EXE) flow/eco_start.py --record $(RELEASE31_RECORD) --start $(RELEASE31_BUILD)/release --rebuild \
		--source $(RELEASE31_SOURCE) --log $(RELEASE31_BUILD)/logs/release_build.log $(tool_version_args)
	cp $(addprefix $(RELEASE31_BUILD)/release/,final.def final.gds final.v) $(RELEASE31_BUILD)/
	ln -sfn release_base $(RELEASE31_BUILD)/start
	ln -sfn release_base_source $(RELEASE31_BUILD)/start_source
	$(MAKE) --no-print-directory eco-synth $(RELEASE31_ARGS)

signoff-3.1: release-3.1-layout
	status=0; $(MAKE) --no-print-directory eco-signoff-only $(RELEASE31_ARGS) || status=1; \
	$(MAKE) --no-print-directory own-checks CHANGED_LAYOUT=$(RELEASE31_BUILD) CHANGED_CONFIG=$(RELEASE31_CONFIG) \
		CHANGED_LIST=$(RELEASE31_SOURCE)/eco/release_3.1.txt || status=1; \
	sha256sum $(addprefix $(RELEASE31_BUILD)/,final.def final.gds final.v); exit $$status
