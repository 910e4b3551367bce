# every stage writes under build/, which is a link to a cache folder and never committed
BUILD ?= build

.PHONY: all lint test model full release clean

all: test

include fpga/flow.mk
include tb/tb.mk
include faults/faults.mk

lint_sources = $(shell grep -v '^\s*\#' fpga/files.f)

# the device primitives come from the testbench models for verilator and from the yosys library for slang;
# those models carry a timescale and the design does not, hence the one waiver
lint:
	@mkdir -p $(BUILD)/lint
	verilator --lint-only -Wall -Wno-TIMESCALEMOD --top-module fre_top $(lint_sources) tb/primitives/*.v > $(BUILD)/lint/verilator.log 2>&1 || { cat $(BUILD)/lint/verilator.log; exit 1; }
	verilator --lint-only -Wall --top-module fre_core rtl/*.v > $(BUILD)/lint/verilator_core.log 2>&1 || { cat $(BUILD)/lint/verilator_core.log; exit 1; }
	yosys -q -l $(BUILD)/lint/slang.log -p "read_slang -v $$(yosys-config --datdir)/ecp5/cells_bb.v $(lint_sources) --top fre_top; hierarchy -check -top fre_top"

model:
	$(MAKE) -C model model

# the testbench, synthesis with packing, and the planted faults run side by side; the testbench's
# own closing line is repeated last
test: lint pins
	$(MAKE) --no-print-directory -j3 sim pack faults > $(BUILD)/test.log 2>&1; status=$$?; \
	  cat $(BUILD)/test.log; grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(BUILD)/test.log | tail -1; exit $$status

full: full-sim pnr-seeds

# every release check from a clean checkout into a fresh build folder, with a summary naming the commit
release:
	$(PYTHON) fpga/release.py --build $(BUILD) --seed $(SEED) --jobs $(TB_JOBS)

clean:
	rm -rf $(BUILD)/*
