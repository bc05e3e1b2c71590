# Scope of a functional ECO with gatesyn and eqcheck
# Included after the ECO section of the Makefile and its scope settings (ECO_SCOPE_*), and after equiv.mk.

ECO_SCOPE_CASES_DIR ?= $(ECO_SCOPE_DIR)_cases

# Write one RTL as a reference: $(1) sources, $(2) work folder, $(3) folder below it
define eco_scope_reference
	@mkdir -p $(2)/$(3)
	@echo "eco-scope: writing $(3)/reference.v from $(dir $(lastword $(1)))"
	@$(GATESYN) ref --top $(SYNTH_TOP) $(addprefix --lib ,$(EQ_LIBERTY)) $(addprefix --remove-port ,$(EQ_REMOVED_PORTS)) \
		$(addprefix -I,$(SYNTH_INCLUDES)) --threads $(EQ_THREADS) --findings $(2)/$(3)/reference.v.findings \
		-o $(2)/$(3)/reference.v $(1) > $(2)/$(3)/reference.log 2>&1 || { cat $(2)/$(3)/reference.log; exit 1; }
endef

# Prove a netlist copy against a reference with the RTL step of the project's job and keep the exit
# status: $(1) work folder, $(2) proof folder, $(3) netlist folder, $(4) reference folder, $(5) hints
define eco_scope_prove
	@mkdir -p $(1)/$(2)
	@echo "eco-scope: proving $(3)/netlist.v against $(4)/reference.v"
	@sed -e '/^@NETLIST@/d' -e 's/^@RTL@//' \
		-e "s|@GOLDEN@|['$(4)/reference.v'$(EQ_COMMA) '$(4)/reference.v.boxes']|" \
		-e "s|@CANDIDATE@|['$(3)/netlist.v'$(EQ_COMMA) '$(4)/reference.v.boxes']|" \
		-e 's|@TOP@|$(SYNTH_TOP)|g; s|@HINTS@|$(5)|' -e "s|@LIBERTY@|$(EQ_LIBERTY_ITEMS)|" \
		-e 's|@THREADS@|$(EQ_THREADS)|; s|@WALL@|$(EQ_WALL_S)|' \
		-e 's|@REPORT@|$(2)/report.json|; s|@LOG@|$(2)/eqcheck.log|' \
		tools/eqcheck.job > $(1)/$(2)/job.yaml
	@rm -f $(1)/$(2)/exit_status $(1)/$(2)/report.json
	@cd $(1) && cd "$$(pwd -P)" && \
		{ /usr/bin/time -f "eqcheck: %e s, %M KB" $(EQCHECK) --config $(2)/job.yaml > $(2)/result.txt 2>&1; \
		echo $$? > $(2)/exit_status; } && grep "Verdict\|^eqcheck:" $(2)/result.txt || true
endef

# Sweep every compare point of two netlists with registers paired by name, as the job's netlist step
# does, and hold the differing points to the expected ones: $(1) work folder, $(2) proof folder,
# $(3) golden netlist folder, $(4) candidate netlist folder
define eco_scope_points
	@mkdir -p $(1)/$(2)
	@echo "eco-scope: listing the points where $(4)/netlist.v differs from $(3)/netlist.v"
	@sed -e '/^@RTL@/d' -e 's/^@NETLIST@//' \
		-e "s|@GOLDEN@|'$(3)/netlist.v'|; s|@CANDIDATE@|'$(4)/netlist.v'|" \
		-e 's|@TOP@|$(SYNTH_TOP)|g' -e "s|@LIBERTY@|$(EQ_LIBERTY_ITEMS)|" \
		-e 's|@THREADS@|$(EQ_THREADS)|; s|@WALL@|$(EQ_WALL_S)|' \
		-e 's|@REPORT@|$(2)/report.json|; s|@LOG@|$(2)/eqcheck.log|' \
		tools/eqcheck.job > $(1)/$(2)/job.yaml
	@printf '%s\n' '' '# List the points' '# search: points decides every compare point in one sweep and lists those' \
		'# that differ, so this run ends with exit 2 and is read only for its list.' \
		'search: points' 'max_reported_differences: 4000' >> $(1)/$(2)/job.yaml
	@rm -f $(1)/$(2)/exit_status $(1)/$(2)/points_status $(1)/$(2)/report.json
	@cd $(1) && cd "$$(pwd -P)" && \
		{ /usr/bin/time -f "eqcheck: %e s, %M KB" $(EQCHECK) --config $(2)/job.yaml > $(2)/result.txt 2>&1; \
		echo $$? > $(2)/exit_status; } && grep "Verdict\|^eqcheck:" $(2)/result.txt || true
	@$(PYTHON) tools/eco_points.py --report $(1)/$(2)/report.json --expect '$(ECO_SCOPE_POINTS)'; \
		echo $$? > $(1)/$(2)/points_status
endef

.PHONY: eco-scope eco-scope-cases

# Prove the copy with the change off and the frozen RTL equal: each release's synthesized netlist against
# both RTLs, four proofs that must all exit 0
eco-scope: SHELL := /bin/bash
eco-scope: EQ_WORK = $(ECO_SCOPE_DIR)
eco-scope: eco-scope-tree $(SYNTH_NETLIST) $(call content,tools/eqcheck.job)
	$(MAKE) --no-print-directory synth ECO_SUBMAKE=1 SYNTH_DIR=$(ECO_SCOPE_DIR)/synth SYNTH_RTL="$(ECO_SCOPE_RTL)"
	$(call eco_scope_reference,$(SYNTH_RTL),$(ECO_SCOPE_DIR),reference_frozen)
	$(call eco_scope_reference,$(ECO_SCOPE_RTL),$(ECO_SCOPE_DIR),reference_off)
	@if cmp -s $(ECO_SCOPE_DIR)/reference_frozen/reference.v $(ECO_SCOPE_DIR)/reference_off/reference.v; then \
		echo "eco-scope: the two references are equal byte for byte"; \
	else echo "eco-scope: the two references differ in their text"; fi
	$(call eq_copy,$(SYNTH_NETLIST),netlist_frozen)
	$(call eq_copy,$(ECO_SCOPE_DIR)/synth/$(SYNTH_TOP).v,netlist_off)
	$(call eco_scope_prove,$(ECO_SCOPE_DIR),off_against_frozen,netlist_off,reference_frozen,synth/stages)
	$(call eco_scope_prove,$(ECO_SCOPE_DIR),frozen_against_off,netlist_frozen,reference_off,$(realpath $(SYNTH_DIR))/stages)
	$(call eco_scope_prove,$(ECO_SCOPE_DIR),off_against_off,netlist_off,reference_off,synth/stages)
	$(call eco_scope_prove,$(ECO_SCOPE_DIR),frozen_against_frozen,netlist_frozen,reference_frozen,$(realpath $(SYNTH_DIR))/stages)
	@failed=""; \
	for proof in off_against_frozen frozen_against_off off_against_off frozen_against_frozen; do \
		status=$$(cat $(ECO_SCOPE_DIR)/$$proof/exit_status 2>/dev/null || echo none); \
		echo "eco-scope: $$proof exit $$status"; \
		[ "$$status" = 0 ] || failed="$$failed $$proof"; \
	done; \
	if [ -n "$$failed" ]; then echo "eco-scope: FAIL in$$failed"; exit 1; fi; \
	echo "eco-scope: PASS, the ECO's RTL with the change off equals the frozen RTL"

# Show that the proof sees the change: the ECO's synthesized netlist equals its own RTL, differs from the
# frozen RTL with exit 1, and differs from the frozen netlist at exactly the expected registers
eco-scope-cases: SHELL := /bin/bash
eco-scope-cases: EQ_WORK = $(ECO_SCOPE_CASES_DIR)
eco-scope-cases: $(ECO_SYNTH_DIR)/$(TOP).v $(SYNTH_NETLIST) $(call content,tools/eqcheck.job)
	$(call eco_scope_reference,$(SYNTH_RTL),$(ECO_SCOPE_CASES_DIR),reference_frozen)
	$(call eco_scope_reference,$(ECO_RTL),$(ECO_SCOPE_CASES_DIR),reference_on)
	$(call eq_copy,$(SYNTH_NETLIST),netlist_frozen)
	$(call eq_copy,$(ECO_SYNTH_DIR)/$(TOP).v,netlist_on)
	$(call eco_scope_prove,$(ECO_SCOPE_CASES_DIR),on_against_on,netlist_on,reference_on,$(realpath $(ECO_SYNTH_DIR))/stages)
	$(call eco_scope_prove,$(ECO_SCOPE_CASES_DIR),on_against_frozen,netlist_on,reference_frozen,$(realpath $(ECO_SYNTH_DIR))/stages)
	$(call eco_scope_points,$(ECO_SCOPE_CASES_DIR),points,netlist_frozen,netlist_on)
	@own=$$(cat $(ECO_SCOPE_CASES_DIR)/on_against_on/exit_status 2>/dev/null || echo none); \
	frozen=$$(cat $(ECO_SCOPE_CASES_DIR)/on_against_frozen/exit_status 2>/dev/null || echo none); \
	points=$$(cat $(ECO_SCOPE_CASES_DIR)/points/points_status 2>/dev/null || echo none); \
	echo "eco-scope-cases: exit $$own against the ECO's RTL, exit $$frozen against the frozen RTL"; \
	status=0; \
	if [ "$$own" != 0 ]; then echo "eco-scope-cases: FAIL the ECO's netlist was not proved against its own RTL"; status=1; fi; \
	if [ "$$frozen" != 1 ]; then echo "eco-scope-cases: FAIL the change on was not shown differing from the frozen RTL"; status=1; fi; \
	if [ "$$points" != 0 ]; then echo "eco-scope-cases: FAIL the differing points are not the expected registers"; status=1; fi; \
	if [ $$status -ne 0 ]; then exit 1; fi; \
	echo "eco-scope-cases: PASS, with the change on the proof fails at exactly the expected registers"
