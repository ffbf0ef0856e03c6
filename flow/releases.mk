# Releases 3.0 and 3.1, built and signed off from release 3.0's commit, included by the Makefile.
# Nothing of either comes from the working tree. Each layout is rebuilt from its release record and
# checked against the recorded digests, and the configurations include the block, modes and power
# files of release 3.0's commit, which the rebuild unpacks into the build (start_source).
#
# The sign-off runs the bench from the root of the project it runs in, and the bench opens its cases
# by paths from there. The cases of releases 3.0 and 3.1 are those of release 3.0's tree, which the
# working tree's no longer equal, so each of these sign-offs runs in the release's own tree in the
# build folder (start_source for 3.0, change_source for 3.1; 3.1's own case release31_threshold_defaults
# comes from release 3.1's commit). The tree gets the sign-off
# configuration, the record rows of runs/signoff.csv (copied back after a --record run), a link
# release_build to the build folder, and a design file (design_tree.json in the build) that names
# the RTL, bench and cases from the tree's root. No lock lies beside that tree, so the sign-off's lock
# check does not apply there; the tree's limits file must equal the project's copy, which the
# products' sign-offs compare with the lock.
# $(1) build folder, $(2) tree, $(3) configuration, $(4) RTL define, $(5) bench define, $(6) a case
# folder of the release's own commit that its tree lacks, copied into the tree's tests/cases
define tree_signoff
$(if $(6),cp -r $(6) $(2)/tests/cases/ || exit 1;) cmp signoff/muskie_sync.limits.toml $(2)/signoff/muskie_sync.limits.toml \
	|| { echo "tree sign-off: $(2)/signoff/muskie_sync.limits.toml is not the project's copy of the lock"; exit 1; }; \
cp $(3) $(2)/$(3) && cp runs/signoff.csv $(2)/runs/signoff.csv && ln -sfn $$(realpath $(1)) $(2)/release_build \
	&& (cd $(2) && $(PYTHON_EXE) $(CURDIR)/flow/eco_design.py release_build/start_source/design.json "$(4)" \
		--bench "$(5)" --rtl-of design.json --root . --bench-of design.json -o release_build/design_tree.json) \
	|| exit 1; \
status=0; (cd $(2) && signoff run $(3) -D build=release_build -D design=release_build/design_tree.json \
	-j $(THREADS) --out release_build/signoff $(SIGNOFF_ARGS)) || status=1; \
case " $(SIGNOFF_ARGS) " in *" --record "*) cp $(2)/runs/signoff.csv runs/signoff.csv;; esac; exit $$status
endef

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
	ECO_SIGNOFF_CONFIG=$(RELEASE31_CONFIG) ECO_DESIGN_BASE=$(RELEASE31_BUILD)/start_source/design.json \
	ECO_TREE_SIGNOFF=1

.PHONY: signoff-3.0 signoff-3.1 release-3.0-layout release-3.1-layout

# Release 3.0: the layout rebuilt from its record, a design file that names the RTL and bench of its
# commit, its sign-off under its own name and record rows, then the project's checks on that layout
release-3.0-layout:
	rm -rf $(RELEASE30_BUILD)
	$(PYTHON_EXE) flow/eco_start.py --record $(RELEASE30_RECORD) --start $(RELEASE30_BUILD) --rebuild \
		--source $(RELEASE30_BUILD)/start_source --log $(RELEASE30_BUILD)/logs/release_build.log $(tool_version_args)
	$(PYTHON_EXE) flow/eco_design.py $(RELEASE30_BUILD)/start_source/design.json "MUSKIE_REVISION=8'h40" \
		--rtl-of $(RELEASE30_BUILD)/start_source/design.json -o $(RELEASE30_BUILD)/design.json

signoff-3.0: release-3.0-layout
	status=0; ( $(call tree_signoff,$(RELEASE30_BUILD),$(RELEASE30_BUILD)/start_source,$(RELEASE30_CONFIG),MUSKIE_REVISION=8'h40,EXPECTED_REVISION=8'h40) ) || status=1; \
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
	status=0; ( $(call tree_signoff,$(RELEASE31_BUILD),$(RELEASE31_BUILD)/change_source,$(RELEASE31_CONFIG),MUSKIE_REVISION=8'h42,EXPECTED_REVISION=8'h42,$(RELEASE31_SOURCE)/tests/cases/release31_threshold_defaults) ) || status=1; \
	$(MAKE) --no-print-directory own-checks CHANGED_LAYOUT=$(RELEASE31_BUILD) CHANGED_CONFIG=$(RELEASE31_CONFIG) \
		CHANGED_LIST=$(RELEASE31_SOURCE)/eco/release_3.1.txt || status=1; \
	sha256sum $(addprefix $(RELEASE31_BUILD)/,final.def final.gds final.v); exit $$status
