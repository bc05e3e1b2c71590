# Equivalence of a netlist with the RTL, with eqcheck

EQCHECK ?= eqcheck
EQ_NETLIST ?= $(SYNTH_NETLIST)
EQ_NAME ?= synth
EQ_THREADS ?= 4
EQ_WALL_S ?= 600
EQ_REMOVED_PORTS ?= scan_out
EQ_LIBERTY = $(foreach flavour,RVT LVT SLVT,$(foreach family,AO INVBUF OA SEQ SIMPLE,\
	$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(family)_$(flavour)_SS_nldm_*.lib*))) \
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib \
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib
EQ_COMMA = ,
EQ_LIBERTY_ITEMS = $(subst ' ','$(EQ_COMMA) ',$(patsubst %,'%',$(strip $(EQ_LIBERTY))))

# The netlist that layout starts from
EQ_BASE_NETLIST ?= $(SYNTH_NETLIST)

# eqcheck refuses inputs in its working folder and paths through links, so it runs in the real synthesis
# folder with its inputs in a folder below
EQ_WORK = $(SYNTH_DIR)
EQ_SUB = equiv_$(EQ_NAME)
EQ_BASE_SUB = equiv_$(EQ_NAME)_synth
EQ_REFERENCE = $(EQ_WORK)/equiv_reference/reference.v
EQ_REFERENCE_ITEM = ['equiv_reference/reference.v', 'equiv_reference/reference.v.boxes']

# Write the RTL as the reference, without the ports that only layout drives
$(EQ_REFERENCE): $(call content,$(SYNTH_RTL))
	@mkdir -p $(dir $@)
	$(GATESYN) ref --top $(SYNTH_TOP) $(addprefix --lib ,$(EQ_LIBERTY)) $(addprefix --remove-port ,$(EQ_REMOVED_PORTS)) \
		$(addprefix -I,$(SYNTH_INCLUDES)) --threads $(EQ_THREADS) --findings $@.findings -o $@ $(SYNTH_RTL)

# Copy a netlist into a folder with the removed ports turned into plain wires: $(1) netlist, $(2) folder
define eq_copy
	@mkdir -p $(EQ_WORK)/$(2)
	perl -0pe 'for $$port (qw($(EQ_REMOVED_PORTS))) { s/^(module\s+\S+\s*\()(.*?)(\)\s*;)/$$1 . join(", ", grep { $$_ ne $$port } split(m{\s*,\s*}, $$2 =~ s{^\s+|\s+$$}{}gr)) . $$3/mse; s/^(\s*)output(\s+(?:\[[^\]]*\]\s*)?$$port\s*;)/$${1}wire$$2/m }' \
		$(1) > $(EQ_WORK)/$(2)/netlist.v
endef

# Fill in the job for one step and prove it: $(1) folder, $(2) step (RTL or NETLIST), $(3) golden input
define eq_prove
	@echo "eqcheck: $(2) step in $(EQ_WORK)/$(1)"
	sed -e '/^@$(if $(filter RTL,$(2)),NETLIST,RTL)@/d' -e 's/^@$(2)@//' \
		-e "s|@GOLDEN@|$(3)|; s|@CANDIDATE@|$(if $(filter RTL,$(2)),['$(1)/netlist.v'$(EQ_COMMA) 'equiv_reference/reference.v.boxes'],'$(1)/netlist.v')|" \
		-e 's|@TOP@|$(SYNTH_TOP)|g; s|@HINTS@|stages|' \
		-e "s|@LIBERTY@|$(EQ_LIBERTY_ITEMS)|" \
		-e 's|@THREADS@|$(EQ_THREADS)|; s|@WALL@|$(EQ_WALL_S)|' \
		-e 's|@REPORT@|$(1)/report.json|; s|@LOG@|$(1)/eqcheck.log|' \
		tools/eqcheck.job > $(EQ_WORK)/$(1)/job.yaml
	cd $(EQ_WORK) && cd "$$(pwd -P)" && set -o pipefail && \
		/usr/bin/time -f "eqcheck: %e s, %M KB" $(EQCHECK) --config $(1)/job.yaml 2>&1 | tee $(1)/result.txt
endef

# Prove the synthesized netlist against the RTL directly. Prove a layout netlist in two steps, the
# synthesized netlist against the RTL and the layout netlist against the synthesized one with registers
# paired by name: a direct proof of the routed netlist found no register relation in 13 minutes.
.PHONY: equiv
equiv: SHELL := /bin/bash
ifeq ($(abspath $(EQ_NETLIST)),$(abspath $(EQ_BASE_NETLIST)))
equiv: $(EQ_REFERENCE) $(EQ_NETLIST) $(call content,tools/eqcheck.job)
	$(call eq_copy,$(EQ_NETLIST),$(EQ_SUB))
	$(call eq_prove,$(EQ_SUB),RTL,$(EQ_REFERENCE_ITEM))
else
equiv: $(EQ_REFERENCE) $(EQ_BASE_NETLIST) $(EQ_NETLIST) $(call content,tools/eqcheck.job)
	$(call eq_copy,$(EQ_BASE_NETLIST),$(EQ_BASE_SUB))
	$(call eq_prove,$(EQ_BASE_SUB),RTL,$(EQ_REFERENCE_ITEM))
	$(call eq_copy,$(EQ_NETLIST),$(EQ_SUB))
	$(call eq_prove,$(EQ_SUB),NETLIST,'$(EQ_BASE_SUB)/netlist.v')
endif
