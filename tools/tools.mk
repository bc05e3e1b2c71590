# Programs that the build calls

TOOLS_NEEDED ?= signoff gatesyn laypnr poppy eqcheck openroad verilator yosys klayout

# Check that every program is on the path before a long run
.PHONY: tools-check
tools-check:
	@for tool in $(TOOLS_NEEDED); do \
	  command -v $$tool >/dev/null || { echo "tools: $$tool is missing"; exit 1; }; \
	done; echo "tools: all $(words $(TOOLS_NEEDED)) programs found"
