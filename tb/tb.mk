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

# unit testbench of the translation cache's read arbitration, run ahead of the short frames
tb_unit_sources = tb/xlat_arbitration_tb.sv rtl/fre_xlat_cache.v rtl/fre_secded.v rtl/fre_ram_tdp.v
tb_unit = $(TB_BUILD)/unit/xlat_arbitration

$(tb_unit): $(tb_unit_sources)
	@mkdir -p $(TB_BUILD)/unit
	$(VERILATOR) --binary --timing -O2 -Wno-fatal -Wno-lint -Wno-style --top-module xlat_arbitration_tb \
	  -Mdir $(TB_BUILD)/unit/obj -o ../xlat_arbitration $(tb_unit_sources) \
	  > $(TB_BUILD)/unit/build.log 2>&1 || (tail -30 $(TB_BUILD)/unit/build.log; false)

.PHONY: tb-unit
tb-unit: $(tb_unit)
	$(tb_unit) > $(TB_BUILD)/unit/xlat_arbitration.log 2>&1; grep -E '^(cycle|longest|copy|reads held|PASS|FAIL)' $(TB_BUILD)/unit/xlat_arbitration.log
	grep -q '^PASS' $(TB_BUILD)/unit/xlat_arbitration.log

# the reference model's unit tests and the case runner's judging on a stand-in testbench, run ahead
# of the short frames
.PHONY: tb-runner
tb-runner:
	@mkdir -p $(TB_BUILD)/runner_test
	$(PYTHON) -m unittest discover -s tb/refmodel > $(TB_BUILD)/runner_test/refmodel.log 2>&1; status=$$?; \
	  tail -3 $(TB_BUILD)/runner_test/refmodel.log; exit $$status
	$(PYTHON) tb/run_cases_test.py --build $(TB_BUILD)/runner_test

# short frames of every case in the list, Verilator
sim: $(tb_verilator) tb-unit tb-runner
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

# smoke case on the synthesized netlist, outside CI; Verilator by default, NETLIST_SIM=icarus for
# four-state values
NETLIST_BUILD = $(TB_BUILD)/netlist
NETLIST_SIM ?= verilator
NETLIST_CASE ?= smoke
NETLIST_TIMEOUT ?= 36000
yosys_share = $(shell yosys-config --datdir)
netlist_rtl = $(filter-out fpga/fre_top.v,$(tb_design))
netlist_files = $(NETLIST_BUILD)/fre_top_netlist.v $(NETLIST_BUILD)/fre_top_shadow.v
# the library's cell models, with the block ram model of tb/netlist in place of its black box
netlist_cells = tb/netlist/ecp5_cells.v tb/netlist/DP16KD.v
netlist_binary = $(NETLIST_BUILD)/$(NETLIST_SIM)/$(if $(filter icarus,$(NETLIST_SIM)),tb_top.vvp,tb_top)

# the probes read an RTL copy of fre_top that runs beside the netlist, see tb/netlist_shadow.sv; the
# netlist keeps the power-up hold of 65,536 oscillator cycles, so no parameter is passed
NETLIST_DEFINES = -DNO_INCLUDES -DTB_DEBUG_MODULE=netlist_shadow -DTB_CORE=tb_top.debug.shadow.core \
  -DTB_MONITOR=tb_top.debug.shadow.bridge_monitor

# the block ram model against the ram wrappers: each wrapper shape that synthesis gives here,
# synthesized and run beside its RTL in both simulators
RAM_CHECK_BUILD = $(NETLIST_BUILD)/ram_check
ram_check_rtl = rtl/fre_ram_tdp.v rtl/fre_ram_sdp.v rtl/fre_ram_dc.v
ram_check_sources = tb/netlist/ram_check.sv tb/netlist/ram_shapes.v $(RAM_CHECK_BUILD)/ram_shapes_net.v \
  $(netlist_cells) $(ram_check_rtl)

$(RAM_CHECK_BUILD)/ram_shapes_net.v: tb/netlist/ram_shapes.v $(ram_check_rtl)
	@mkdir -p $(RAM_CHECK_BUILD)
	$(YOSYS) -q -l $(RAM_CHECK_BUILD)/synth.log -p "read_slang -v $(yosys_share)/ecp5/cells_bb.v $^ --top ram_shapes; \
	  synth_ecp5 -nowidelut -top ram_shapes; rename ram_shapes ram_shapes_net; write_verilog -noattr $@"

netlist-rams: $(RAM_CHECK_BUILD)/ram_shapes_net.v
	$(IVERILOG) -g2012 -DNO_INCLUDES -I$(yosys_share)/ecp5 -s ram_check -o $(RAM_CHECK_BUILD)/ram_check.vvp \
	  $(ram_check_sources)
	vvp -n $(RAM_CHECK_BUILD)/ram_check.vvp > $(RAM_CHECK_BUILD)/icarus.log 2>&1 || true
	$(VERILATOR) --binary --timing -O1 -j 0 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTITOP -I$(yosys_share)/ecp5 \
	  -DNO_INCLUDES --top-module ram_check -Mdir $(RAM_CHECK_BUILD)/obj -o ../ram_check $(ram_check_sources) \
	  > $(RAM_CHECK_BUILD)/build.log 2>&1 || (tail -30 $(RAM_CHECK_BUILD)/build.log; false)
	$(RAM_CHECK_BUILD)/ram_check > $(RAM_CHECK_BUILD)/verilator.log 2>&1 || true
	@for simulator in icarus verilator; do \
	  grep -h 'ram_check: ' $(RAM_CHECK_BUILD)/$$simulator.log | sed "s/^/$$simulator: /"; \
	  grep -q '^ram_check: PASS' $(RAM_CHECK_BUILD)/$$simulator.log || \
	    { echo "netlist-rams: $$simulator run did not pass"; exit 1; }; \
	done

.PHONY: netlist-smoke tb-netlist netlist-rams

# the I/O register models take no GSR parameter, which only selects the global set and reset, and
# write_verilog leaves tristate buffers as cells, which are replaced by their own model. The
# library model of TRELLIS_IO tests T for a floating value, which Verilator rejects as a tristate
# in top-level I/O, so the bidirectional pads are mapped to the same tristate as the inferred ones.
# opt_clean then merges each pad's inner net into its port, since write_verilog would join the two
# with a one-way assign that hides the board's drive from the input flop.
$(NETLIST_BUILD)/fre_top_netlist.v: $(FPGA_BUILD)/fre_top.json tb/netlist/io_map.v
	@mkdir -p $(NETLIST_BUILD)
	$(YOSYS) -q -l $(NETLIST_BUILD)/write.log -p "read_json $<; setparam -unset GSR t:IDDRX1F t:ODDRX1F; \
	  techmap -map tb/netlist/io_map.v t:TRELLIS_IO; techmap -map +/simcells.v t:\$$_TBUF_; opt_clean; \
	  write_verilog -noattr $@"

$(NETLIST_BUILD)/fre_top_shadow.v: fpga/fre_top.v
	@mkdir -p $(NETLIST_BUILD)
	sed 's/^module fre_top\b/module fre_top_shadow/' $< > $@

$(NETLIST_BUILD)/icarus/tb_top.vvp: $(netlist_files) $(netlist_cells) tb/netlist_shadow.sv $(tb_sources) $(tb_headers) $(netlist_rtl)
	@mkdir -p $(NETLIST_BUILD)/icarus
	$(IVERILOG) -g2012 -Itb -I$(yosys_share)/ecp5 $(NETLIST_DEFINES) -s tb_top -o $@ \
	  $(netlist_cells) $(tb_sources) tb/netlist_shadow.sv $(netlist_files) $(netlist_rtl) \
	  > $(NETLIST_BUILD)/icarus/build.log 2>&1 || (tail -30 $(NETLIST_BUILD)/icarus/build.log; false)

$(NETLIST_BUILD)/verilator/tb_top: $(netlist_files) $(netlist_cells) tb/netlist_shadow.sv $(tb_sources) $(tb_headers) $(netlist_rtl)
	@mkdir -p $(NETLIST_BUILD)/verilator
	$(VERILATOR) --binary --timing -j 0 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTITOP -Itb -I$(yosys_share)/ecp5 \
	  $(NETLIST_DEFINES) --top-module tb_top -Mdir $(NETLIST_BUILD)/verilator/obj -o ../tb_top \
	  $(netlist_cells) $(tb_sources) tb/netlist_shadow.sv $(netlist_files) $(netlist_rtl) \
	  > $(NETLIST_BUILD)/verilator/build.log 2>&1 || (tail -30 $(NETLIST_BUILD)/verilator/build.log; false)

tb-netlist: synth
	$(MAKE) --no-print-directory $(netlist_binary)

# the pin comparison must have run and found no difference
netlist-smoke: netlist-rams tb-netlist
	$(PYTHON) tb/run_cases.py --simulator $(NETLIST_SIM) --binary $(netlist_binary) --build $(NETLIST_BUILD) \
	  --case $(NETLIST_CASE) --frame short --jobs 1 --timeout $(NETLIST_TIMEOUT)
	@grep -E '^netlist: [1-9][0-9]* pin samples compared with the RTL, 0 differ' \
	  $(NETLIST_BUILD)/$(NETLIST_SIM)/runs/$(NETLIST_CASE)-short/sim.log || \
	  { echo "netlist-smoke: no clean pin comparison in the log"; false; }

# four-state run of the short frames for a release: the testbench's check of unknown control
# outputs must be present, must bite on a copy with an unknown LED, and must stay silent in every case
FOURSTATE_BUILD = $(TB_BUILD)/fourstate
FOURSTATE_MESSAGE = unknown value on a control output after reset
tb_unknown = $(FOURSTATE_BUILD)/unknown_output.vvp

.PHONY: fourstate

$(tb_unknown): $(tb_sources) $(tb_headers) $(tb_design) $(TB_FILES) tb/unknown_output.sv
	@mkdir -p $(FOURSTATE_BUILD)
	$(IVERILOG) -g2012 -Itb $(TB_DEFINES) -DTB_DEBUG_MODULE=unknown_output -s tb_top -o $@ $(tb_sources) \
	  tb/unknown_output.sv $(tb_design)

fourstate: $(tb_icarus) $(tb_unknown)
	@grep -q "$(FOURSTATE_MESSAGE)" tb/tb_top.sv || { echo "fourstate: the unknown-output check is gone from tb/tb_top.sv"; false; }
	rm -rf $(FOURSTATE_BUILD)/control $(FOURSTATE_BUILD)/icarus
	-$(PYTHON) tb/run_cases.py --simulator icarus --binary $(tb_unknown) --build $(FOURSTATE_BUILD)/control \
	  --case smoke --frame short --jobs 1 --timeout 7200
	@grep -q "$(FOURSTATE_MESSAGE)" $(FOURSTATE_BUILD)/control/icarus/runs/smoke-short/sim.log || \
	  { echo "fourstate: an unknown LED went unnoticed"; false; }
	@echo "fourstate: the check fails a copy with an unknown LED"
	status=0; \
	$(PYTHON) tb/run_cases.py --simulator icarus --binary $(tb_icarus) --build $(FOURSTATE_BUILD) --list $(TB_CASES) \
	  --frame short --jobs $(TB_JOBS) --timeout 7200 || status=1; \
	found=$$(grep -l "$(FOURSTATE_MESSAGE)" $(FOURSTATE_BUILD)/icarus/runs/*/sim.log); \
	complete=$$(grep -l -E '^tb: (PASS|FAIL)$$' $(FOURSTATE_BUILD)/icarus/runs/*/sim.log | wc -l); \
	runs=$$(ls -d $(FOURSTATE_BUILD)/icarus/runs/*/ | wc -l); \
	if [ -n "$$found" ]; then echo "fourstate: unknown control outputs in $$found"; status=1; \
	else echo "fourstate: no unknown control output after reset in $$complete complete logs of $$runs runs"; fi; \
	exit $$status
