# Metal-only ECO stage with laypnr, on the final routed database
# Included after layout.mk and route.mk, and after the metal-only ECO section of the Makefile names its
# folders. The edit and final steps run on the database, the route step in a scratch session from the DEF.

ECO_METAL_THREADS ?= 4
ECO_METAL_FLAGS ?= -exit -no_init -threads $(ECO_METAL_THREADS)
# laypnr's router cures antennas with new cells unless told to use metal bridges alone; the scratch
# session has no timing, so its router is told not to time
ECO_METAL_ROUTE_OPTIONS ?= -no_timing -bridge_antennas
ECO_METAL_BASE = $(ECO_METAL_DIR)/$(ECO_METAL_STAGE)
ECO_METAL_ENV = LAYOUT_DIR=$(abspath $(ECO_METAL_DIR)) LAYOUT_THREADS=$(ECO_METAL_THREADS) \
	LAYOUT_SDC=$(abspath $(LAYOUT_SDC)) LAYOUT_DONT_USE=$(abspath $(LAYOUT_DONT_USE)) \
	LAYOUT_ECO_START=$(abspath $(ECO_METAL_START)).odb LAYOUT_ECO_EDITS=$(abspath $(ECO_METAL_EDITS)) \
	LAYOUT_ECO_PREFIX=$(ECO_METAL_PREFIX) LAYOUT_ECO_STAGE=$(ECO_METAL_STAGE) LAYOUT_ECO_LAYERS='$(ECO_METAL_LAYERS)' \
	LAYOUT_ECO_ROUTE_OPTIONS='$(ECO_METAL_ROUTE_OPTIONS)' LAYOUT_ALLOWED_CELLS=$(abspath $(CELL_DIR)/allowed_cells.txt)
ECO_METAL_SCRIPT = $(call content,flow/eco_metal.tcl flow/config.tcl flow/setup.tcl)

# Run one step of the stage script; the log keeps what the tool printed
define eco_metal_step
	@mkdir -p $(ECO_METAL_DIR)/logs
	set -o pipefail; $(ECO_METAL_ENV) $(3) LAYOUT_STEP=$(1) $(LAYPNR) $(ECO_METAL_FLAGS) flow/eco_metal.tcl 2>&1 \
		| tee $(ECO_METAL_DIR)/logs/$(ECO_METAL_STAGE)_$(2).log
endef

# Make the edits, place any added cells with the fill around them, and take the wires off the changed nets
$(ECO_METAL_BASE)_edit.odb $(ECO_METAL_BASE)_edit.def $(ECO_METAL_BASE)_nets.tsv &: $(ECO_METAL_SCRIPT) \
		$(call content,$(ECO_METAL_EDITS) $(CELL_DIR)/allowed_cells.txt) $(ECO_METAL_START).odb
	$(call eco_metal_step,edit,edit)

# Route the changed nets with every other net held
$(ECO_METAL_BASE)_routes.txt $(ECO_METAL_BASE)_scratch.def &: $(ECO_METAL_SCRIPT) $(ECO_METAL_BASE)_edit.def \
		$(ECO_METAL_BASE)_nets.tsv
	$(call eco_metal_step,route,route)

# Give the edited database the routes and compare the layout with the start
$(ECO_METAL_FILES) &: $(ECO_METAL_SCRIPT) $(call content,$(LAYOUT_SDC) $(dir $(LAYOUT_SDC))shift.sdc $(LAYOUT_DONT_USE)) \
		$(ECO_METAL_BASE)_edit.odb $(ECO_METAL_BASE)_routes.txt $(ECO_METAL_START).def
	$(call eco_metal_step,final,final)

# Extract the stage as sign-off does
$(ECO_METAL_DIR)/extract/$(ECO_METAL_STAGE)/SS.spef $(ECO_METAL_DIR)/extract/$(ECO_METAL_STAGE)/FF.spef &: \
		$(call content,flow/extract.tcl flow/config.tcl) $(ECO_METAL_BASE).def
	@mkdir -p $(ECO_METAL_DIR)/logs
	set -o pipefail; LAYOUT_DIR=$(abspath $(ECO_METAL_DIR)) EXTRACT_STAGE=$(ECO_METAL_STAGE) \
		EXTRACT_DIR=$(abspath $(ECO_METAL_DIR)/extract/$(ECO_METAL_STAGE)) \
		$(OPENROAD) -no_splash -no_init -threads $(ECO_METAL_THREADS) -exit flow/extract.tcl 2>&1 \
		| tee $(ECO_METAL_DIR)/logs/$(ECO_METAL_STAGE)_extract.log

# Time the changed nets and the design on the start and on the stage
ECO_METAL_START_SPEF_DIR = $(dir $(ECO_METAL_START))extract/$(notdir $(ECO_METAL_START))
$(ECO_METAL_BASE)_timing_start.tsv: ECO_METAL_TIMING = LAYOUT_ECO_TIMING_STAGE=$(abspath $(ECO_METAL_START)) \
	LAYOUT_ECO_TIMING_SPEF_DIR=$(abspath $(ECO_METAL_START_SPEF_DIR)) LAYOUT_ECO_TIMING_OUT=$(abspath $(ECO_METAL_BASE)_timing_start.tsv)
$(ECO_METAL_BASE)_timing_start.tsv: $(ECO_METAL_SCRIPT) $(ECO_METAL_START).odb $(ECO_METAL_START_SPEF_DIR)/SS.spef \
		$(ECO_METAL_BASE)_nets.tsv
	$(call eco_metal_step,timing,timing_start,$(ECO_METAL_TIMING))

ECO_METAL_TIMING_REPORT = $(ECO_METAL_DIR)/reports/$(ECO_METAL_STAGE)_timing.rpt
$(ECO_METAL_TIMING_REPORT): ECO_METAL_TIMING = LAYOUT_ECO_TIMING_STAGE=$(abspath $(ECO_METAL_BASE)) \
	LAYOUT_ECO_TIMING_SPEF_DIR=$(abspath $(ECO_METAL_DIR)/extract/$(ECO_METAL_STAGE)) \
	LAYOUT_ECO_TIMING_OUT=$(abspath $(ECO_METAL_BASE)_timing.tsv) LAYOUT_ECO_TIMING_BEFORE=$(abspath $(ECO_METAL_BASE)_timing_start.tsv)
$(ECO_METAL_TIMING_REPORT): $(ECO_METAL_SCRIPT) $(ECO_METAL_BASE).odb $(ECO_METAL_DIR)/extract/$(ECO_METAL_STAGE)/SS.spef \
		$(ECO_METAL_BASE)_timing_start.tsv
	$(call eco_metal_step,timing,timing,$(ECO_METAL_TIMING))
