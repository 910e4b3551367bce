FPGA_BUILD ?= $(BUILD)/fpga
FPGA_FILES ?= fpga/files.f
FPGA_LPF ?= fpga/fre_top.lpf
SEED ?= 1
YOSYS ?= yosys
NEXTPNR ?= nextpnr-ecp5
ECPPACK ?= ecppack
PYTHON ?= python3

fpga_sources = $(shell grep -v '^\s*\#' $(FPGA_FILES))
ecp5_cells = $(shell $(YOSYS)-config --datdir)/ecp5/cells_bb.v
device = --85k --package CABGA756 --speed 8
stage = $(PYTHON) fpga/stage.py

.PHONY: synth area pinplan pins pack pnr bit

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
	  --pre-place fpga/floorplan.py --placer static --seed $(SEED) --textcfg $(FPGA_BUILD)/fre_top-$(SEED).config --write $(FPGA_BUILD)/routed-$(SEED).json \
	  --report $(FPGA_BUILD)/report-$(SEED).json --log $(FPGA_BUILD)/pnr-$(SEED).log --quiet
	@$(PYTHON) fpga/pnr_report.py $(FPGA_BUILD)/report-$(SEED).json --lpf $(FPGA_LPF) \
	  --no-paths sdr_clk_shifted

bit: pnr
	@$(stage) --name bit --stamp $(FPGA_BUILD)/bit-$(SEED).stamp \
	  --inputs $(FPGA_BUILD)/fre_top-$(SEED).config --outputs $(FPGA_BUILD)/fre_top-$(SEED).bit -- \
	  $(ECPPACK) --compress $(FPGA_BUILD)/fre_top-$(SEED).config --bit $(FPGA_BUILD)/fre_top-$(SEED).bit
