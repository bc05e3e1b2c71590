# Layout with laypnr, from the synthesized netlist to the repaired placement

LAYPNR ?= laypnr
LAYOUT_THREADS ?= 8
LAYPNR_FLAGS ?= -exit -no_init -threads $(LAYOUT_THREADS)
OPENROAD ?= openroad
LAYOUT_DIR ?= build/layout
LAYOUT_NETLIST ?= build/synth/hallway_ftb.v
LAYOUT_SDC ?= constraints/func.sdc
LAYOUT_DONT_USE ?= build/synth/cells/dont_use_cells.txt
LAYOUT_IMAGE ?= build/hallway_ftb_layout.png

# The floorplan variant is the settings' own unless LAYOUT_FLOORPLAN names one
LAYOUT_ENV = LAYOUT_DIR=$(abspath $(LAYOUT_DIR)) LAYOUT_NETLIST=$(abspath $(LAYOUT_NETLIST)) \
	LAYOUT_SDC=$(abspath $(LAYOUT_SDC)) LAYOUT_DONT_USE=$(abspath $(LAYOUT_DONT_USE)) LAYOUT_THREADS=$(LAYOUT_THREADS) \
	$(if $(LAYOUT_FLOORPLAN),LAYOUT_FLOORPLAN=$(LAYOUT_FLOORPLAN))
LAYOUT_COMMON = $(call content,flow/config.tcl flow/setup.tcl $(LAYOUT_NETLIST) $(LAYOUT_SDC) $(LAYOUT_DONT_USE))

# Run one stage script; the log keeps what the tool printed
define layout_stage
	@mkdir -p $(LAYOUT_DIR)/logs
	set -o pipefail; $(LAYOUT_ENV) LAYOUT_STEP=$(2) $(LAYPNR) $(LAYPNR_FLAGS) $(1) 2>&1 | tee $(LAYOUT_DIR)/logs/$(3).log
endef

$(LAYOUT_DIR)/%.odb: SHELL := /bin/bash

$(LAYOUT_DIR)/2_floorplan.odb: $(call content,flow/floorplan.tcl) $(LAYOUT_COMMON)
	$(call layout_stage,flow/floorplan.tcl,floorplan,2_floorplan)

$(LAYOUT_DIR)/2_pdn.odb: $(call content,flow/pdn.tcl) $(LAYOUT_DIR)/2_floorplan.odb
	$(call layout_stage,flow/pdn.tcl,pdn,2_pdn)

$(LAYOUT_DIR)/3_scan_swap.odb: $(call content,flow/scan.tcl) $(LAYOUT_DIR)/2_pdn.odb
	$(call layout_stage,flow/scan.tcl,swap,3_scan_swap)

$(LAYOUT_DIR)/3_global_place.odb: $(call content,flow/place.tcl) $(LAYOUT_DIR)/3_scan_swap.odb
	$(call layout_stage,flow/place.tcl,global,3_global_place)

$(LAYOUT_DIR)/3_scan_stitch.odb: $(call content,flow/scan.tcl) $(LAYOUT_DIR)/3_global_place.odb
	$(call layout_stage,flow/scan.tcl,stitch,3_scan_stitch)

$(LAYOUT_DIR)/3_place.odb: $(call content,flow/place.tcl flow/spares.tcl) $(LAYOUT_DIR)/3_scan_stitch.odb
	$(call layout_stage,flow/place.tcl,detail,3_place)

$(LAYOUT_DIR)/3_repair.odb: $(call content,flow/place.tcl) $(LAYOUT_DIR)/3_place.odb
	$(call layout_stage,flow/place.tcl,repair,3_repair)

$(LAYOUT_DIR)/reports/ir.rpt: SHELL := /bin/bash
$(LAYOUT_DIR)/reports/ir.rpt: export LAYOUT_IR_POWER = $(abspath $(IR_POWER))
$(LAYOUT_DIR)/reports/ir.rpt: export LAYOUT_IR_MACRO_POWER = $(IR_MACRO_POWER)
$(LAYOUT_DIR)/reports/ir.rpt: $(call content,flow/ir.tcl flow/bumps.tcl flow/bump_settings.tcl) $(LAYOUT_DIR)/3_repair.odb
	$(call layout_stage,flow/ir.tcl,ir,ir)

# Feed points of the bump lattice on the grid of one stage's DEF; it only reads a layout, on one thread
LAYOUT_FEEDS = $(LAYOUT_DIR)/reports/power_sources.toml $(LAYOUT_DIR)/bumps.txt
$(LAYOUT_FEEDS): SHELL := /bin/bash
$(LAYOUT_FEEDS): LAYPNR_FLAGS = -exit -no_init -threads 1
$(LAYOUT_FEEDS): export LAYOUT_THREADS = 1
$(LAYOUT_FEEDS): export LAYOUT_FEEDS_DEF = $(abspath $(LAYOUT_DIR)/$(FEEDS_STAGE).def)
$(LAYOUT_FEEDS) &: $(call content,flow/feeds.tcl flow/bumps.tcl flow/bump_settings.tcl flow/config.tcl flow/setup.tcl) \
		$(LAYOUT_DIR)/$(FEEDS_STAGE).odb
	$(call layout_stage,flow/feeds.tcl,feeds,feeds)

# Drop at every offset of the bump lattice, on one layout with one power table, in one session
ir-lattice: SHELL := /bin/bash
ir-lattice: LAYPNR_FLAGS = -exit -no_init -threads $(IR_LATTICE_THREADS)
ir-lattice: export LAYOUT_THREADS = $(IR_LATTICE_THREADS)
ir-lattice: export LAYOUT_IR_LATTICE = 1
ir-lattice: export LAYOUT_IR_DEF = $(abspath $(IR_LATTICE_DEF))
ir-lattice: export LAYOUT_IR_POWER = $(abspath $(IR_POWER))
ir-lattice: export LAYOUT_IR_MACRO_POWER = $(IR_MACRO_POWER)
ir-lattice: export LAYOUT_IR_LIMIT_PCT = $(IR_LIMIT_PCT)
ir-lattice:
	$(call layout_stage,flow/ir.tcl,ir_lattice,ir_lattice)

# Draw the placed layout from its DEF
$(LAYOUT_IMAGE): $(call content,flow/image.tcl) $(LAYOUT_DIR)/3_repair.odb
	$(LAYOUT_ENV) LAYOUT_IMAGE=$(abspath $@) QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -no_init -exit flow/image.tcl > $(LAYOUT_DIR)/logs/image.log 2>&1 \
		|| (tail -20 $(LAYOUT_DIR)/logs/image.log; exit 1)

.PHONY: layout-floorplan layout-feeds layout-place layout-ir ir-lattice layout-image layout-clean
layout-floorplan: $(LAYOUT_DIR)/2_pdn.odb
layout-feeds: $(LAYOUT_FEEDS)
layout-place: $(LAYOUT_DIR)/3_repair.odb $(LAYOUT_IMAGE)
layout-ir: $(LAYOUT_DIR)/reports/ir.rpt
layout-image: $(LAYOUT_IMAGE)

layout-clean:
	rm -rf $(LAYOUT_DIR)/*.odb $(LAYOUT_DIR)/*.def $(LAYOUT_DIR)/bumps.txt $(LAYOUT_DIR)/reports $(LAYOUT_DIR)/logs $(LAYOUT_IMAGE)
