# Cycle comparison with release 1.1 in Verilator, Poppy and eqcheck

CYCLES_THREADS ?= 4
CYCLES_TIMEOUT_S ?= 900
CYCLES_PERIOD = +period_ns=$(shell $(PYTHON) -c 'import json; print(next(clock["period_ns"] for clock in json.load(open("design.json"))["clocks"] if clock["port"] == "clk_core"))')
CYCLES_MODELS = $(sort $(wildcard tb/models/*.v)) $(SIM_CELLS)
CYCLES_DESIGN_COPY ?= $(CYCLES_DIR)/release_2_0
CYCLES_WORK ?= $(CYCLES_DIR)
CYCLES_LOCKSTEP = $(PYTHON) scripts/lockstep.py --wrapper tests/hallway_ftb_lockstep.sv \
	--reference-top $(CYCLES_DIR)/release_1_1/hallway_ftb.sv --threads $(CYCLES_THREADS) --timeout $(CYCLES_TIMEOUT_S)

# Simulator commands. Verilator starts every register and memory at 0. Poppy runs the locked bench in
# four states from x, and the random bench from 0 (--x-initial 0), because the random program pops the
# return stack below what it pushed: the stack entries that no reset sets read as x, which spreads into
# the micro-buffer key and stops the RTL's own assertion on an unknown hit vector, and leaves the
# comparison of both copies with nothing defined to compare. From a common zero start both copies hold
# the same values there.
# Verilator compiles at -O1, because the locked bench's large processes take about three minutes at its
# default -Os and about two at -O1, and the runs are as fast.
CYCLES_BUILD_verilator = verilator --binary --timing -j $(CYCLES_THREADS) \
	-MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" -Wno-fatal -Wno-lint -Wno-style \
	-Wno-SPECIFYIGN -Wno-TIMESCALEMOD -Wno-INITIALDLY -Wno-ZERODLY --top-module {top} --Mdir {work}/obj \
	-f {files} -o {top}
CYCLES_RUN_verilator = {work}/obj/{top} {args}
CYCLES_RUN_poppy = poppy sim -f {files} --top {top} --seed {seed} --threads 1 {args}
CYCLES_RUN_poppy_zero = poppy sim -f {files} --top {top} --seed {seed} --threads 1 --x-initial 0 {args}

# Random runs: seeds of each simulator and clk_core cycles of each seed
CYCLES_RANDOM_CYCLES ?= 100000
CYCLES_RANDOM_SEEDS_verilator ?= 1 2 3 4 5 6 7 8
CYCLES_RANDOM_SEEDS_poppy ?= 9 10 11 12
cycles_random_runs = $(foreach seed,$(1),+seed=$(seed) +cycles=$(2);)

# Write a job's file list: $(1) job folder, $(2) bench
define cycles_files
	@mkdir -p $(1)
	cat $(CYCLES_DIR)/release_1_1/files.f $(CYCLES_DESIGN_COPY)/files.f > $(1)/files.f
	printf '%s\n' $(CYCLES_MODELS) tests/hallway_ftb_lockstep.sv $(2) >> $(1)/files.f
endef

.PHONY: cycles-bench cycles-random cycles-equiv cycles-case-lockstep

# Lockstep under the locked bench, every plusargs entry of design.json in each simulator
cycles-bench:
	$(call cycles_files,$(CYCLES_WORK)/bench_poppy,tb/hallway_ftb_tb.sv)
	$(call cycles_files,$(CYCLES_WORK)/bench_verilator,tb/hallway_ftb_tb.sv)
	@status=0; \
	$(CYCLES_LOCKSTEP) --name "bench in Poppy, four states" --work $(CYCLES_WORK)/bench_poppy \
		--files $(CYCLES_WORK)/bench_poppy/files.f --top $(SIM_TOP) --run '$(CYCLES_RUN_poppy)' \
		--runs '$(SIM_RUNS)' --common '$(CYCLES_PERIOD)' --finished '^BENCH PASS$$' || status=1; \
	$(CYCLES_LOCKSTEP) --name "bench in Verilator" --work $(CYCLES_WORK)/bench_verilator \
		--files $(CYCLES_WORK)/bench_verilator/files.f --top $(SIM_TOP) --build '$(CYCLES_BUILD_verilator)' \
		--run '$(CYCLES_RUN_verilator)' --runs '$(SIM_RUNS)' --common '$(CYCLES_PERIOD)' \
		--finished '^BENCH PASS$$' || status=1; \
	exit $$status

# Lockstep under the random bench, different seeds in each simulator
cycles-random:
	$(call cycles_files,$(CYCLES_WORK)/random_verilator,tests/cycles_random_tb.sv)
	$(call cycles_files,$(CYCLES_WORK)/random_poppy,tests/cycles_random_tb.sv)
	@status=0; \
	$(CYCLES_LOCKSTEP) --name "random in Verilator" --work $(CYCLES_WORK)/random_verilator \
		--files $(CYCLES_WORK)/random_verilator/files.f --top cycles_random_tb --build '$(CYCLES_BUILD_verilator)' \
		--run '$(CYCLES_RUN_verilator)' --runs '$(call cycles_random_runs,$(CYCLES_RANDOM_SEEDS_verilator),$(CYCLES_RANDOM_CYCLES))' \
		--common '$(CYCLES_PERIOD)' --finished '^cycles_random: seed [0-9]+ finished' || status=1; \
	$(CYCLES_LOCKSTEP) --name "random in Poppy, from zero" --work $(CYCLES_WORK)/random_poppy \
		--files $(CYCLES_WORK)/random_poppy/files.f --top cycles_random_tb --run '$(CYCLES_RUN_poppy_zero)' \
		--runs '$(call cycles_random_runs,$(CYCLES_RANDOM_SEEDS_poppy),$(CYCLES_RANDOM_CYCLES))' --common '$(CYCLES_PERIOD)' \
		--finished '^cycles_random: seed [0-9]+ finished' || status=1; \
	exit $$status

# Lockstep of a changed copy, which must mismatch under both benches; Poppy only, as it builds at once
CYCLES_CASE_CYCLES ?= 30000
cycles-case-lockstep:
	$(call cycles_files,$(CYCLES_WORK)/bench_poppy,tb/hallway_ftb_tb.sv)
	$(call cycles_files,$(CYCLES_WORK)/random_poppy,tests/cycles_random_tb.sv)
	@status=0; \
	$(CYCLES_LOCKSTEP) --name "bench in Poppy, four states" --work $(CYCLES_WORK)/bench_poppy --expect mismatch \
		--files $(CYCLES_WORK)/bench_poppy/files.f --top $(SIM_TOP) --run '$(CYCLES_RUN_poppy)' \
		--runs '$(SIM_RUNS)' --common '$(CYCLES_PERIOD)' --finished '^BENCH PASS$$' || status=1; \
	$(CYCLES_LOCKSTEP) --name "random in Poppy, from zero" --work $(CYCLES_WORK)/random_poppy --expect mismatch \
		--files $(CYCLES_WORK)/random_poppy/files.f --top cycles_random_tb --run '$(CYCLES_RUN_poppy_zero)' \
		--runs '$(call cycles_random_runs,1 2,$(CYCLES_CASE_CYCLES))' --common '$(CYCLES_PERIOD)' \
		--finished '^cycles_random: seed [0-9]+ finished' || status=1; \
	exit $$status

# Equivalence: the synthesized netlist of release 2.0 against 2.0's RTL and against 1.1's RTL, each written
# as a reference in a folder of its own. Both proofs together give 2.0's RTL equal to 1.1's where the
# registers are kept; registers that 2.0 adds or moves can leave the second proof without an answer, and
# the register list below names them. Only exit 0 passes.
CYCLES_EQ_NETLIST ?= $(SYNTH_NETLIST)
CYCLES_EQ_RTL ?= $(SYNTH_RTL)
CYCLES_EQ_EXPECT ?= pass

# Write one release as a reference: $(1) sources, $(2) folder under the synthesis folder
define cycles_reference
	@mkdir -p $(SYNTH_DIR)/$(2)
	@echo "cycles-equiv: writing $(SYNTH_DIR)/$(2)/reference.v from the RTL in $(dir $(firstword $(1)))"
	@$(GATESYN) ref --top $(SYNTH_TOP) $(addprefix --lib ,$(EQ_LIBERTY)) $(addprefix --remove-port ,$(EQ_REMOVED_PORTS)) \
		--threads $(EQ_THREADS) --findings $(SYNTH_DIR)/$(2)/reference.v.findings -o $(SYNTH_DIR)/$(2)/reference.v $(1)
endef

# Prove the netlist copy against one reference, with the RTL step of the project's job: $(1) reference folder
define cycles_prove
	@sed -e '/^@NETLIST@/d' -e 's/^@RTL@//' \
		-e "s|@GOLDEN@|['$(1)/reference.v'$(EQ_COMMA) '$(1)/reference.v.boxes']|" \
		-e "s|@CANDIDATE@|['cycles_netlist/netlist.v'$(EQ_COMMA) '$(1)/reference.v.boxes']|" \
		-e 's|@TOP@|$(SYNTH_TOP)|g; s|@HINTS@|stages|' -e "s|@LIBERTY@|$(EQ_LIBERTY_ITEMS)|" \
		-e 's|@THREADS@|$(EQ_THREADS)|; s|@WALL@|$(EQ_WALL_S)|' \
		-e 's|@REPORT@|$(1)/report.json|; s|@LOG@|$(1)/eqcheck.log|' \
		tools/eqcheck.job > $(SYNTH_DIR)/$(1)/job.yaml
	@rm -f $(SYNTH_DIR)/$(1)/exit_status
	@cd $(SYNTH_DIR) && cd "$$(pwd -P)" && \
		{ /usr/bin/time -f "eqcheck: %e s, %M KB" $(EQCHECK) --config $(1)/job.yaml > $(1)/result.txt 2>&1; \
		echo $$? > $(1)/exit_status; } && grep "Verdict\|^eqcheck:" $(1)/result.txt || true
endef

cycles-equiv: SHELL := /bin/bash
cycles-equiv: $(CYCLES_EQ_NETLIST)
	@test -n "$(CYCLES_REFERENCE_RTL)" || { echo "cycles-equiv: FAIL no release $(CYCLES_RELEASE) sources"; exit 1; }
	$(call cycles_reference,$(CYCLES_REFERENCE_RTL),cycles_reference_1_1)
	$(call cycles_reference,$(CYCLES_EQ_RTL),cycles_reference_2_0)
	$(call eq_copy,$(CYCLES_EQ_NETLIST),cycles_netlist)
	@echo "cycles-equiv: netlist $(CYCLES_EQ_NETLIST) against release 2.0's RTL"
	$(call cycles_prove,cycles_reference_2_0)
	@echo "cycles-equiv: netlist $(CYCLES_EQ_NETLIST) against release $(CYCLES_RELEASE)'s RTL"
	$(call cycles_prove,cycles_reference_1_1)
	$(PYTHON) scripts/compare_registers.py --reference $(SYNTH_DIR)/cycles_reference_1_1/reference.v \
		--design $(SYNTH_DIR)/cycles_reference_2_0/reference.v
	@own=$$(cat $(SYNTH_DIR)/cycles_reference_2_0/exit_status); \
	reference=$$(cat $(SYNTH_DIR)/cycles_reference_1_1/exit_status); \
	echo "cycles-equiv: exit $$own against release 2.0's RTL, exit $$reference against release $(CYCLES_RELEASE)'s RTL"; \
	if [ "$(CYCLES_EQ_EXPECT)" = fail ]; then \
		if [ $$own -eq 0 ] && { [ $$reference -eq 1 ] || [ $$reference -eq 2 ]; }; then \
			echo "cycles-equiv: the proof against release $(CYCLES_RELEASE) fails, as it must"; exit 0; fi; \
		echo "cycles-equiv: FAIL the changed copy was not shown failing the proof"; exit 1; \
	fi; \
	if [ $$own -eq 0 ] && [ $$reference -eq 0 ]; then echo "cycles-equiv: PASS"; exit 0; fi; \
	echo "cycles-equiv: FAIL; the registers listed above differ, and the lockstep runs are the evidence for them"; \
	exit 1
