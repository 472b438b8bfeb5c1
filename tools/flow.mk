# ==============================================================================
# flow.mk    tool commands of the flow
# ==============================================================================
# Included by the Makefile. Every tool-specific command line stands here.

PNR_EXE  ?= /usr/local/bin/laypnr
PNR       = $(PNR_EXE) -exit -no_init -threads $(FLOW_THREADS)

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
# laypnr's tree builder spends skew on timing unless -max_skew bounds it. The
# bound stays well inside the 0.5 ns that port registers may lie from the
# mean arrival. It keeps about 270 ps of the bound back for routing, so a
# bound of 0.15 ns stretched ch_clk's tree from 2.4 to 3.5 ns.
PNR_CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 0.30

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
# run_synthesis OUT_DIR: the netlist, reports and the stages that guide the
# equivalence check.
define run_synthesis
	mkdir -p $(1)
	@echo "synthesis at NUM_TAPS=$(NUM_TAPS) into $(1)"
	@PLATFORM_DIR=$(FLOW_HOME)/platforms/sky130hd SRAM_LIB=$(SRAM_LIB) \
	NUM_TAPS=$(NUM_TAPS) SYNTH_THREADS=$(FLOW_THREADS) DONT_USE_CELLS="$(SYNTH_DONT_USE)" \
	gatesyn --run-record $(1)/record.json tools/synth.tcl $(1) $(FLOW_SDC) $(RTL) > $(1)/synth.log 2>&1 \
	    || { tail -20 $(1)/synth.log; exit 1; }
	grep -h "FLOW-040" $(1)/synth.log
endef

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------
# run_equivalence DIR NETLIST: the placed netlist against the RTL, in
# functional mode. The checker refuses linked paths and inputs in its working
# folder, so it runs in the build folder's real path with inputs one level down.
define run_equivalence
	rm -rf $(1) && mkdir -p $(1)/golden $(1)/candidate
	gatesyn ref --top clarence_rdc -G NUM_TAPS=$(NUM_TAPS) --lib $(CELL_LIB_SS) --lib $(SRAM_LIB) \
	    --remove-port 'scan_out' --findings $(1)/golden/findings.txt \
	    -o $(1)/golden/clarence_rdc.v $(RTL) > $(1)/ref.log 2>&1 || { tail -20 $(1)/ref.log; exit 1; }
	cp $(2) $(1)/candidate/clarence_rdc.v
	cp -r $(SYNTH_DIR)/stages $(1)/stages
	printf '%s\n' \
	    "input_paths:" \
	    "  - ['golden/clarence_rdc.v', 'golden/clarence_rdc.v.boxes']" \
	    "  - ['candidate/clarence_rdc.v', 'golden/clarence_rdc.v.boxes']" \
	    "verilog_design1_top: clarence_rdc" \
	    "verilog_design2_top: clarence_rdc" \
	    "liberty_files: ['$(CELL_LIB_SS)', '$(SRAM_LIB)']" \
	    "mode: replace" \
	    "golden_x: free" \
	    "coarse_cells: true" \
	    "clock: [ch_clk, sys_clk]" \
	    "control_rule: off" \
	    "constants: {scan_en: 0}" \
	    "hints: ['stages']" \
	    "threads: $(FLOW_THREADS)" \
	    "budget_wall_s: 1500" \
	    "report_json: report.json" \
	    "log_file: equivalence.log" > $(1)/job.yaml
	cd $$(realpath $(1)) && eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
	    tail -5 run.log; test $$status -eq 0
endef
