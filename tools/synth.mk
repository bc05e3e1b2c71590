# Synthesis with gatesyn

GATESYN ?= gatesyn
PYTHON ?= python3
SYNTH_DIR ?= build/synth
CELL_DIR ?= $(SYNTH_DIR)/cells
SYNTH_THREADS ?= 4
SYNTH_SDC ?= constraints/func.sdc
SYNTH_NETLIST = $(SYNTH_DIR)/$(SYNTH_TOP).v

# Take the top, sources and include folders from design.json
design_field = $(shell $(PYTHON) -c 'import json, sys; value = json.load(open("design.json"))[sys.argv[1]]; print(" ".join(value) if isinstance(value, list) else value)' $(1) 2>/dev/null)
SYNTH_TOP ?= $(call design_field,top)
SYNTH_RTL ?= $(call design_field,files)
SYNTH_INCLUDES ?= $(call design_field,inc)

$(SYNTH_NETLIST): SHELL := /bin/bash
$(SYNTH_NETLIST): $(call content,tools/synth.tcl $(SYNTH_RTL) $(SYNTH_SDC) $(CELL_DIR)/dont_use_cells.txt)
	@test -n "$(SYNTH_TOP)" -a -n "$(SYNTH_RTL)" || { echo "synth: no top or sources (design.json)"; exit 1; }
	@mkdir -p $(SYNTH_DIR)
	set -o pipefail; SYNTH_TOP="$(SYNTH_TOP)" SYNTH_DIR="$(SYNTH_DIR)" SYNTH_RTL="$(SYNTH_RTL)" \
		SYNTH_INCLUDES="$(SYNTH_INCLUDES)" SYNTH_SDC="$(SYNTH_SDC)" SYNTH_THREADS=$(SYNTH_THREADS) \
		SYNTH_DONT_USE=$(CELL_DIR)/dont_use_cells.txt \
		$(GATESYN) --run-record $(SYNTH_DIR)/synth.run.json tools/synth.tcl 2>&1 | tee $(SYNTH_DIR)/synth.log

.PHONY: synth synth-clean
synth: $(SYNTH_NETLIST)

synth-clean:
	rm -rf $(SYNTH_NETLIST) $(SYNTH_DIR)/reports $(SYNTH_DIR)/stages $(SYNTH_DIR)/synth.log $(SYNTH_DIR)/synth.run.json
