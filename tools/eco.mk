# Functional ECO stage with laypnr, on the frozen layout's final database
# Included after layout.mk and route.mk, and after the ECO section of the Makefile names its folders.

ECO_THREADS ?=
ECO_LAYPNR_FLAGS ?= -exit -no_init $(if $(ECO_THREADS),-threads $(ECO_THREADS),-threads 8)
ECO_LAYOUT_ENV = LAYOUT_DIR=$(abspath $(ECO_LAYOUT_DIR)) LAYOUT_NETLIST=$(abspath $(ECO_SYNTH_DIR)/$(TOP).v) \
	LAYOUT_SDC=$(abspath $(LAYOUT_SDC)) LAYOUT_DONT_USE=$(abspath $(LAYOUT_DONT_USE)) \
	LAYOUT_ECO_START=$(abspath $(LAYOUT_DIR)/$(FINAL_STAGE).odb) LAYOUT_ECO_EDITS=$(abspath $(ECO_CONES_TCL)) \
	LAYOUT_ECO_PREFIX=$(ECO_PREFIX) LAYOUT_ECO_STAGE=$(ECO_STAGE) LAYOUT_ECO_THREADS=$(ECO_THREADS)

$(ECO_STAGE_FILES) &: $(call content,flow/eco_function.tcl flow/config.tcl flow/setup.tcl $(LAYOUT_SDC) \
		$(LAYOUT_DONT_USE)) $(LAYOUT_DIR)/$(FINAL_STAGE).odb $(LAYOUT_DIR)/scan_chains.json $(ECO_CONES_TCL)
	@mkdir -p $(ECO_LAYOUT_DIR)/logs
	set -o pipefail; $(ECO_LAYOUT_ENV) LAYOUT_STEP=eco_function $(LAYPNR) $(ECO_LAYPNR_FLAGS) flow/eco_function.tcl 2>&1 \
		| tee $(ECO_LAYOUT_DIR)/logs/$(ECO_STAGE).log

# Gate the ECO's routed database for continuous integration, as the routed stage is gated
$(ECO_LAYOUT_DIR)/reports/$(ECO_STAGE)_gate.rpt: export LAYOUT_GATE_STAGE = $(ECO_STAGE)
$(ECO_LAYOUT_DIR)/reports/$(ECO_STAGE)_gate.rpt: $(call content,flow/gate.tcl) $(ECO_LAYOUT_DIR)/$(ECO_STAGE).odb
	@mkdir -p $(ECO_LAYOUT_DIR)/logs
	set -o pipefail; $(ECO_LAYOUT_ENV) LAYOUT_STEP=gate $(LAYPNR) $(ECO_LAYPNR_FLAGS) flow/gate.tcl 2>&1 \
		| tee $(ECO_LAYOUT_DIR)/logs/$(ECO_STAGE)_gate.log

.PHONY: eco-gate
eco-gate: $(ECO_LAYOUT_DIR)/reports/$(ECO_STAGE)_gate.rpt
