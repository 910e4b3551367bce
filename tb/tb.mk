BUILD ?= build
TB_BUILD ?= $(BUILD)/tb
TB_FILES ?= fpga/files.f
TB_CASES ?= tests/cases/list.txt
TB_JOBS ?= 8
PYTHON ?= python3
VERILATOR ?= verilator
IVERILOG ?= iverilog

# the power-up hold of the reset controller is cut to keep short frames short
TB_DEFINES ?= '-DTB_TOP_PARAMETERS=\#(.RESET_HOLD_CYCLES(64))'

tb_design = $(shell grep -v '^\s*\#' $(TB_FILES))
tb_sources = $(wildcard tb/primitives/*.v) tb/sdram_model.sv tb/bridge_model.sv tb/host_driver.sv \
  tb/case_runner.sv tb/tb_top.sv
tb_headers = tb/host_requests.svh tb/host_traffic.svh
tb_verilator = $(TB_BUILD)/verilator/tb_top
tb_icarus = $(TB_BUILD)/icarus/tb_top.vvp

.PHONY: sim full-sim sim-icarus tb-verilator tb-icarus tb-case

tb-verilator: $(tb_verilator)

tb-icarus: $(tb_icarus)

$(tb_verilator): $(tb_sources) $(tb_headers) $(tb_design) $(TB_FILES)
	@mkdir -p $(TB_BUILD)/verilator
	$(VERILATOR) --binary --timing -O2 -j 0 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTITOP -Itb $(TB_DEFINES) \
	  --top-module tb_top -Mdir $(TB_BUILD)/verilator/obj -o ../tb_top $(tb_sources) $(tb_design) \
	  > $(TB_BUILD)/verilator/build.log 2>&1 || (tail -30 $(TB_BUILD)/verilator/build.log; false)

$(tb_icarus): $(tb_sources) $(tb_headers) $(tb_design) $(TB_FILES)
	@mkdir -p $(TB_BUILD)/icarus
	$(IVERILOG) -g2012 -Itb $(TB_DEFINES) -s tb_top -o $@ $(tb_sources) $(tb_design)

# short frames of every case in the list, Verilator
sim: $(tb_verilator)
	$(PYTHON) tb/run_cases.py --simulator verilator --binary $(tb_verilator) --build $(TB_BUILD) \
	  --list $(TB_CASES) --frame short --jobs $(TB_JOBS)

# full-length frames, Verilator, outside CI
full-sim: $(tb_verilator)
	$(PYTHON) tb/run_cases.py --simulator verilator --binary $(tb_verilator) --build $(TB_BUILD) \
	  --list $(TB_CASES) --frame full --jobs $(TB_JOBS) --timeout 36000

# short frames in Icarus, four-state
sim-icarus: $(tb_icarus)
	$(PYTHON) tb/run_cases.py --simulator icarus --binary $(tb_icarus) --build $(TB_BUILD) \
	  --list $(TB_CASES) --frame short --jobs $(TB_JOBS) --timeout 7200

# one case: make tb-case CASE=name [FRAME=short|full] [SIM=verilator|icarus]
CASE ?= smoke
FRAME ?= short
SIM ?= verilator
tb-case: $(if $(filter icarus,$(SIM)),$(tb_icarus),$(tb_verilator))
	$(PYTHON) tb/run_cases.py --simulator $(SIM) --binary $(if $(filter icarus,$(SIM)),$(tb_icarus),$(tb_verilator)) \
	  --build $(TB_BUILD) --case $(CASE) --frame $(FRAME) --jobs 1

# line coverage of the design over the case list, outside CI
COVERAGE_FRAMES ?= short full
COVERAGE_MIN ?= 90
COVERAGE_BUILD = $(TB_BUILD)/coverage
tb_coverage = $(COVERAGE_BUILD)/tb_top

.PHONY: coverage tb-coverage

tb-coverage: $(tb_coverage)

$(tb_coverage): $(tb_sources) $(tb_headers) $(tb_design) $(TB_FILES) tb/coverage.vlt
	@mkdir -p $(COVERAGE_BUILD)
	$(VERILATOR) --binary --timing -O2 -j 0 --coverage-line -Wno-fatal -Wno-lint -Wno-style -Wno-MULTITOP -Itb \
	  $(TB_DEFINES) --top-module tb_top -Mdir $(COVERAGE_BUILD)/obj -o ../tb_top tb/coverage.vlt $(tb_sources) \
	  $(tb_design) > $(COVERAGE_BUILD)/build.log 2>&1 || (tail -30 $(COVERAGE_BUILD)/build.log; false)

# each run leaves coverage.dat in its own folder; old ones are removed so that a run that writes
# none is caught by the report
coverage: $(tb_coverage)
	rm -f $(COVERAGE_BUILD)/verilator/runs/*/coverage.dat
	status=0; \
	for frame in $(COVERAGE_FRAMES); do \
	  $(PYTHON) tb/run_cases.py --simulator verilator --binary $(tb_coverage) --build $(COVERAGE_BUILD) \
	    --list $(TB_CASES) --frame $$frame --jobs $(TB_JOBS) --timeout 36000 || status=1; \
	done; \
	$(PYTHON) tb/coverage.py --list $(TB_CASES) --frames $(COVERAGE_FRAMES) --runs $(COVERAGE_BUILD)/verilator/runs \
	  --files $(TB_FILES) --minimum $(COVERAGE_MIN) --output $(COVERAGE_BUILD) || status=1; \
	exit $$status
