# HALLWAY-FTB build

SHELL := /bin/bash
PYTHON ?= python3
TOP := hallway_ftb
SIGNOFF ?= signoff
# The sign-off level of the main line: the square-slot derivative at 1.2 GHz, release 3.0
LEVEL := $(TOP)_sq
SIGNOFF_CONFIG := signoff/$(LEVEL).toml
# Functional ECO patches on the frozen design, none on the main line now
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
SIGNOFF_CORES ?= 8
# The full run renews runs/signoff.csv, which is then committed
SIGNOFF_FLAGS ?= --record
CELL_DIR ?= build/synth/cells

.PHONY: all test ci-function ci-flow ci-early ci-equiv ci-checks ci-eco signoff signoff-only \
	cells check-cells check-floorplan model handoff handoff-stage clean

all: handoff

# Stages rerun when an input's content changes, not its date: each input is seen
# through a stamp that is rewritten only when the file's checksum changes
STAMP_DIR := build/stamps
content = $(patsubst %,$(STAMP_DIR)/%.sha,$(1))

$(STAMP_DIR)/%.sha: % FORCE
	@mkdir -p $(@D)
	@sha256sum $< > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

.PHONY: FORCE
FORCE:

# The last layout stage, whose database sign-off judges and the hand-off views come from
FINAL_STAGE := 7_eco

# Bump feed points at the committed offset, on the grid of the layout that sign-off feeds. No layout
# stage reads the lattice's settings, so a new offset reruns this step alone; FEEDS_STAGE=2_pdn
# takes the grid as soon as it is built.
FEEDS_STAGE ?= $(FINAL_STAGE)

include tools/synth.mk
include tools/equiv.mk
include tools/sim.mk
include tools/layout.mk
include tools/route.mk
include tools/checks.mk
include tools/tools.mk
include tools/proofs.mk

# Generate the yield-approved cell list
cells: $(CELL_DIR)/dont_use_cells.txt

$(CELL_DIR)/dont_use_cells.txt $(CELL_DIR)/allowed_cells.txt &: $(call content,scripts/cell_list.py)
	$(PYTHON) scripts/cell_list.py --out $(CELL_DIR)

# Regenerate the directed cases from the reference model
model:
	$(PYTHON) model/gen_cases.py

# Hold a netlist to the cell list and the SLVT share
CHECK_NETLIST ?= $(LAYOUT_DIR)/$(FINAL_STAGE).v
check-cells: $(CELL_DIR)/allowed_cells.txt
	$(PYTHON) scripts/check_cells.py --allowed $(CELL_DIR)/allowed_cells.txt $(CHECK_NETLIST)

# Hold the placed design and the settings to the floorplan and scan targets, and the die to the level's goals
CHECK_DEF ?= $(LAYOUT_DIR)/3_repair.def
CHECK_LIMITS ?= signoff/$(LEVEL).limits.toml
check-floorplan:
	$(PYTHON) scripts/check_floorplan.py --def $(CHECK_DEF) --layout-dir $(LAYOUT_DIR) --limits $(CHECK_LIMITS)

# Static drop: the power table of a sign-off run, and the specification's power of each macro in W,
# from the level's limits
IR_POWER ?= build/signoff/$(LEVEL)/power/instances.tsv
IR_MACRO_POWER = $(shell $(PYTHON) -c 'import sys, tomllib; macros = tomllib.load(open(sys.argv[1], "rb"))["power"]["macro_mw"]; \
	print(" ".join(f"{name} {value / 1000:g}" for name, value in macros.items()))' signoff/$(LEVEL).limits.toml)

# The drop at every offset of the bump lattice, on the layout and power table that sign-off judges;
# make ir-lattice fails unless the committed offset (bump_offset in flow/bump_settings.tcl) is the
# worst and every offset is within the level's ir_drop_pct, and make signoff runs it after sign-off
IR_LATTICE_DEF ?= $(LAYOUT_DIR)/$(FINAL_STAGE).def
IR_LATTICE_THREADS ?= 2
IR_LIMITS ?= signoff/$(LEVEL).limits.toml
IR_LIMIT_PCT = $(shell $(PYTHON) -c 'import sys, tomllib; print(tomllib.load(open(sys.argv[1], "rb"))["limits"]["ir_drop_pct"])' \
	$(IR_LIMITS) 2>/dev/null)

# Continuous integration
test: ci-function ci-flow ci-early ci-equiv ci-checks $(if $(ECO_PATCHES),ci-eco)

ci-function:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/ci/function -j $(SIGNOFF_CORES)

ci-flow: layout-gate
	$(PYTHON) scripts/check_flow.py --report $(LAYOUT_DIR)/reports/5_route_gate.rpt \
		--log $(LAYOUT_DIR)/logs/5_route_gate.log

ci-early: $(LAYOUT_DIR)/3_repair.odb
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(LAYOUT_DIR)/3_repair.def --out build/ci/early -j $(SIGNOFF_CORES)

ci-equiv:
	$(MAKE) equiv EQ_NETLIST=$(LAYOUT_DIR)/5_route.v EQ_NAME=route

# An ECO: sign-off's lock, design and bench on the patched copy, the ECO stage on the frozen final
# database through detailed routing with the same gate, and equivalence with the patched RTL
# A metal-only ECO runs its stage, whose timing fails on a changed net with negative slack, and its mask list
ci-eco: eco-synth
	$(SIGNOFF) run $(ECO_CONFIG) --only lock,design,bench --out build/ci/eco_function -j $(SIGNOFF_CORES)
	$(if $(filter metal,$(ECO_KIND)),$(MAKE) eco-metal,$(MAKE) eco-gate)
	$(if $(filter metal,$(ECO_KIND)),,$(PYTHON) scripts/check_flow.py --report $(ECO_LAYOUT_DIR)/reports/$(ECO_STAGE)_gate.rpt \
		--log $(ECO_LAYOUT_DIR)/logs/$(ECO_STAGE)_gate.log)
	$(MAKE) equiv ECO_SUBMAKE=1 SYNTH_DIR=$(ECO_SYNTH_DIR) SYNTH_RTL="$(ECO_RTL)" \
		EQ_NETLIST=$(ECO_LAYOUT_DIR)/$(ECO_STAGE).v EQ_NAME=eco

ci-checks:
	$(MAKE) sim-apb
	$(MAKE) check-floorplan CHECK_DEF=$(LAYOUT_DIR)/3_repair.def
	$(MAKE) check-cells CHECK_NETLIST=$(LAYOUT_DIR)/5_route.v

# Full sign-off from a clean checkout, then the project's own checks; every step runs,
# and the target fails if any of them failed. While the main line carries ECO patches, make signoff
# builds the frozen release to GDS, applies the ECO and signs off the ECO's release.
ifeq ($(ECO_PATCHES),)
signoff: signoff-base
else
signoff: signoff-eco
endif

.PHONY: signoff-base
signoff-base: $(LAYOUT_DIR)/$(FINAL_STAGE).gds layout-views layout-feeds
	status=0; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES) || status=1; \
	$(MAKE) sim-apb || status=1; \
	$(MAKE) check-scan NETLIST=$(CHECKS_DIR)/netlists/$(FINAL_STAGE).v || status=1; \
	$(MAKE) check-reset RESET_NETLIST=$(CHECKS_DIR)/netlists/$(FINAL_STAGE).v || status=1; \
	$(MAKE) check-cells CHECK_NETLIST=$(LAYOUT_DIR)/$(FINAL_STAGE).v || status=1; \
	$(MAKE) check-floorplan CHECK_DEF=$(LAYOUT_DIR)/$(FINAL_STAGE).def || status=1; \
	$(MAKE) check-abstract || status=1; \
	$(MAKE) check-pins || status=1; \
	$(MAKE) ir-lattice || status=1; \
	$(MAKE) scope || status=1; \
	$(MAKE) equiv EQ_NETLIST=$(LAYOUT_DIR)/$(FINAL_STAGE).v EQ_NAME=final || status=1; \
	echo "signoff: own checks and sign-off ended with status $$status"; exit $$status

# Parasitics of a routed stage as sign-off extracts them, for the stages after routing and the views
$(LAYOUT_DIR)/extract/%/SS.spef $(LAYOUT_DIR)/extract/%/FF.spef &: $(call content,flow/extract.tcl flow/config.tcl) $(LAYOUT_DIR)/%.odb
	@mkdir -p $(LAYOUT_DIR)/logs
	set -o pipefail; LAYOUT_DIR=$(abspath $(LAYOUT_DIR)) EXTRACT_STAGE=$* EXTRACT_DIR=$(abspath $(LAYOUT_DIR)/extract/$*) \
		$(OPENROAD) -no_splash -no_init -threads 8 -exit flow/extract.tcl 2>&1 | tee $(LAYOUT_DIR)/logs/$*_extract.log

# Failing setup endpoints by class (start and end unit, ports by interface) and the next-block loop's
# slack, timed on the database, parasitics and libraries of a sign-off run
CLASS_RUN ?= build/signoff/$(LEVEL)
CLASS_OUT ?= build/timing_classes/classes.tsv
.PHONY: timing-classes
timing-classes:
	@mkdir -p $(dir $(CLASS_OUT))
	set -o pipefail; CLASS_RUN=$(abspath $(CLASS_RUN)) CLASS_OUT=$(abspath $(CLASS_OUT)) \
		$(OPENROAD) -no_splash -no_init -threads 1 -exit flow/endpoint_classes.tcl 2>&1 | tee $(basename $(CLASS_OUT)).log

# Timing of the override and of a trial join of a new term on spare gates, before a metal-only change of
# the override condition, on the database, parasitics and libraries of a sign-off run
TRIAL_RUN ?= build/signoff/$(LEVEL)
TRIAL_OUT ?= build/override_trial
.PHONY: override-trial
override-trial:
	@mkdir -p $(TRIAL_OUT)
	set -o pipefail; TRIAL_RUN=$(abspath $(TRIAL_RUN)) TRIAL_OUT=$(abspath $(TRIAL_OUT)) \
		$(OPENROAD) -no_splash -no_init -threads 2 -exit flow/override_trial.tcl 2>&1 | tee $(TRIAL_OUT)/override_trial.log

# Hand-off views from the final stage
FINAL_DB = $(LAYOUT_DIR)/$(FINAL_STAGE).odb
LAYOUT_VIEWS = $(LAYOUT_DIR)/views
HANDOFF_DIR ?= build/handoff
PROCESSES = SS FF
MODES = func shift

# Write each view in a session of its own, so that no corner sees another's libraries
$(LAYOUT_VIEWS)/%: SHELL := /bin/bash
$(LAYOUT_VIEWS)/%: export LAYOUT_FINAL_STAGE = $(FINAL_STAGE)

$(LAYOUT_VIEWS)/$(TOP).lef: $(call content,flow/views.tcl) $(FINAL_DB)
	$(call layout_stage,flow/views.tcl,abstract,views_abstract)

$(LAYOUT_VIEWS)/$(TOP)_%.spef: export LAYOUT_VIEWS_SPEF = $(abspath $(LAYOUT_DIR))/extract/$(FINAL_STAGE)/$*.spef
$(LAYOUT_VIEWS)/$(TOP)_%.spef: $(call content,flow/views.tcl) $(FINAL_DB) $(LAYOUT_DIR)/extract/$(FINAL_STAGE)/%.spef
	$(call layout_stage,flow/views.tcl,spef_$*,views_spef_$*)

$(LAYOUT_VIEWS)/$(TOP)_%.lib: $(call content,flow/views.tcl $(LAYOUT_SDC)) $(LAYOUT_VIEWS)/$(TOP)_%.spef
	$(call layout_stage,flow/views.tcl,lib_$*,views_lib_$*)

$(LAYOUT_VIEWS)/$(TOP)_func_%.sdc: $(call content,flow/views.tcl flow/standalone_sdc.tcl constraints/func.sdc) \
		$(LAYOUT_VIEWS)/$(TOP)_%.spef
	$(call layout_stage,flow/views.tcl,sdc_func_$*,views_sdc_func_$*)

$(LAYOUT_VIEWS)/$(TOP)_shift_%.sdc: $(call content,flow/views.tcl flow/standalone_sdc.tcl constraints/shift.sdc) \
		$(LAYOUT_VIEWS)/$(TOP)_%.spef
	$(call layout_stage,flow/views.tcl,sdc_shift_$*,views_sdc_shift_$*)

.PHONY: layout-views check-abstract check-abstract-cases
layout-views: $(LAYOUT_VIEWS)/$(TOP).lef $(foreach process,$(PROCESSES),$(LAYOUT_VIEWS)/$(TOP)_$(process).lib)

# The final stage writes its netlist, and the scan stitch stage the chain order, beside the database
$(LAYOUT_DIR)/$(FINAL_STAGE).v: $(FINAL_DB)
ifeq ($(ECO_SUBMAKE),)
$(LAYOUT_DIR)/scan_chains.json: $(LAYOUT_DIR)/3_scan_stitch.odb ;
endif

# List the spare cells of the final layout with their places, and after a metal-only ECO those it used
SPARE_START ?=
$(LAYOUT_DIR)/spare_cells.tsv: $(call content,scripts/spare_list.py) $(FINAL_DB)
	$(PYTHON) scripts/spare_list.py --def $(LAYOUT_DIR)/$(FINAL_STAGE).def $(if $(SPARE_START),--start $(SPARE_START)) --out $@

# Gather the views into one folder with a manifest of sizes, checksums and the commit
HANDOFF_FILES = $(LAYOUT_DIR)/$(FINAL_STAGE).gds $(LAYOUT_DIR)/$(FINAL_STAGE).v $(LAYOUT_VIEWS)/$(TOP).lef \
	$(foreach process,$(PROCESSES),$(LAYOUT_VIEWS)/$(TOP)_$(process).lib $(LAYOUT_VIEWS)/$(TOP)_$(process).spef \
		$(foreach mode,$(MODES),$(LAYOUT_VIEWS)/$(TOP)_$(mode)_$(process).sdc)) \
	$(LAYOUT_DIR)/scan_chains.json scripts/cell_list.py $(CELL_DIR)/allowed_cells.txt $(LAYOUT_DIR)/spare_cells.tsv
# Hand off the final stage, or the ECO's layout while the main line carries ECO patches
ifeq ($(ECO_PATCHES),)
handoff: handoff-stage
else
handoff:
	$(MAKE) --no-print-directory handoff-stage ECO_SUBMAKE=1 LAYOUT_DIR=$(ECO_LAYOUT_DIR) FINAL_STAGE=$(ECO_STAGE) \
		$(if $(filter metal,$(ECO_KIND)),SPARE_START=$(LAYOUT_DIR)/$(FINAL_STAGE).def)
endif

handoff-stage: $(HANDOFF_FILES) FORCE
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)/cells
	cp $(LAYOUT_DIR)/$(FINAL_STAGE).gds $(HANDOFF_DIR)/$(TOP).gds
	cp $(LAYOUT_DIR)/$(FINAL_STAGE).v $(HANDOFF_DIR)/$(TOP).v
	cp $(filter $(LAYOUT_VIEWS)/%,$(HANDOFF_FILES)) $(LAYOUT_DIR)/scan_chains.json $(LAYOUT_DIR)/spare_cells.tsv \
		scripts/cell_list.py $(HANDOFF_DIR)/
	cp $(CELL_DIR)/*.txt $(CELL_DIR)/*.tsv $(HANDOFF_DIR)/cells/
	@commit=$$(git rev-parse HEAD); \
	if [ -n "$$(git status --porcelain --untracked-files=no)" ]; then commit="$$commit with uncommitted changes"; fi; \
	{ \
		echo "# $(TOP) hand-off from the $(FINAL_STAGE) layout of commit $$commit"; \
		echo "# $(TOP).gds holds fakeram_256x64 and fakeregfile_64x64 as empty cells, since the kit has no layout for them."; \
		echo "# The Liberty views are estimates where their arcs pass through those macros, whose timing is typical only."; \
		echo "# The SS and FF parasitics come from the kit's one set of extraction rules, so their wires are the same."; \
		echo "# Each SDC holds the port delays of one mode at one corner, at the final tree's mean clock arrival."; \
		printf 'file\tbytes\tsha256\n'; \
		cd $(HANDOFF_DIR) && find . -type f ! -name 'manifest.tsv*' | sed 's|^\./||' | LC_ALL=C sort | while read -r file; do \
			printf '%s\t%s\t%s\n' "$$file" "$$(stat -c %s "$$file")" "$$(sha256sum "$$file" | cut -d ' ' -f 1)"; \
		done; \
	} > $(HANDOFF_DIR)/manifest.tsv.new
	mv $(HANDOFF_DIR)/manifest.tsv.new $(HANDOFF_DIR)/manifest.tsv
	@echo "handoff: $$(grep -c -v -e '^#' -e '^file' $(HANDOFF_DIR)/manifest.tsv) files in $(HANDOFF_DIR), listed in manifest.tsv"

# Hold the abstract to the final layout
CHECK_LEF ?= $(LAYOUT_VIEWS)/$(TOP).lef
CHECK_ABSTRACT_DEF ?= $(LAYOUT_DIR)/$(FINAL_STAGE).def
check-abstract: $(CHECK_LEF)
	$(PYTHON) scripts/check_abstract.py --lef $(CHECK_LEF) --def $(CHECK_ABSTRACT_DEF)

# Show that the abstract check passes on the built abstract and fails on each edit of it
ABSTRACT_CASES_DIR = $(CHECKS_DIR)/abstract_cases
check-abstract-cases: $(LAYOUT_VIEWS)/$(TOP).lef
	@mkdir -p $(ABSTRACT_CASES_DIR)
	@echo "check-abstract-cases: the built abstract must pass"
	$(PYTHON) scripts/check_abstract.py --lef $(LAYOUT_VIEWS)/$(TOP).lef --def $(CHECK_ABSTRACT_DEF)
	for edit in tests/cases/bad_abstract_*.awk; do \
		case=$$(basename $$edit .awk); \
		echo "check-abstract-cases: $$case must fail"; \
		awk -f $$edit $(LAYOUT_VIEWS)/$(TOP).lef > $(ABSTRACT_CASES_DIR)/$$case.lef || exit 2; \
		if cmp -s $(LAYOUT_VIEWS)/$(TOP).lef $(ABSTRACT_CASES_DIR)/$$case.lef; then \
			echo "check-abstract-cases: $$edit changed nothing"; exit 1; \
		fi; \
		$(PYTHON) scripts/check_abstract.py --lef $(ABSTRACT_CASES_DIR)/$$case.lef --def $(CHECK_ABSTRACT_DEF); \
		test $$? -eq 1 || exit 1; \
	done

# Time the final layout with the project's and with the stand-alone constraints of one mode, each
# corner and each set in a session of its own, and compare them group by group (after make handoff)
TIMER ?= sta
COMPARE_MODE ?= func
COMPARE_DIR ?= build/compare
COMPARE_STANDALONE_DIR ?= $(LAYOUT_VIEWS)
COMPARE_LIBERTY_RUN ?=
COMPARE_ENV = LAYOUT_DIR=$(abspath $(LAYOUT_DIR)) LAYOUT_FINAL_STAGE=$(FINAL_STAGE) \
	COMPARE_DIR=$(abspath $(COMPARE_DIR)) COMPARE_MODE=$(COMPARE_MODE) \
	$(if $(COMPARE_LIBERTY_RUN),COMPARE_LIBERTY_RUN=$(abspath $(COMPARE_LIBERTY_RUN)))
COMPARE_FIGURES = $(foreach process,$(PROCESSES),$(COMPARE_DIR)/project_$(COMPARE_MODE)_$(process).tsv \
	$(COMPARE_DIR)/standalone_$(COMPARE_MODE)_$(process).tsv)

# Time one constraint set at one corner
define compare_session
	@mkdir -p $(COMPARE_DIR)
	rm -f $@
	set -o pipefail; $(COMPARE_ENV) COMPARE_STEP=time COMPARE_LABEL=$(1) COMPARE_PROCESS=$(2) COMPARE_SDC=$(3) \
		$(TIMER) -no_init -exit flow/compare_sdc.tcl 2>&1 | tee $(COMPARE_DIR)/$(1)_$(COMPARE_MODE)_$(2).log
endef

$(COMPARE_DIR)/project_$(COMPARE_MODE)_%.tsv: FORCE
	$(call compare_session,project,$*,$(abspath constraints/$(COMPARE_MODE).sdc))

$(COMPARE_DIR)/standalone_$(COMPARE_MODE)_%.tsv: FORCE
	$(call compare_session,standalone,$*,$(abspath $(COMPARE_STANDALONE_DIR))/$(TOP)_$(COMPARE_MODE)_$*.sdc)

.PHONY: compare-sdc compare-sdc-cases
compare-sdc: $(COMPARE_FIGURES)
	$(COMPARE_ENV) COMPARE_STEP=compare COMPARE_PROCESSES="$(PROCESSES)" tclsh flow/compare_sdc.tcl

# Show that the comparison passes on the built constraints and fails on each edit of them
COMPARE_CASES_DIR = $(COMPARE_DIR)/cases
compare-sdc-cases: compare-sdc
	@for edit in tests/cases/bad_sdc_*.awk; do \
		case=$$(basename $$edit .awk); \
		echo "compare-sdc-cases: $$case must fail"; \
		mkdir -p $(COMPARE_CASES_DIR)/$$case; \
		for process in $(PROCESSES); do \
			sdc=$(TOP)_$(COMPARE_MODE)_$$process.sdc; \
			awk -f $$edit $(COMPARE_STANDALONE_DIR)/$$sdc > $(COMPARE_CASES_DIR)/$$case/$$sdc || exit 2; \
			if cmp -s $(COMPARE_STANDALONE_DIR)/$$sdc $(COMPARE_CASES_DIR)/$$case/$$sdc; then \
				echo "compare-sdc-cases: $$edit changed nothing in $$sdc"; exit 1; \
			fi; \
			cp $(COMPARE_DIR)/project_$(COMPARE_MODE)_$$process.tsv $(COMPARE_CASES_DIR)/$$case/; \
		done; \
		$(MAKE) --no-print-directory compare-sdc COMPARE_DIR=$(COMPARE_CASES_DIR)/$$case \
			COMPARE_STANDALONE_DIR=$(COMPARE_CASES_DIR)/$$case \
			$(foreach process,$(PROCESSES),-o $(COMPARE_CASES_DIR)/$$case/project_$(COMPARE_MODE)_$(process).tsv) \
			> $(COMPARE_CASES_DIR)/$$case/compare.log 2>&1 && { echo "compare-sdc-cases: $$case passed"; exit 1; }; \
		grep "compare_sdc: FAIL" $(COMPARE_CASES_DIR)/$$case/compare.log || { echo "compare-sdc-cases: $$case did not run"; exit 1; }; \
	done

# Worst setup slack at SS and hold slack at FF of each interface in both modes, timed on the database,
# parasitics and libraries of a sign-off run with the project's constraints, each mode and corner apart
INTERFACE_RUN ?= build/signoff/$(LEVEL)
INTERFACE_DIR ?= build/interface_slack
INTERFACE_FIGURES = $(foreach mode,$(MODES),$(foreach process,$(PROCESSES),$(INTERFACE_DIR)/$(mode)_$(process).tsv))

$(INTERFACE_DIR)/%.tsv: FORCE
	@mkdir -p $(INTERFACE_DIR)
	rm -f $@
	set -o pipefail; INTERFACE_STEP=time INTERFACE_DIR=$(abspath $(INTERFACE_DIR)) INTERFACE_RUN=$(abspath $(INTERFACE_RUN)) \
		INTERFACE_MODE=$(word 1,$(subst _, ,$*)) INTERFACE_PROCESS=$(word 2,$(subst _, ,$*)) \
		$(OPENROAD) -no_splash -no_init -threads 1 -exit flow/interface_slack.tcl 2>&1 | tee $(INTERFACE_DIR)/$*.log

.PHONY: interface-slack
interface-slack: $(INTERFACE_FIGURES)
	INTERFACE_STEP=table INTERFACE_DIR=$(abspath $(INTERFACE_DIR)) tclsh flow/interface_slack.tcl

# Functional ECO: the frozen tree with the patches in eco/ applied to a copy under build/, synthesized
# and sign-off checked on its own, and built as an ECO stage on the frozen final routed database. ECO 2
# (release 2.1) is a named list of edits on release 2.0's final netlist (ECO_KIND metal): spare cells
# rewired in metal, and new cells where the list adds them, as ECO 2's nine cells. Release 1.1 (ECO 1
# on release 1.0) copied new cones into the layout (ECO_KIND function) and keeps its own patches at its
# commit.
ECO_NAME := eco2
ECO_KIND := metal
ECO_DIR := build/$(ECO_NAME)
ECO_TREE := $(ECO_DIR)/tree
ECO_SOURCES := design.json $(sort $(wildcard rtl/*.sv tb/*.sv tb/models/*.v model/*.py tests/*.sv tests/cases/*))
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_LAYOUT_DIR := $(ECO_DIR)/layout
ECO_CONFIG := signoff/$(LEVEL)_$(ECO_NAME).toml

.PHONY: eco-tree eco-synth

# Note the list of patches, so that a removed or renamed patch also rebuilds the copy
$(ECO_DIR)/patches.list: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(ECO_PATCHES) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

# Copy the sources and apply the patches in order
$(ECO_TREE)/.patched: $(call content,$(ECO_SOURCES) $(ECO_PATCHES)) $(ECO_DIR)/patches.list
	rm -rf $(ECO_TREE)
	mkdir -p $(ECO_TREE)
	cp --parents $(ECO_SOURCES) $(ECO_TREE)/
	for patch in $(ECO_PATCHES); do \
		echo "eco: applying $$patch"; \
		patch -p1 -s -d $(ECO_TREE) --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@

eco-tree: $(ECO_TREE)/.patched

# Synthesize the patched RTL; this netlist is the ECO's synthesized netlist
ifeq ($(ECO_SUBMAKE),)
$(ECO_SYNTH_DIR)/$(TOP).v: $(ECO_TREE)/.patched $(call content,tools/synth.tcl $(SYNTH_SDC)) $(CELL_DIR)/dont_use_cells.txt
	$(MAKE) --no-print-directory synth ECO_SUBMAKE=1 SYNTH_DIR=$(ECO_SYNTH_DIR) \
		SYNTH_RTL="$(addprefix $(ECO_TREE)/,$(SYNTH_RTL))"
endif

eco-synth: $(ECO_SYNTH_DIR)/$(TOP).v

# The ECO's final stage starts from 1.0's final database (FINAL_STAGE under build/layout) and copies
# into it the cones of the endpoints whose function changed, under names that start with the prefix
ECO_PREFIX := $(ECO_NAME)_
ECO_STAGE := 8_$(ECO_NAME)
ECO_DB = $(ECO_LAYOUT_DIR)/$(ECO_STAGE).odb
ECO_RTL = $(addprefix $(ECO_TREE)/,$(SYNTH_RTL))
ECO_CHECKS_DIR = $(ECO_DIR)/checks
ECO_CHECKS_NETLIST = $(ECO_CHECKS_DIR)/netlists/$(ECO_STAGE).v
ECO_CONES_TCL := $(ECO_LAYOUT_DIR)/cones.tcl
ECO_CONES_REPORT := $(ECO_LAYOUT_DIR)/cones.rpt
ECO_CHANGES := $(ECO_LAYOUT_DIR)/reports/$(ECO_STAGE)_changes.tsv
ECO_STAGE_FILES := $(addprefix $(ECO_LAYOUT_DIR)/$(ECO_STAGE).,odb def v sdc) $(ECO_LAYOUT_DIR)/scan_chains.json $(ECO_CHANGES)
ECO_FROZEN := $(ECO_LAYOUT_DIR)/frozen.toml
ECO_LEFS = $(foreach flavour,R L SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
	$(KIT_DIR)/lef/fakeram_256x64.lef $(KIT_DIR)/lef/fakeregfile_64x64.lef
ECO_LIBERTY = $(foreach flavour,RVT LVT SLVT,$(foreach family,AO INVBUF OA SEQ SIMPLE,\
	$(wildcard $(KIT_DIR)/lib/NLDM/asap7sc7p5t_$(family)_$(flavour)_SS_nldm_*.lib*)))

.PHONY: eco-edits eco-layout eco-views signoff-eco

# The sub-makes that take the ECO's layout folder as the final one leave out the rules that build it
ifeq ($(ECO_SUBMAKE)$(ECO_KIND),function)
# Compare every endpoint's cone between the two synthesized netlists and write the edits
$(ECO_CONES_TCL) $(ECO_CONES_REPORT) &: $(call content,scripts/eco_cones.py $(SYNTH_NETLIST) $(ECO_SYNTH_DIR)/$(TOP).v \
		$(LAYOUT_DIR)/$(FINAL_STAGE).v)
	@mkdir -p $(ECO_LAYOUT_DIR)
	@test $(words $(ECO_LIBERTY)) -eq 15 || (echo "eco: expected 15 Liberty files under $(KIT_DIR)"; exit 1)
	$(PYTHON) scripts/eco_cones.py --old $(SYNTH_NETLIST) --new $(ECO_SYNTH_DIR)/$(TOP).v \
		--database $(LAYOUT_DIR)/$(FINAL_STAGE).v --lef $(ECO_LEFS) --liberty $(ECO_LIBERTY) \
		--prefix $(ECO_PREFIX) --work $(ECO_LAYOUT_DIR)/cones --tcl $(ECO_CONES_TCL) --report $(ECO_CONES_REPORT)

eco-edits: $(ECO_CONES_TCL)

include tools/eco.mk

# Stream the ECO's layout with the kit's cells
$(ECO_LAYOUT_DIR)/$(ECO_STAGE).gds: $(call content,scripts/merge_gds.py) $(ECO_LAYOUT_DIR)/$(ECO_STAGE).odb
	@mkdir -p $(ECO_LAYOUT_DIR)/logs
	set -o pipefail; $(PYTHON) scripts/merge_gds.py $(ECO_LAYOUT_DIR)/$(ECO_STAGE).def $@ --top $(TOP) \
		--tech $(KIT_DIR)/KLayout/asap7.lyt --lef $(GDS_LEFS) --gds $(GDS_CELLS) \
		--black-boxes '$(GDS_BLACK_BOXES)' 2>&1 | tee $(ECO_LAYOUT_DIR)/logs/$(ECO_STAGE)_gds.log

# List the changed cells as the frozen comparison's exceptions; signoff/ keeps a copy
$(ECO_FROZEN): $(call content,scripts/eco_frozen.py) $(ECO_CHANGES)
	$(PYTHON) scripts/eco_frozen.py --changes $(ECO_CHANGES) --start $(LAYOUT_DIR)/$(FINAL_STAGE).def \
		--prefix $(ECO_PREFIX) --out $@

eco-layout: $(ECO_LAYOUT_DIR)/$(ECO_STAGE).gds $(ECO_FROZEN)
endif

# Write the ECO's views with the same rules as 1.0's, from its own layout folder
eco-views: $(ECO_DB)
	$(MAKE) --no-print-directory layout-views ECO_SUBMAKE=1 LAYOUT_DIR=$(ECO_LAYOUT_DIR) FINAL_STAGE=$(ECO_STAGE)

# Sign off the ECO from a clean checkout: the frozen database, the ECO stage, the ECO's sign-off run
# and the own checks on the ECO's database; every step runs, and the target fails if any failed
ECO_STAGE_DONE = $(if $(filter metal,$(ECO_KIND)),eco-metal,$(ECO_LAYOUT_DIR)/$(ECO_STAGE).gds $(ECO_FROZEN))
signoff-eco: eco-synth $(ECO_STAGE_DONE) eco-views
	status=0; \
	$(SIGNOFF) run $(ECO_CONFIG) $(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES) || status=1; \
	$(MAKE) sim-apb SIM_APB_ROOT=$(ECO_TREE) SIM_APB_DIR=$(ECO_DIR)/tb_apb || status=1; \
	$(MAKE) check-scan ECO_SUBMAKE=1 LAYOUT_DIR=$(ECO_LAYOUT_DIR) CHECKS_DIR=$(ECO_CHECKS_DIR) \
		NETLIST=$(ECO_CHECKS_NETLIST) CHAINS=$(ECO_LAYOUT_DIR)/scan_chains.json || status=1; \
	$(MAKE) check-reset ECO_SUBMAKE=1 LAYOUT_DIR=$(ECO_LAYOUT_DIR) CHECKS_DIR=$(ECO_CHECKS_DIR) \
		RESET_RTL_DIR=$(ECO_TREE)/rtl RESET_NETLIST=$(ECO_CHECKS_NETLIST) || status=1; \
	$(MAKE) check-cells CHECK_NETLIST=$(ECO_LAYOUT_DIR)/$(ECO_STAGE).v || status=1; \
	$(PYTHON) scripts/check_floorplan.py --def $(ECO_LAYOUT_DIR)/$(ECO_STAGE).def --layout-dir $(LAYOUT_DIR) \
		--limits $(CHECK_LIMITS) --chains $(ECO_LAYOUT_DIR)/scan_chains.json || status=1; \
	$(if $(filter metal,$(ECO_KIND)),$(PYTHON) scripts/spare_list.py --def $(ECO_LAYOUT_DIR)/$(ECO_STAGE).def \
		--start $(LAYOUT_DIR)/$(FINAL_STAGE).def --out $(ECO_LAYOUT_DIR)/spare_cells.tsv || status=1;) \
	$(MAKE) check-abstract CHECK_LEF=$(ECO_LAYOUT_DIR)/views/$(TOP).lef \
		CHECK_ABSTRACT_DEF=$(ECO_LAYOUT_DIR)/$(ECO_STAGE).def || status=1; \
	$(if $(filter metal,$(ECO_KIND)),$(MAKE) check-pins CHECK_LEF=$(ECO_LAYOUT_DIR)/views/$(TOP).lef \
		CHECK_PINS_DEF=$(ECO_LAYOUT_DIR)/$(ECO_STAGE).def CHECK_PINS_NETLIST=$(ECO_LAYOUT_DIR)/$(ECO_STAGE).v || status=1;) \
	$(MAKE) equiv ECO_SUBMAKE=1 SYNTH_DIR=$(ECO_SYNTH_DIR) SYNTH_RTL="$(ECO_RTL)" \
		EQ_NETLIST=$(ECO_LAYOUT_DIR)/$(ECO_STAGE).v EQ_NAME=final || status=1; \
	$(if $(filter metal,$(ECO_KIND)),$(MAKE) eco-metal-masks || status=1;) \
	echo "signoff-eco: own checks and sign-off ended with status $$status"; exit $$status

# Metal-only ECO: a list of edits rewires spare cells on the final routed database, and only the nets
# whose pins change are routed again, on the fewest layers that route clean. Cells, fill and every other
# wire stay as they are. ECO_METAL_EDITS names the list. Its add lines make the change an all-layer one:
# each new cell takes the place of the fill beside a named cell, and no other cell moves.
ECO_METAL_NAME ?= $(ECO_NAME)
ECO_METAL_DIR ?= build/$(ECO_METAL_NAME)/layout
ECO_METAL_STAGE := 8_$(ECO_METAL_NAME)
ECO_METAL_PREFIX ?= $(ECO_METAL_NAME)_
ECO_METAL_EDITS ?= eco/$(ECO_METAL_NAME)_edits.tsv
ECO_METAL_START := $(LAYOUT_DIR)/$(FINAL_STAGE)
ECO_METAL_LAYERS ?=
ECO_METAL_FILES := $(addprefix $(ECO_METAL_DIR)/$(ECO_METAL_STAGE).,odb def v sdc) \
	$(ECO_METAL_DIR)/reports/$(ECO_METAL_STAGE)_summary.rpt
ECO_METAL_MASKS := $(ECO_METAL_DIR)/reports/$(ECO_METAL_STAGE)_masks.rpt

.PHONY: eco-metal eco-metal-timing eco-metal-masks

ifeq ($(ECO_SUBMAKE),)
include tools/eco_metal.mk

# The metal-only change leaves the scan chains as they are
$(ECO_METAL_DIR)/scan_chains.json: $(LAYOUT_DIR)/scan_chains.json
	@mkdir -p $(@D)
	cp $< $@

# Stream the stage's layout as the final stage is streamed
$(ECO_METAL_DIR)/$(ECO_METAL_STAGE).gds: $(call content,scripts/merge_gds.py) $(ECO_METAL_DIR)/$(ECO_METAL_STAGE).def
	@mkdir -p $(ECO_METAL_DIR)/logs
	set -o pipefail; $(PYTHON) scripts/merge_gds.py $(ECO_METAL_DIR)/$(ECO_METAL_STAGE).def $@ --top $(TOP) \
		--tech $(KIT_DIR)/KLayout/asap7.lyt --lef $(GDS_LEFS) --gds $(GDS_CELLS) \
		--black-boxes '$(GDS_BLACK_BOXES)' 2>&1 | tee $(ECO_METAL_DIR)/logs/$(ECO_METAL_STAGE)_gds.log

# List the mask layers that differ from the start's, by a geometric comparison layer by layer
$(ECO_METAL_MASKS): $(call content,scripts/mask_changes.py) $(ECO_METAL_START).gds $(ECO_METAL_DIR)/$(ECO_METAL_STAGE).gds
	$(PYTHON) scripts/mask_changes.py $(ECO_METAL_START).gds $(ECO_METAL_DIR)/$(ECO_METAL_STAGE).gds \
		--layer-names $(KIT_DIR)/KLayout/asap7.lyp $(KIT_DIR)/KLayout/asap7.lyt --out $@

# Write the ECO's frozen table and goals from the edit list and the cells that the stage placed;
# signoff/ keeps a copy
$(ECO_METAL_DIR)/frozen.toml: $(call content,scripts/eco_frozen_table.py $(ECO_METAL_EDITS)) $(ECO_METAL_FILES)
	$(PYTHON) scripts/eco_frozen_table.py --edits $(ECO_METAL_EDITS) \
		--cells $(ECO_METAL_DIR)/reports/$(ECO_METAL_STAGE)_cells.tsv --start $(LAYOUT_DIR)/$(FINAL_STAGE).def \
		--prefix $(ECO_METAL_PREFIX) --out $@

eco-metal: $(ECO_METAL_DIR)/$(ECO_METAL_STAGE).gds $(ECO_METAL_FILES) $(ECO_METAL_DIR)/scan_chains.json \
	$(ECO_METAL_DIR)/frozen.toml eco-metal-timing eco-metal-masks
eco-metal-timing: $(ECO_METAL_TIMING_REPORT)
eco-metal-masks: $(ECO_METAL_MASKS)
endif

# Releases, each rebuilt from its own commit in a work tree under build/releases with that commit's
# own sign-off target; sign-off's record check there holds the run to the release's recorded figures
RELEASE_DIR := build/releases
RELEASE_COMMIT_1.0 := efa503e46f8d768143887c7c4072af4f49f23e3e
RELEASE_TARGET_1.0 := signoff
RELEASE_COMMIT_1.1 := 552fa8759c9bdc62642b37aa163e44e84c9b63e7
RELEASE_TARGET_1.1 := signoff-eco1
RELEASE_COMMIT_2.0 := 90adf6dad83716123735b2a5d2b354297ed1fd21
RELEASE_TARGET_2.0 := signoff
RELEASE_COMMIT_2.1 := e8796fbd311b301851db985692aeb3f300166d72
RELEASE_TARGET_2.1 := signoff
RELEASE_COMMIT_3.0 := 041d51dcb8d4c3ad8497ecacfaa79c508e69eb46
RELEASE_TARGET_3.0 := signoff
RELEASE_CORES ?= $(SIGNOFF_CORES)


# Check out a release's commit afresh, with an empty build folder of its own
release-tree-%:
	@test -n "$(RELEASE_COMMIT_$*)" || { echo "release: no release $*"; exit 1; }
	@git cat-file -e $(RELEASE_COMMIT_$*)^{commit} 2>/dev/null \
		|| { echo "release: commit $(RELEASE_COMMIT_$*) of release $* is not in this clone (fetch its history)"; exit 1; }
	@if [ -e $(RELEASE_DIR)/$* ]; then git worktree remove --force $(RELEASE_DIR)/$* 2>/dev/null || rm -rf $(RELEASE_DIR)/$*; fi
	@git worktree prune
	@mkdir -p $(RELEASE_DIR)
	git worktree add --detach $(RELEASE_DIR)/$* $(RELEASE_COMMIT_$*)

# Rebuild a release to GDS and sign it off with its own commit's target, then print the main figures
.NOTINTERMEDIATE: release-tree-%
release-%: release-tree-%
	status=0; \
	$(MAKE) -C $(RELEASE_DIR)/$* $(RELEASE_TARGET_$*) SIGNOFF_CORES=$(RELEASE_CORES) || status=1; \
	for report in $(RELEASE_DIR)/$*/build/signoff/*/report.json; do \
		$(PYTHON) -c 'import json, sys; report = json.load(open(sys.argv[1])); figures = report.get("figures", {}); \
			print("release $*:", report.get("name"), report.get("verdict")); \
			[print("  %s = %s" % (key, figures[key])) for key in sorted(figures)]' $$report || status=1; \
	done; \
	echo "release $*: rebuild from $(RELEASE_COMMIT_$*) ended with status $$status"; exit $$status

# Scope against release 3.0. A copy of the main line's RTL with the allocation rule set to release 3.0's
# must be proved equal to release 3.0's RTL, which shows that the main line changes nothing else. With the
# main line's rule, the proof must fail at exactly the update unit's registers that its write decision reaches.
SCOPE_RELEASE := 3.0
SCOPE_DIR ?= build/scope
SCOPE_REFERENCE_TREE = $(RELEASE_DIR)/$(SCOPE_RELEASE)
tree_sources = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1)/design.json 2>/dev/null)
SCOPE_REFERENCE_RTL = $(addprefix $(SCOPE_REFERENCE_TREE)/,$(call tree_sources,$(SCOPE_REFERENCE_TREE)))
SCOPE_FILE := rtl/ftb_update.sv
SCOPE_PARAMETER := LATEST_WRITE_ONLY
SCOPE_RTL = $(addprefix $(SCOPE_DIR)/tree/,$(SYNTH_RTL))
SCOPE_POINTS := u_update.be_commit_ready u_update.count_q[2:0] u_update.shifted_q u_update.tail_q[1:0] \
	$(foreach entry,0 1 2 3,u_update.g_buffer[$(entry)].u_entry.q[66:65] u_update.g_buffer[$(entry)].u_entry.u_gate.u_cell) \
	u_update.recent_valid_q[7:0] u_update.recent_q[0][13:0] $(foreach record,1 2 3 4 5 6 7,u_update.recent_q[$(record)][23:0])
SCOPE_NEW_REGISTERS := $(foreach way,0 1 2 3,u_update.g_latest.c4_older_match_q[$(way)])

.PHONY: scope-reference scope-tree

# Check out release 3.0, and list the files of rtl/ that differ from its rtl/
scope-reference:
	$(MAKE) --no-print-directory release-tree-$(SCOPE_RELEASE)
	@test -s $(SCOPE_REFERENCE_TREE)/design.json -a -d $(SCOPE_REFERENCE_TREE)/rtl \
		|| { echo "scope: FAIL no sources of release $(SCOPE_RELEASE) in $(SCOPE_REFERENCE_TREE)"; exit 1; }
	@echo "scope: files of rtl/ that differ from release $(SCOPE_RELEASE)'s: $$(diff -rq rtl $(SCOPE_REFERENCE_TREE)/rtl | wc -l)"
	@diff -rq rtl $(SCOPE_REFERENCE_TREE)/rtl | sed 's/^/  /' || true

# Copy the main line's sources and set the allocation rule to release 3.0's in the copy
scope-tree:
	rm -rf $(SCOPE_DIR)/tree
	mkdir -p $(SCOPE_DIR)/tree
	cp --parents $(SYNTH_RTL) $(SCOPE_DIR)/tree/
	sed -i "s/parameter bit $(SCOPE_PARAMETER) = 1'b1/parameter bit $(SCOPE_PARAMETER) = 1'b0/" $(SCOPE_DIR)/tree/$(SCOPE_FILE)
	@changed=$$(diff $(SCOPE_FILE) $(SCOPE_DIR)/tree/$(SCOPE_FILE) | grep -c '^>'); \
	if [ $$changed -ne 1 ]; then echo "scope: FAIL $(SCOPE_PARAMETER) was not turned off in one line of $(SCOPE_FILE)"; exit 1; fi; \
	echo "scope: $(SCOPE_PARAMETER) turned off in the copy"

include tools/scope.mk

clean:
	rm -rf build/*

# Show that the cell check fails on both bad cases
check-cells-cases: $(CELL_DIR)/allowed_cells.txt
	for case in outside slvt; do \
		echo "check-cells-cases: bad_cells_$$case.v must fail"; \
		$(PYTHON) scripts/check_cells.py --allowed $(CELL_DIR)/allowed_cells.txt tests/cases/bad_cells_$$case.v; \
		test $$? -eq 1 || exit 1; \
	done

# Floorplan, spare cell and pin checks on bad inputs

.PHONY: check-floorplan-cases check-pins check-pins-cases

# Show that the floorplan and scan check passes on the placed design and fails on each edit of it or of
# the scan netlist (awk sees stage as placed or scan), with the failure that the edit names on its line
# "# Expect:"
FLOORPLAN_CASES_DIR = $(CHECKS_DIR)/floorplan_cases
CHECK_SCAN_DEF ?= $(LAYOUT_DIR)/3_scan_swap.def
check-floorplan-cases: $(LAYOUT_DIR)/3_repair.odb
	@mkdir -p $(FLOORPLAN_CASES_DIR)
	@echo "check-floorplan-cases: $(CHECK_DEF) must pass"
	$(PYTHON) scripts/check_floorplan.py --def $(CHECK_DEF) --scan-def $(CHECK_SCAN_DEF) --layout-dir $(LAYOUT_DIR) \
		--limits $(CHECK_LIMITS)
	@for edit in tests/cases/bad_floorplan_*.awk; do \
		case=$$(basename $$edit .awk); \
		expected=$$(sed -n 's/^# Expect: //p' $$edit); \
		echo "check-floorplan-cases: $$case must fail with '$$expected'"; \
		test -n "$$expected" || { echo "check-floorplan-cases: $$edit names no expected failure"; exit 1; }; \
		awk -v stage=placed -f $$edit $(CHECK_DEF) > $(FLOORPLAN_CASES_DIR)/$$case.def || exit 2; \
		awk -v stage=scan -f $$edit $(CHECK_SCAN_DEF) > $(FLOORPLAN_CASES_DIR)/$$case.scan.def || exit 2; \
		if cmp -s $(CHECK_DEF) $(FLOORPLAN_CASES_DIR)/$$case.def && cmp -s $(CHECK_SCAN_DEF) $(FLOORPLAN_CASES_DIR)/$$case.scan.def; then \
			echo "check-floorplan-cases: $$edit changed nothing"; exit 1; \
		fi; \
		$(PYTHON) scripts/check_floorplan.py --def $(FLOORPLAN_CASES_DIR)/$$case.def \
			--scan-def $(FLOORPLAN_CASES_DIR)/$$case.scan.def --layout-dir $(LAYOUT_DIR) \
			--limits $(CHECK_LIMITS) > $(FLOORPLAN_CASES_DIR)/$$case.log 2>&1; \
		status=$$?; \
		grep "FAIL" $(FLOORPLAN_CASES_DIR)/$$case.log | head -5; \
		test $$status -eq 1 || { echo "check-floorplan-cases: $$case ended with status $$status"; exit 1; }; \
		grep -Eq -- "FAIL .*$$expected" $(FLOORPLAN_CASES_DIR)/$$case.log \
			|| { echo "check-floorplan-cases: $$case failed without '$$expected'"; exit 1; }; \
		rm -f $(FLOORPLAN_CASES_DIR)/$$case.def $(FLOORPLAN_CASES_DIR)/$$case.scan.def; \
	done
	@echo "check-floorplan-cases: every case failed as expected"

# Show that the spare list fails on a spare flop taken into use
SPARES_CASES_DIR = $(CHECKS_DIR)/spares_cases
.PHONY: check-spares-cases
check-spares-cases: $(FINAL_DB)
	@mkdir -p $(SPARES_CASES_DIR)
	for edit in tests/cases/bad_spares_*.awk; do \
		case=$$(basename $$edit .awk); \
		echo "check-spares-cases: $$case must fail"; \
		awk -f $$edit $(LAYOUT_DIR)/$(FINAL_STAGE).def > $(SPARES_CASES_DIR)/$$case.def || exit 2; \
		if cmp -s $(LAYOUT_DIR)/$(FINAL_STAGE).def $(SPARES_CASES_DIR)/$$case.def; then \
			echo "check-spares-cases: $$edit changed nothing"; exit 1; \
		fi; \
		$(PYTHON) scripts/spare_list.py --def $(SPARES_CASES_DIR)/$$case.def --start $(LAYOUT_DIR)/$(FINAL_STAGE).def \
			--out $(SPARES_CASES_DIR)/$$case.tsv; \
		test $$? -eq 1 || exit 1; \
	done

# Hold the abstract's and the final layout's pins to the pin groups of flow/config.tcl: every port on its
# interface's edge, within its stretch and on its layer, and none missing or extra
CHECK_PINS_DEF ?= $(LAYOUT_DIR)/$(FINAL_STAGE).def
CHECK_PINS_NETLIST ?= $(LAYOUT_DIR)/$(FINAL_STAGE).v
check-pins: $(CHECK_LEF)
	$(PYTHON) scripts/check_pins.py --lef $(CHECK_LEF) --def $(CHECK_PINS_DEF) --netlist $(CHECK_PINS_NETLIST)

# Show that the pin check passes on the built abstract and the final layout, and fails on each edit of
# either with the failure that the edit names on its line "# Expect:"
PINS_CASES_DIR = $(CHECKS_DIR)/pins_cases
check-pins-cases: $(CHECK_LEF)
	@mkdir -p $(PINS_CASES_DIR)
	@echo "check-pins-cases: the built abstract and the final layout must pass"
	$(PYTHON) scripts/check_pins.py --lef $(CHECK_LEF) --def $(CHECK_PINS_DEF) --netlist $(CHECK_PINS_NETLIST)
	@for edit in tests/cases/bad_pins_*.awk; do \
		case=$$(basename $$edit .awk); \
		expected=$$(sed -n 's/^# Expect: //p' $$edit); \
		echo "check-pins-cases: $$case must fail with '$$expected'"; \
		test -n "$$expected" || { echo "check-pins-cases: $$edit names no expected failure"; exit 1; }; \
		awk -f $$edit $(CHECK_LEF) > $(PINS_CASES_DIR)/$$case.lef || exit 2; \
		awk -f $$edit $(CHECK_PINS_DEF) > $(PINS_CASES_DIR)/$$case.def || exit 2; \
		if cmp -s $(CHECK_LEF) $(PINS_CASES_DIR)/$$case.lef && cmp -s $(CHECK_PINS_DEF) $(PINS_CASES_DIR)/$$case.def; then \
			echo "check-pins-cases: $$edit changed nothing"; exit 1; \
		fi; \
		$(PYTHON) scripts/check_pins.py --lef $(PINS_CASES_DIR)/$$case.lef --def $(PINS_CASES_DIR)/$$case.def \
			--netlist $(CHECK_PINS_NETLIST) > $(PINS_CASES_DIR)/$$case.log 2>&1; \
		status=$$?; \
		grep "FAIL" $(PINS_CASES_DIR)/$$case.log | head -5; \
		test $$status -eq 1 || { echo "check-pins-cases: $$case ended with status $$status"; exit 1; }; \
		grep -Eq -- "FAIL $$expected" $(PINS_CASES_DIR)/$$case.log \
			|| { echo "check-pins-cases: $$case failed without '$$expected'"; exit 1; }; \
		rm -f $(PINS_CASES_DIR)/$$case.def; \
	done
	@echo "check-pins-cases: every case failed as expected"

# Show that the lattice fails on a limit below the drop and on limits without one, each in a folder of its own
IR_CASES_DIR = build/ir_lattice_cases
.PHONY: ir-lattice-cases
ir-lattice-cases:
	@for limits in tests/cases/bad_ir_limit_*.toml; do \
		case=$$(basename $$limits .toml); \
		expected=$$(sed -n 's/^# Expect: //p' $$limits); \
		test -n "$$expected" || { echo "ir-lattice-cases: $$limits names no expected failure"; exit 1; }; \
		echo "ir-lattice-cases: $$case must fail with '$$expected'"; \
		mkdir -p $(IR_CASES_DIR); \
		if $(MAKE) --no-print-directory ir-lattice LAYOUT_DIR=$(IR_CASES_DIR)/$$case IR_LIMITS=$$limits \
			IR_LATTICE_DEF=$(abspath $(IR_LATTICE_DEF)) IR_POWER=$(abspath $(IR_POWER)) > $(IR_CASES_DIR)/$$case.log 2>&1; then \
			echo "ir-lattice-cases: FAIL $$case passed"; exit 1; \
		fi; \
		grep -q -- "$$expected" $(IR_CASES_DIR)/$$case.log \
			|| { echo "ir-lattice-cases: FAIL $$case failed without '$$expected'"; tail -5 $(IR_CASES_DIR)/$$case.log; exit 1; }; \
		grep -m 3 "FAIL\|no drop limit" $(IR_CASES_DIR)/$$case.log; \
	done
	@echo "ir-lattice-cases: every case failed as expected"

# Show that the ECO stage's edit step refuses each bad edit list and makes no edit
ECO_CASES_DIR = build/eco_cases
.PHONY: check-eco-cases
check-eco-cases: $(ECO_METAL_START).odb
	@for list in tests/cases/bad_eco_*.tsv; do \
		case=$$(basename $$list .tsv); \
		echo "check-eco-cases: $$case must be refused"; \
		rm -rf $(ECO_CASES_DIR)/$$case; \
		if $(MAKE) --no-print-directory -o $(ECO_METAL_START).odb $(ECO_CASES_DIR)/$$case/$(ECO_METAL_STAGE)_edit.odb \
			ECO_METAL_DIR=$(ECO_CASES_DIR)/$$case ECO_METAL_EDITS=$$list > $(ECO_CASES_DIR).$$case.log 2>&1; then \
			echo "check-eco-cases: FAIL $$case was accepted"; exit 1; \
		fi; \
		grep -q -E "no edit made|nothing written" $(ECO_CASES_DIR).$$case.log \
			|| { echo "check-eco-cases: FAIL $$case did not run to the edit check"; tail -5 $(ECO_CASES_DIR).$$case.log; exit 1; }; \
		grep "fault" $(ECO_CASES_DIR).$$case.log | head -3; \
	done; \
	echo "check-eco-cases: PASS, every bad edit list was refused"
