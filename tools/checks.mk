# Scan shift and reset checks in Verilator and Poppy

CHECKS_DIR ?= build/checks
CHECKS_THREADS ?= 4
CHECKS_SEED ?= 1
CHECKS_PYTHON ?= python3
CHECKS_KIT ?= $(FLOW_HOME)/platforms/asap7
LAYOUT_DIR ?= build/layout
CHECKS_LIBERTY = $(foreach flavour,RVT LVT SLVT,$(foreach family,AO INVBUF OA SEQ SIMPLE,\
	$(wildcard $(CHECKS_KIT)/lib/NLDM/asap7sc7p5t_$(family)_$(flavour)_SS_nldm_*.lib*)))
CHECKS_CELLS = $(CHECKS_DIR)/cells/asap7_cells.v
CHECKS_MACROS = tb/models/fakeram_256x64.v tb/models/fakeregfile_64x64.v

.PHONY: check-scan check-reset check-reset-rtl check-reset-netlist

# Build functional cell models from the kit's Liberty; clock gates and physical cells are left out
$(CHECKS_CELLS): tools/checks.mk
	@mkdir -p $(dir $@)
	@test $(words $(CHECKS_LIBERTY)) -eq 15 || (echo "checks: FAIL expected 15 Liberty files under $(CHECKS_KIT)"; exit 1)
	@echo "checks: cell models from $(words $(CHECKS_LIBERTY)) Liberty files into $@"
	@printf '%s\n' $(foreach lib,$(CHECKS_LIBERTY),'read_liberty -ignore_miss_func $(lib)') \
		'write_verilog -noattr $@.tmp' > $(@:.v=.ys)
	TMPDIR=/tmp yosys -q -l $(@:.v=.log) -s $(@:.v=.ys)
	mv $@.tmp $@

# Write a netlist with its chains from a layout stage's DEF
$(CHECKS_DIR)/netlists/%.v: $(LAYOUT_DIR)/%.def tools/checks.mk
	@mkdir -p $(dir $@)
	@echo "checks: writing $@ from $<"
	@printf '%s\n' 'read_lef $(CHECKS_KIT)/lef/asap7_tech_1x_201209.lef' \
		$(foreach flavour,R L SL,'read_lef $(CHECKS_KIT)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef') \
		$(foreach macro,fakeram_256x64 fakeregfile_64x64,'read_lef $(CHECKS_KIT)/lef/$(macro).lef') \
		'read_def $<' 'write_verilog $@.tmp' > $(@:.v=.tcl)
	openroad -no_init -exit $(@:.v=.tcl) > $(@:.v=.log) 2>&1 || (tail -20 $(@:.v=.log); exit 1)
	mv $@.tmp $@

# Scan shift through every chain at gate level: in four states from X with Poppy, or in two states from a
# random start with Verilator (SCAN_SIM=verilator)
NETLIST ?= $(CHECKS_DIR)/netlists/3_repair.v
CHAINS ?= $(LAYOUT_DIR)/scan_chains.json
SCAN_SIM ?= poppy
SCAN_WORK ?= $(CHECKS_DIR)/scan_$(SCAN_SIM)
SCAN_BUILD_poppy =
SCAN_RUN_poppy = poppy sim -f {files} --top {top} --seed {seed} --threads $(CHECKS_THREADS) --timescale 1ns/1ps \
	+patterns={patterns} +cycles={cycles}
SCAN_BUILD_verilator = verilator --binary --timing -j $(CHECKS_THREADS) --timescale 1ns/1ps -Wno-fatal -Wno-lint \
	-Wno-style -Wno-TIMESCALEMOD -Wno-MULTIDRIVEN -Wno-COMBDLY --x-initial unique --x-assign unique \
	--top-module {top} --Mdir {work}/obj -o scan_shift -f {files}
SCAN_RUN_verilator = {work}/obj/scan_shift +patterns={patterns} +cycles={cycles} \
	+verilator+rand+reset+2 +verilator+seed+{seed}

check-scan: $(CHECKS_CELLS) $(NETLIST)
	@test -n '$(SCAN_RUN_$(SCAN_SIM))' || (echo "checks: FAIL no simulator $(SCAN_SIM) for the scan check"; exit 1)
	$(CHECKS_PYTHON) scripts/scan_shift.py --netlist $(NETLIST) --chains $(CHAINS) \
		--models $(CHECKS_CELLS) $(CHECKS_MACROS) --bench tests/scan_shift_tb.sv --work $(SCAN_WORK) \
		--seed $(CHECKS_SEED) --build '$(SCAN_BUILD_$(SCAN_SIM))' --run '$(SCAN_RUN_$(SCAN_SIM))'

# Reset check in four states on the RTL and on a netlist
RESET_RTL_DIR ?= rtl
RESET_RTL = $(RESET_RTL_DIR)/ftb_pkg.sv $(filter-out %/ftb_pkg.sv,$(wildcard $(RESET_RTL_DIR)/*.sv))
RESET_NETLIST ?= $(if $(filter command line,$(origin NETLIST)),$(NETLIST),build/synth/hallway_ftb.v)
RESET_WORK ?= $(CHECKS_DIR)/reset
RESET_RUN = poppy sim -f {files} --top {top} --seed {seed} --threads $(CHECKS_THREADS) --timescale 1ns/1ps

# Run both, so that a failing RTL run does not hide the netlist's result
check-reset:
	@status=0; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-reset-rtl || status=1; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-reset-netlist || status=1; \
	exit $$status

check-reset-rtl:
	$(CHECKS_PYTHON) scripts/reset_check.py --sources $(RESET_RTL) --models $(CHECKS_MACROS) \
		--bench tests/reset_check_tb.sv --work $(RESET_WORK)/rtl --seed $(CHECKS_SEED) --run '$(RESET_RUN)'

check-reset-netlist: $(CHECKS_CELLS) $(RESET_NETLIST)
	$(CHECKS_PYTHON) scripts/reset_check.py --netlist --sources $(RESET_NETLIST) --models $(CHECKS_CELLS) $(CHECKS_MACROS) \
		--bench tests/reset_check_tb.sv --work $(RESET_WORK)/netlist --seed $(CHECKS_SEED) --run '$(RESET_RUN)'
