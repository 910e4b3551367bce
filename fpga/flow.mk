FPGA_BUILD ?= $(BUILD)/fpga
FPGA_FILES ?= fpga/files.f
FPGA_LPF ?= fpga/fre_top.lpf
# the committed seed and the seeds run beside it; the committed one meets every clock at the
# released commit
SEED ?= 4
SEEDS ?= 1 2 3 4
YOSYS ?= yosys
NEXTPNR ?= nextpnr-ecp5
ECPPACK ?= ecppack
PYTHON ?= python3

fpga_sources = $(shell grep -v '^\s*\#' $(FPGA_FILES))
ecp5_cells = $(shell $(YOSYS)-config --datdir)/ecp5/cells_bb.v
device = --85k --package CABGA756 --speed 8
stage = $(PYTHON) fpga/stage.py

.PHONY: synth area pinplan pins pack pnr bit pnr-seeds io-check crossings crossings-static crossings-selftest

synth:
	@mkdir -p $(FPGA_BUILD)
	@$(stage) --name synth --stamp $(FPGA_BUILD)/synth.stamp \
	  --inputs $(FPGA_FILES) $(fpga_sources) --outputs $(FPGA_BUILD)/fre_top.json -- \
	  $(YOSYS) -q -l $(FPGA_BUILD)/synth.log -p "read_slang -v $(ecp5_cells) $(fpga_sources) --top fre_top; \
	  synth_ecp5 -nowidelut -top fre_top -json $(FPGA_BUILD)/fre_top.json; \
	  tee -q -o $(FPGA_BUILD)/synth_stat.txt stat"
	@$(PYTHON) fpga/check_warnings.py $(FPGA_BUILD)/synth.log --waivers fpga/synth_warnings.txt

# unit sizes against the specification's logic budget, from a synthesis that keeps the hierarchy
area:
	@mkdir -p $(FPGA_BUILD)/area
	@$(stage) --name area --stamp $(FPGA_BUILD)/area/synth.stamp \
	  --inputs $(FPGA_FILES) $(fpga_sources) --outputs $(FPGA_BUILD)/area/stat.json -- \
	  $(YOSYS) -q -l $(FPGA_BUILD)/area/synth.log -p "read_slang --keep-hierarchy -v $(ecp5_cells) $(fpga_sources) --top fre_top; \
	  synth_ecp5 -nowidelut -noflatten -top fre_top; tee -q -o $(FPGA_BUILD)/area/stat.json stat -json"
	$(PYTHON) fpga/area.py $(FPGA_BUILD)/area/stat.json --spec doc/specification.rst --out $(FPGA_BUILD)/area/area.md

pinplan:
	@$(PYTHON) fpga/pinplan.py --lpf $(FPGA_LPF) --doc doc/pin_plan.rst

pins:
	@$(PYTHON) fpga/pinplan.py --check $(FPGA_LPF)

pack: synth pins
	@$(stage) --name pack --stamp $(FPGA_BUILD)/pack.stamp \
	  --inputs $(FPGA_BUILD)/fre_top.json $(FPGA_LPF) --outputs $(FPGA_BUILD)/pack.log -- \
	  $(NEXTPNR) $(device) --json $(FPGA_BUILD)/fre_top.json --lpf $(FPGA_LPF) --pack-only \
	  --log $(FPGA_BUILD)/pack.log --quiet

pnr: synth pins
	@$(stage) --name pnr-$(SEED) --stamp $(FPGA_BUILD)/pnr-$(SEED).stamp \
	  --inputs $(FPGA_BUILD)/fre_top.json $(FPGA_LPF) fpga/floorplan.py \
	  --outputs $(FPGA_BUILD)/fre_top-$(SEED).config $(FPGA_BUILD)/report-$(SEED).json -- \
	  $(NEXTPNR) $(device) --json $(FPGA_BUILD)/fre_top.json --lpf $(FPGA_LPF) \
	  --pre-place fpga/floorplan.py --placer static --seed $(SEED) --textcfg $(FPGA_BUILD)/fre_top-$(SEED).config \
	  --write $(FPGA_BUILD)/routed-$(SEED).json \
	  --report $(FPGA_BUILD)/report-$(SEED).json --detailed-timing-report --log $(FPGA_BUILD)/pnr-$(SEED).log --quiet
	@$(PYTHON) fpga/pnr_report.py $(FPGA_BUILD)/report-$(SEED).json --lpf $(FPGA_LPF) \
	  --no-paths sdr_clk_shifted --log $(FPGA_BUILD)/pnr-$(SEED).log

bit: pnr
	@$(stage) --name bit --stamp $(FPGA_BUILD)/bit-$(SEED).stamp \
	  --inputs $(FPGA_BUILD)/fre_top-$(SEED).config --outputs $(FPGA_BUILD)/fre_top-$(SEED).bit -- \
	  $(ECPPACK) --compress $(FPGA_BUILD)/fre_top-$(SEED).config --bit $(FPGA_BUILD)/fre_top-$(SEED).bit

# the committed seed and the others as parallel make processes, each reported whatever the others do
pnr-seeds: synth pins
	-$(MAKE) --no-print-directory -k -j$(words $(SEEDS)) $(addprefix pnr-seed-,$(SEEDS))
	$(PYTHON) fpga/seeds.py --build $(FPGA_BUILD) --committed $(SEED) --output $(FPGA_BUILD)/seeds.txt $(SEEDS)

pnr-seed-%:
	@mkdir -p $(FPGA_BUILD) && rm -f $(FPGA_BUILD)/pnr-$*.status
	@$(MAKE) --no-print-directory pnr SEED=$* > $(FPGA_BUILD)/pnr-$*.out 2>&1; status=$$?; \
	  echo $$status > $(FPGA_BUILD)/pnr-$*.status; tail -20 $(FPGA_BUILD)/pnr-$*.out; exit $$status

# every port on its constrained ball with its I/O standard, read from the packed design
io-check: synth pins
	@$(stage) --name pack-write --stamp $(FPGA_BUILD)/pack-write.stamp \
	  --inputs $(FPGA_BUILD)/fre_top.json $(FPGA_LPF) --outputs $(FPGA_BUILD)/packed.json -- \
	  $(NEXTPNR) $(device) --json $(FPGA_BUILD)/fre_top.json --lpf $(FPGA_LPF) --pack-only \
	  --write $(FPGA_BUILD)/packed.json --log $(FPGA_BUILD)/pack-write.log --quiet
	$(PYTHON) fpga/io_check.py $(FPGA_BUILD)/packed.json --lpf $(FPGA_LPF)

# routed crossing delays of one seed against the clock and reset plan
crossings:
	$(PYTHON) fpga/crossings.py $(FPGA_BUILD)/report-$(SEED).json --netlist $(FPGA_BUILD)/fre_top.json \
	  --plan doc/clock_reset.rst --output $(FPGA_BUILD)/crossings-$(SEED).txt

# every synchronizer of the synthesized netlist in the crossing table, before any routing
crossings-static: synth
	$(PYTHON) fpga/crossings.py --static --netlist $(FPGA_BUILD)/fre_top.json --plan doc/clock_reset.rst

# the crossing check on a small routed design, passing as built and failing on each broken input
crossings-selftest:
	$(PYTHON) fpga/crossings_selftest.py --build $(FPGA_BUILD)/crossings-selftest
