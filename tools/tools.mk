# Installed tools that the flow and checks call

PROJECT_TOOLS := signoff gatesyn laypnr eqcheck poppy openroad yosys verilator klayout

.PHONY: check-tools
check-tools:
	@for tool in $(PROJECT_TOOLS); do \
	  command -v $$tool > /dev/null 2>&1 || { echo "check-tools: $$tool is missing"; exit 1; }; \
	done
	@echo "check-tools: $(PROJECT_TOOLS) found"
	@gatesyn --version | head -1
	@laypnr -version 2>&1 | head -1
	@eqcheck --version | head -1
	@poppy --version | head -1
	@signoff --version
