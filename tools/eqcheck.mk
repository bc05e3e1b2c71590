# Equivalence of a netlist with the RTL, with eqcheck

EQCHECK ?= eqcheck
EQ_NETLIST ?= $(SYNTH_NETLIST)
EQ_NAME ?= synth
EQ_THREADS ?= 4
EQ_WALL_S ?= 3600
EQ_REMOVED_PORTS ?= scan_out
EQ_LIBERTY = $(foreach flavour,RVT LVT SLVT,$(foreach family,AO INVBUF OA SEQ SIMPLE,\
	$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(family)_$(flavour)_SS_nldm_*.lib*))) \
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib \
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib
EQ_COMMA = ,
EQ_LIBERTY_ITEMS = $(subst ' ','$(EQ_COMMA) ',$(patsubst %,'%',$(strip $(EQ_LIBERTY))))

# eqcheck refuses inputs in its working folder and paths through links, so it runs in the real synthesis
# folder with its inputs in a folder below
EQ_WORK = $(SYNTH_DIR)
EQ_SUB = equiv_$(EQ_NAME)
EQ_REFERENCE = $(EQ_WORK)/equiv_reference/reference.v

# Write the RTL as the reference, without the ports that only layout drives
$(EQ_REFERENCE): $(call content,$(SYNTH_RTL))
	@mkdir -p $(dir $@)
	$(GATESYN) ref --top $(SYNTH_TOP) $(addprefix --lib ,$(EQ_LIBERTY)) $(addprefix --remove-port ,$(EQ_REMOVED_PORTS)) \
		$(addprefix -I,$(SYNTH_INCLUDES)) --threads $(EQ_THREADS) --findings $@.findings -o $@ $(SYNTH_RTL)

# Copy the netlist with those ports turned into plain wires, then fill in the job and prove
.PHONY: eqcheck
eqcheck: SHELL := /bin/bash
eqcheck: $(EQ_REFERENCE) $(EQ_NETLIST) $(call content,tools/eqcheck.job)
	@mkdir -p $(EQ_WORK)/$(EQ_SUB)
	perl -0pe 'for $$port (qw($(EQ_REMOVED_PORTS))) { s/^(module\s+\S+\s*\()(.*?)(\)\s*;)/$$1 . join(", ", grep { $$_ ne $$port } split(m{\s*,\s*}, $$2 =~ s{^\s+|\s+$$}{}gr)) . $$3/mse; s/^(\s*)output(\s+(?:\[[^\]]*\]\s*)?$$port\s*;)/$${1}wire$$2/m }' \
		$(EQ_NETLIST) > $(EQ_WORK)/$(EQ_SUB)/netlist.v
	sed -e 's|@REFERENCE@|equiv_reference/reference.v|; s|@BOXES@|equiv_reference/reference.v.boxes|g' \
		-e 's|@NETLIST@|$(EQ_SUB)/netlist.v|; s|@TOP@|$(SYNTH_TOP)|g' \
		-e "s|@LIBERTY@|$(EQ_LIBERTY_ITEMS)|; s|@HINTS@|stages|" \
		-e 's|@THREADS@|$(EQ_THREADS)|; s|@WALL@|$(EQ_WALL_S)|' \
		-e 's|@REPORT@|$(EQ_SUB)/report.json|; s|@LOG@|$(EQ_SUB)/eqcheck.log|' \
		tools/eqcheck.job > $(EQ_WORK)/$(EQ_SUB)/job.yaml
	cd $(EQ_WORK) && cd "$$(pwd -P)" && set -o pipefail && \
		/usr/bin/time -f "eqcheck: %e s, %M KB" $(EQCHECK) --config $(EQ_SUB)/job.yaml 2>&1 | tee $(EQ_SUB)/result.txt
