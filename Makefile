# HALLWAY-FTB build

SHELL := /bin/bash
PYTHON ?= python3
TOP := hallway_ftb
SIGNOFF ?= signoff
SIGNOFF_CONFIG := signoff/$(TOP).toml
SIGNOFF_CORES ?= 8
# The full run renews runs/signoff.csv, which is then committed
SIGNOFF_FLAGS ?= --record
CELL_DIR ?= build/synth/cells

.PHONY: all test ci-function ci-flow ci-early ci-equiv ci-checks signoff signoff-only \
	cells check-cells check-floorplan model handoff clean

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

include tools/synth.mk
include tools/equiv.mk
include tools/sim.mk
include tools/layout.mk
include tools/route.mk
include tools/checks.mk
include tools/tools.mk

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

# Hold the placed design and the settings to the floorplan and scan targets
CHECK_DEF ?= $(LAYOUT_DIR)/3_repair.def
check-floorplan:
	$(PYTHON) scripts/check_floorplan.py --def $(CHECK_DEF) --layout-dir $(LAYOUT_DIR)

# Continuous integration
test: ci-function ci-flow ci-early ci-equiv ci-checks

ci-function:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/ci/function -j $(SIGNOFF_CORES)

ci-flow: layout-gate
	$(PYTHON) scripts/check_flow.py --report $(LAYOUT_DIR)/reports/5_route_gate.rpt \
		--log $(LAYOUT_DIR)/logs/5_route_gate.log

ci-early: $(LAYOUT_DIR)/3_repair.odb
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(LAYOUT_DIR)/3_repair.def --out build/ci/early -j $(SIGNOFF_CORES)

ci-equiv:
	$(MAKE) equiv EQ_NETLIST=$(LAYOUT_DIR)/5_route.v EQ_NAME=route

ci-checks:
	$(MAKE) check-floorplan CHECK_DEF=$(LAYOUT_DIR)/3_repair.def
	$(MAKE) check-cells CHECK_NETLIST=$(LAYOUT_DIR)/5_route.v

# Full sign-off from a clean checkout, then the project's own checks; every step runs,
# and the target fails if any of them failed
signoff: $(LAYOUT_DIR)/$(FINAL_STAGE).gds layout-views
	status=0; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES) || status=1; \
	$(MAKE) check-scan NETLIST=$(CHECKS_DIR)/netlists/$(FINAL_STAGE).v || status=1; \
	$(MAKE) check-reset RESET_NETLIST=$(CHECKS_DIR)/netlists/$(FINAL_STAGE).v || status=1; \
	$(MAKE) check-cells CHECK_NETLIST=$(LAYOUT_DIR)/$(FINAL_STAGE).v || status=1; \
	$(MAKE) check-floorplan CHECK_DEF=$(LAYOUT_DIR)/$(FINAL_STAGE).def || status=1; \
	$(MAKE) equiv EQ_NETLIST=$(LAYOUT_DIR)/$(FINAL_STAGE).v EQ_NAME=final || status=1; \
	echo "signoff: own checks and sign-off ended with status $$status"; exit $$status

# Hand-off views
handoff: $(LAYOUT_DIR)/$(FINAL_STAGE).gds layout-views

clean:
	rm -rf build/*

# Show that the cell check fails on both bad cases
check-cells-cases: $(CELL_DIR)/allowed_cells.txt
	for case in outside slvt; do \
		echo "check-cells-cases: bad_cells_$$case.v must fail"; \
		$(PYTHON) scripts/check_cells.py --allowed $(CELL_DIR)/allowed_cells.txt tests/cases/bad_cells_$$case.v; \
		test $$? -eq 1 || exit 1; \
	done
