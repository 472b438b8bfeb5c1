# ==============================================================================
# Makefile    clarence_rdc build, from RTL to hand-off views
# ==============================================================================
# A stage runs again when the content of its inputs changes: each stage keeps
# a hash of its inputs, rewritten only when it differs.

SHELL        := /bin/bash
.SHELLFLAGS  := -o pipefail -c
RDC_ROOT     := $(CURDIR)
FLOW_HOME    ?= /opt/orfs/flow
PDK_ROOT     ?= /opt/pdk
export PDK_ROOT
PYTHON_EXE   ?= /opt/eda/bin/python3
NUM_TAPS     ?= 13
FLOW_THREADS ?= 6
SIGNOFF_CORES ?= 8
# Extra sign-off options for both configurations, such as --record or --release
SIGNOFF_FLAGS ?=

BUILD    := build/flow
# The flow configuration; the compact derivative runs this Makefile with its own
# configuration and build folder (see its section at the end).
FLOW_CONFIG ?= flow/config.mk
STAMPS   := $(BUILD)/stamps
KIT      := $(BUILD)/kit
SYNTH_DIR = $(BUILD)/synth
WORK     := $(BUILD)/orfs
RESULTS  := $(WORK)/results/sky130hd/clarence_rdc/base
LOGS     := $(WORK)/logs/sky130hd/clarence_rdc/base
REPORTS  := $(WORK)/reports/sky130hd/clarence_rdc/base

KIT_REF      = $(PDK_ROOT)/sky130A/libs.ref
CELL_LIB_SS  = $(KIT_REF)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
SRAM_NAME    = sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_LIB     = $(RDC_ROOT)/$(KIT)/$(SRAM_NAME)_TT_1p8V_25C.lib
SRAM_LEF     = $(RDC_ROOT)/$(KIT)/$(SRAM_NAME).lef
# The constraints of each mode are $(SDC_STEM)_MODE.sdc. The fast grade's
# (constraints/clarence_rdc_fast_*.sdc) source the common file too, but only
# its own stages hash them.
SDC_STEM    ?= constraints/clarence_rdc
export SDC_STEM
FLOW_SDC     = $(SDC_STEM)_flow.sdc
SDC_FILES    = $(filter-out %_fast_func.sdc %_fast_shift.sdc %_fast_flow.sdc,$(wildcard constraints/*.sdc))
FLOORPLAN_SCRIPTS = $(addprefix flow/,outline.tcl field.tcl pins.tcl scan_replace.tcl macros.tcl tapcell.tcl face_registers.tcl pdn.tcl)

# Sources in the design file's order, else the package ahead of the modules.
# The fast grade names its own design file.
DESIGN_FILE ?= design.json
RTL ?= $(shell if [ -f $(DESIGN_FILE) ]; then python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)"))["files"]))'; \
        else ls rtl/rdc_pkg.sv 2>/dev/null; ls rtl/*.sv 2>/dev/null | grep -v rdc_pkg.sv; fi)

# Synthesis takes the flow's list of cells it must not use.
SYNTH_DONT_USE = $(shell $(MAKE) --no-print-directory -s -f $(FLOW_HOME)/Makefile $(ORFS_VARS) print-DONT_USE_CELLS 2>/dev/null | head -1 | sed 's/^DONT_USE_CELLS: //')

include tools/flow.mk
include tools/checks.mk

# ------------------------------------------------------------------------------
# Compact derivative settings
# ------------------------------------------------------------------------------
# With COMPACT=1 (set by the compact-* targets) the stages hash the
# derivative's own files too, synthesis waits for the updated kit, and the
# views, checks and sign-off folder take the derivative's settings. Without
# it every list below is empty and the released builds hash as before.
ifeq ($(COMPACT),1)
FLOW_EXTRA_INPUTS  = flow/compact.mk flow/compact_post_tapcell.tcl flow/ecc_stages.tcl eco/kit_update.tcl
KIT_UPDATE         = $(KIT)/kit_update.done
KIT_RULES          = $(RDC_ROOT)/$(KIT)/rules.openrcx.sky130A
SIGNOFF_OUT        = $(BUILD)/signoff
HOLD_SHARE_LIMITS  = LIMIT_PCT=8 BANNED_LIMIT=0
UTILIZATION_LIMITS = UTILIZATION_MIN_PCT=70
FLOORPLAN_LIMITS   = TARGET_UTILIZATION=70
CHECK_OUTPUTS      = RESET_X_OUT=$(BUILD)/checks/reset_x SCAN_SHIFT_OUT=$(BUILD)/checks/scan_shift
RC_PLATFORM        = $(BUILD)/platform
endif
ifeq ($(SPARE),1)
FLOW_EXTRA_INPUTS += flow/spare.mk flow/spare_post_tapcell.tcl flow/spares.tcl
endif
ifeq ($(FAST),1)
FLOW_EXTRA_INPUTS += flow/fast.mk $(wildcard constraints/clarence_rdc_fast_*.sdc) flow/enclosed_area.py
CTS_EXTRA_INPUTS   = flow/fast_post_cts.tcl
MAX_DELAY_LIMIT    = MAX_DELAY_NS=11.764
KIT_UPDATE        += $(BUILD)/platform/enclosed_area.done
endif

ORFS_VARS = DESIGN_CONFIG=$(RDC_ROOT)/$(FLOW_CONFIG) WORK_HOME=$(RDC_ROOT)/$(WORK) FLOW_HOME=$(FLOW_HOME) \
            RDC_ROOT=$(RDC_ROOT) RDC_KIT=$(RDC_ROOT)/$(KIT) RDC_PLATFORM=$(RDC_ROOT)/$(BUILD)/platform \
            NUM_CORES=$(FLOW_THREADS) OPENROAD_EXE=$(PNR_EXE) \
            CTS_ARGS='$(PNR_CTS_ARGS)'
ORFS      = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile $(ORFS_VARS)

.PHONY: all synth floorplan place cts route gds views signoff ci equiv early check-floorplan check-constraints latency unit timing picture sweep sweep-one clean FORCE
.PHONY: reset-x scan-shift utilization hold-share port-skew model-check
all: gds

# ------------------------------------------------------------------------------
# Input hashes
# ------------------------------------------------------------------------------
# stamp NAME, FILES, WORDS: the hash of the files' content and the words.
# A stamp that hashes an earlier stamp waits for it, so that a fresh build
# hashes each stage once.
define stamp
$(STAMPS)/$(1).sha: FORCE $(filter $(STAMPS)/%,$(2))
	@mkdir -p $$(@D)
	@{ cat $(2) /dev/null; echo "$(3)"; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

$(eval $(call stamp,synth,$(RTL) $(SDC_FILES) tools/synth.tcl tools/flow.mk $(FLOW_EXTRA_INPUTS),$(NUM_TAPS) $(RTL)))
$(eval $(call stamp,floorplan,$(STAMPS)/synth.sha flow/config.mk $(FLOORPLAN_SCRIPTS) $(SDC_FILES) $(FLOW_EXTRA_INPUTS),))
$(eval $(call stamp,place,$(STAMPS)/floorplan.sha flow/scan_stitch.tcl flow/padding.tcl flow/config.mk $(FLOW_EXTRA_INPUTS),))
$(eval $(call stamp,cts,$(STAMPS)/place.sha flow/post_cts.tcl flow/config.mk $(FLOW_EXTRA_INPUTS) $(CTS_EXTRA_INPUTS),$(PNR_CTS_ARGS)))
$(eval $(call stamp,route,$(STAMPS)/cts.sha flow/config.mk flow/global_route.tcl flow/padding.tcl $(FLOW_EXTRA_INPUTS),))
$(eval $(call stamp,gds,$(STAMPS)/route.sha flow/config.mk flow/pin_shapes.py $(FLOW_EXTRA_INPUTS),))

# ------------------------------------------------------------------------------
# Kit views for the run
# ------------------------------------------------------------------------------
# The SRAM Liberty limits address and mask slew to 0.04 ns, which stops timing
# repair. The flow reads a copy without that limit, and the constraints set
# the limit for those pins instead.
$(SRAM_LIB): $(KIT_REF)/sky130_sram_macros/lib/$(SRAM_NAME)_TT_1p8V_25C.lib
	@mkdir -p $(@D)
	grep -v 'max_transition *: *0.04 *;' $< > $@

# The SRAM LEF states no gate area, so antenna checks and repair would see
# nothing on the nets into the macro. The copy gives every input pin 0.06 um2.
$(SRAM_LEF): $(KIT_REF)/sky130_sram_macros/lef/$(SRAM_NAME).lef
	@mkdir -p $(@D)
	sed 's/^\( *\)DIRECTION INPUT ;/&\n\1ANTENNAGATEAREA 0.06 ;/' $< > $@
	test $$(grep -c 'ANTENNAGATEAREA' $@) -eq $$(grep -c 'DIRECTION INPUT' $@)

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------
synth: $(RESULTS)/1_synth.odb
$(SYNTH_DIR)/clarence_rdc.v: $(STAMPS)/synth.sha $(SRAM_LIB) $(KIT_UPDATE)
	@test -n "$(RTL)" || { echo "no RTL sources"; exit 1; }
	$(call run_synthesis,$(SYNTH_DIR))

$(RESULTS)/1_synth.odb: $(SYNTH_DIR)/clarence_rdc.v $(SRAM_LEF)
	mkdir -p $(RESULTS)
	cp $< $(RESULTS)/1_2_yosys.v
	echo "source $(RDC_ROOT)/$(FLOW_SDC)" > $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth

floorplan: $(RESULTS)/2_floorplan.odb
$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan.sha $(RESULTS)/1_synth.odb
	$(ORFS) do-floorplan

place: $(RESULTS)/3_place.def
$(RESULTS)/3_place.odb: $(STAMPS)/place.sha $(RESULTS)/2_floorplan.odb
	$(ORFS) do-place

# Sign-off and the open tools read the layout as DEF.
$(RESULTS)/%.def $(RESULTS)/%.v: $(RESULTS)/%.odb
	DB=$< OUT=$(RESULTS)/$* $(PNR) flow/write_views.tcl > $(LOGS)/write_$*.log 2>&1 \
	    || { tail $(LOGS)/write_$*.log; exit 1; }

cts: $(RESULTS)/4_cts.odb
$(RESULTS)/4_cts.odb: $(STAMPS)/cts.sha $(RESULTS)/3_place.odb
	$(ORFS) do-cts

route: $(RESULTS)/5_route.odb
$(RESULTS)/5_route.odb: $(STAMPS)/route.sha $(RESULTS)/4_cts.odb
	$(ORFS) do-route

gds: $(RESULTS)/6_final.gds
$(RESULTS)/6_final.gds: $(STAMPS)/gds.sha $(RESULTS)/5_route.odb
	$(ORFS) do-finish do-gds
	$(PYTHON_EXE) flow/pin_shapes.py $@

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------
# Each corner is extracted from the DEF that sign-off reads, with the kit's
# rules of that corner's RC and sign-off's via resistance, and its timing
# model is written from that SPEF in a router session of its own. The
# router's own extraction gave 5% more capacitance than sign-off's with the
# same rules, so OpenROAD extracts.
VIEWS        := $(BUILD)/views
VIEW_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEW_SDC_STEM ?= constraints/views/clarence_rdc
export VIEW_SDC_STEM
VIEW_SDC     := constraints/views/clarence_rdc_common.sdc $(VIEW_SDC_STEM)_func.sdc $(VIEW_SDC_STEM)_shift.sdc
VIEW_FILES   := clarence_rdc.gds clarence_rdc.lef clarence_rdc.v $(notdir $(VIEW_SDC)) \
                $(foreach corner,$(VIEW_CORNERS),clarence_rdc_$(corner).lib clarence_rdc_$(corner).spef)
KIT_RULES    ?= $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
PLATFORM_LEF  = $(FLOW_HOME)/platforms/sky130hd/lef
VIEW_LEFS     = $(PLATFORM_LEF)/sky130_fd_sc_hd.tlef $(PLATFORM_LEF)/sky130_fd_sc_hd_merged.lef $(SRAM_LEF)

# rc_set CORNER: the RC set that sign-off extracts at a corner
rc_set = $(if $(filter ss_%,$(1)),max,$(if $(filter ff_%,$(1)),min,nom))

# view_rules DIR, ODB, DEF, GDS, RULES, INPUTS: the views of one layout in DIR.
# RULES is the path of the extraction rules without .max.calibre and the like,
# and INPUTS the files that bring the layout and the rules.
define view_rules
$(1)/clarence_rdc_%.spef: $(6) $(SRAM_LEF) flow/parasitics.tcl
	@mkdir -p $(1)
	DEF=$(3) LEFS="$(VIEW_LEFS)" RULES=$(5).$$(call rc_set,$$*).calibre SPEF=$$@ PDK_ROOT=$(PDK_ROOT) \
	    openroad -exit -no_init -threads 1 flow/parasitics.tcl > $(1)/parasitics_$$*.log 2>&1 \
	    || { tail $(1)/parasitics_$$*.log; exit 1; }

$(1)/clarence_rdc_%.lib: $(1)/clarence_rdc_%.spef $(6) $(SRAM_LIB) flow/abstract.tcl $(VIEW_SDC)
	DB=$(2) CORNER=$$* SPEF=$$< OUT=$(1) SRAM_LIB=$(SRAM_LIB) PDK_ROOT=$(PDK_ROOT) \
	    $(PNR) flow/abstract.tcl > $(1)/abstract_$$*.log 2>&1 || { tail $(1)/abstract_$$*.log; exit 1; }

$(1)/clarence_rdc.lef $(1)/clarence_rdc.v &: $(6) flow/abstract.tcl
	@mkdir -p $(1)
	DB=$(2) OUT=$(1) $(PNR) flow/abstract.tcl > $(1)/abstract.log 2>&1 || { tail $(1)/abstract.log; exit 1; }

$(1)/clarence_rdc.gds: $(6)
	@mkdir -p $(1)
	cp $(4) $$@

$(1)/%.sdc: constraints/views/%.sdc
	@mkdir -p $(1)
	cp $$< $$@
endef

# The final step writes the database and the DEF beside the GDS.
$(eval $(call view_rules,$(VIEWS),$(RESULTS)/6_final.odb,$(RESULTS)/6_final.def,$(RESULTS)/6_final.gds,$(KIT_RULES),$(RESULTS)/6_final.gds $(KIT_UPDATE)))

views: $(addprefix $(VIEWS)/,$(VIEW_FILES))

# view_check DIR, ODB, WORK: each corner's timing model in DIR, in a wrapper,
# against the flat layout ODB on the same SPEF and constraints, and the LEF
# abstract against its pins. Every corner runs, and the check fails if any did.
define view_check
	@rm -rf $(3) && mkdir -p $(3)
	@status=0; \
	for corner in $(VIEW_CORNERS); do \
	    common="CORNER=$$corner RECORD=$(3)/flat_$$corner.txt PDK_ROOT=$(PDK_ROOT) FLOW_HOME=$(FLOW_HOME)"; \
	    env $$common DB=$(2) SPEF=$(1)/clarence_rdc_$$corner.spef SRAM_LIB=$(SRAM_LIB) \
	        $(CHECK_PNR) scripts/view_check.tcl > $(3)/flat_$$corner.log 2>&1 \
	        || { tail -3 $(3)/flat_$$corner.log; status=1; continue; }; \
	    env $$common MODEL=$(1)/clarence_rdc_$$corner.lib LEF=$(1)/clarence_rdc.lef WORK=$(3) \
	        $(CHECK_PNR) scripts/view_check.tcl > $(3)/model_$$corner.log 2>&1 && continue; \
	    status=1; \
	    grep '^  MISS' $(3)/model_$$corner.log | head -20; \
	    tail -2 $(3)/model_$$corner.log; \
	done; \
	grep -h -E '^(  [a-z]|view_check|FIGURE)' $(foreach corner,$(VIEW_CORNERS),$(3)/model_$(corner).log); \
	exit $$status
endef

.PHONY: view-check
view-check: views
	$(call view_check,$(VIEWS),$(RESULTS)/6_final.odb,$(BUILD)/view_check)

# Clock latency and port slack at each corner, on the views' SPEF, for the
# integration notes
define boundary_timing
	for corner in $(VIEW_CORNERS); do \
	    DB=$(2) SPEF=$(1)/clarence_rdc_$$corner.spef CORNER=$$corner SRAM_LIB=$(SRAM_LIB) PDK_ROOT=$(PDK_ROOT) \
	        $(CHECK_PNR) scripts/boundary_timing.tcl > $(3)_$$corner.log 2>&1 || { tail -3 $(3)_$$corner.log; exit 1; }; \
	    grep -E '^(SLACK|LATENCY)' $(3)_$$corner.log; \
	done
endef

.PHONY: boundary eco-boundary
boundary: views
	$(call boundary_timing,$(VIEWS),$(RESULTS)/6_final.odb,$(BUILD)/boundary)

eco-boundary: eco-views
	$(call boundary_timing,$(ECO_VIEWS),$(ECO_RESULTS)/6_final.odb,$(ECO_BUILD)/boundary)

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
equiv: $(RESULTS)/3_place.v
	$(call run_equivalence,$(BUILD)/equiv,$(RESULTS)/3_place_functional.v)

early: $(RESULTS)/3_place.def
	signoff run signoff/clarence_rdc.toml --early $(RESULTS)/3_place.def

check-floorplan: $(RESULTS)/3_place.odb
	DB=$(RESULTS)/3_place.odb CONFIG=flow/config.mk $(FLOORPLAN_LIMITS) $(PNR) scripts/check_floorplan.tcl

# Spare groups of the spare base: count and mix, reach, ties and scan, on the
# placed database and, once it exists, the final one
.PHONY: check-spares
check-spares: $(RESULTS)/3_place.odb
	DB=$(RESULTS)/3_place.odb CHAINS=$(CHAIN_REPORT) $(CHECK_PNR) scripts/check_spares.tcl
	if [ -f $(RESULTS)/6_final.odb ]; then \
	    DB=$(RESULTS)/6_final.odb CHAINS=$(CHAIN_REPORT) $(CHECK_PNR) scripts/check_spares.tcl; \
	fi

check-constraints: $(RESULTS)/3_place.odb $(SRAM_LIB)
	for mode in func shift flow; do \
	    DB=$(RESULTS)/3_place.odb MODE=$$mode SRAM_LIB=$(SRAM_LIB) FLOW_HOME=$(FLOW_HOME) $(MAX_DELAY_LIMIT) \
	        $(PNR) scripts/check_constraints.tcl || exit 1; \
	done

# Setup and hold of the placed, clock-tree and routed stages, at the slow and
# fast corners, with estimated wires
timing: $(RESULTS)/3_place.odb $(SRAM_LIB)
	for stage in 3_place 4_cts 5_route; do for corner in ss_100C_1v60 ff_n40C_1v95; do \
	    test -f $(RESULTS)/$$stage.odb || continue; \
	    DB=$(RESULTS)/$$stage.odb SDC=$(SDC_STEM)_func.sdc CORNER=$$corner SRAM_LIB=$(SRAM_LIB) \
	        FLOW_HOME=$(FLOW_HOME) RC_PLATFORM=$(RC_PLATFORM) $(PNR) flow/report_timing.tcl > $(BUILD)/timing_$${stage}_$$corner.rpt 2>&1 || exit 1; \
	    echo "$$stage $$corner"; grep "worst slack" $(BUILD)/timing_$${stage}_$$corner.rpt; \
	done; done

# Worst slack, failing endpoints, logic depth and wire share by class of path
# at the slow corner, placed or routed (PATH_CLASSES_STAGE=6_final reads the
# sign-off's extraction)
PATH_CLASSES_STAGE ?= 3_place
PATH_CLASSES_SPEF   = $(if $(filter 6_final,$(PATH_CLASSES_STAGE)),SPEF=$(SIGNOFF_OUT)/parasitics/ss_100C_1v60.spef)
.PHONY: path-classes
path-classes: $(RESULTS)/$(PATH_CLASSES_STAGE).odb $(SRAM_LIB)
	mkdir -p $(BUILD)/path_classes
	DB=$< SDC=$(SDC_STEM)_func.sdc CORNER=ss_100C_1v60 SRAM_LIB=$(SRAM_LIB) PDK_ROOT=$(PDK_ROOT) FLOW_HOME=$(FLOW_HOME) \
	    RC_PLATFORM=$(RC_PLATFORM) $(PATH_CLASSES_SPEF) OUT=$(BUILD)/path_classes/$(PATH_CLASSES_STAGE).csv \
	    $(CHECK_PNR) scripts/path_classes.tcl > $(BUILD)/path_classes/$(PATH_CLASSES_STAGE).rpt 2>&1 \
	    || { tail -3 $(BUILD)/path_classes/$(PATH_CLASSES_STAGE).rpt; exit 1; }
	sed -n '/^class /,/^design /p' $(BUILD)/path_classes/$(PATH_CLASSES_STAGE).rpt

picture: $(RESULTS)/3_place.def
	DEF=$(RESULTS)/3_place.def PNG=$(RDC_ROOT)/$(BUILD)/3_place.png FLOW_HOME=$(FLOW_HOME) QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_init flow/picture.tcl > $(LOGS)/picture.log 2>&1

# A run record's routed picture of the final layout, 445 pixels wide with the
# legend and, on the spare levels, the spare groups ringed
LAYOUT_PICTURE ?= $(BUILD)/layout.png
.PHONY: layout-picture
layout-picture: $(RESULTS)/6_final.def
	DEF=$< VIEW=routed RESOLUTION=0.5 PNG=$(RDC_ROOT)/$(BUILD)/6_final_full.png PDK_ROOT=$(PDK_ROOT) FLOW_HOME=$(FLOW_HOME) \
	    QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/picture.tcl > $(BUILD)/layout_picture.log 2>&1 \
	    || { tail $(BUILD)/layout_picture.log; exit 1; }
	$(if $(filter 1,$(SPARE)),MARK_DEF=$<) /usr/bin/python3 scripts/small_picture.py $(BUILD)/6_final_full.png $(LAYOUT_PICTURE) 445 routed

# Cell counts at each planned tap count, from synthesis alone.
sweep: $(SRAM_LIB)
	for taps in 7 9 11 13; do \
	    $(MAKE) --no-print-directory NUM_TAPS=$$taps sweep-one || exit 1; \
	done
sweep-one:
	$(call run_synthesis,$(BUILD)/sweep/taps_$(NUM_TAPS))

# ------------------------------------------------------------------------------
# Project checks
# ------------------------------------------------------------------------------
CHAIN_REPORT = $(RESULTS)/scan_chains.rpt
CORNER_NAMES = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
SIGNOFF_OUT ?= build/signoff/clarence_rdc

# Four-state reset check on the RTL, the synthesized netlist and, once it
# exists, the final one.
reset-x: $(SYNTH_DIR)/clarence_rdc.v
	$(CHECK_OUTPUTS) scripts/reset_x_check.sh
	$(CHECK_OUTPUTS) scripts/reset_x_check.sh $(SYNTH_DIR)/clarence_rdc.v
	if [ -f $(RESULTS)/6_final.v ]; then $(CHECK_OUTPUTS) scripts/reset_x_check.sh $(RESULTS)/6_final.v; fi

scan-shift: $(RESULTS)/3_place.v
	$(CHECK_OUTPUTS) scripts/scan_shift.sh $(RESULTS)/3_place.v $(CHAIN_REPORT)
	if [ -f $(RESULTS)/6_final.v ]; then $(CHECK_OUTPUTS) scripts/scan_shift.sh $(RESULTS)/6_final.v $(CHAIN_REPORT); fi

utilization: $(RESULTS)/2_floorplan.odb
	DB=$(RESULTS)/2_floorplan.odb $(UTILIZATION_LIMITS) $(CHECK_PNR) scripts/utilization.tcl

hold-share: $(RESULTS)/3_place.odb
	for stage in 3_place 5_route 6_final; do \
	    test -f $(RESULTS)/$$stage.odb || continue; \
	    DB=$(RESULTS)/$$stage.odb $(HOLD_SHARE_LIMITS) $(CHECK_PNR) scripts/hold_share.tcl || exit 1; \
	done

# Placed with estimated wires, and routed with the sign-off extraction of
# each corner once it exists. Scan ports are judged in mode shift.
port-skew: $(RESULTS)/3_place.odb
	for corner in $(CORNER_NAMES); do for mode in func shift; do \
	    CORNER=$$corner MODE=$$mode DB=$(RESULTS)/3_place.odb $(CHECK_PNR) scripts/port_skew.tcl || exit 1; \
	    spef=$(SIGNOFF_OUT)/parasitics/$$corner.spef; \
	    test -f $(RESULTS)/6_final.odb || continue; \
	    test -f $$spef || { echo "port-skew: no $$spef, so the routed check cannot run"; exit 1; }; \
	    CORNER=$$corner MODE=$$mode DB=$(RESULTS)/6_final.odb SPEF=$$spef $(CHECK_PNR) scripts/port_skew.tcl || exit 1; \
	done; done

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------
# Every stage is rebuilt whose inputs changed, then the sign-off command and
# the project's own checks run. Each runs even when an earlier one failed,
# and the target fails if any did. The six builds run in three chains side by
# side, each build after the one it starts from: the frozen design and its
# ECO, the compact derivative and the fast grade, the spare base and
# revision 2. Each chain's output goes to its log in SIGNOFF_LOGS.
SIGNOFF_LOGS ?= build/signoff_logs
SIGNOFF_CHAINS = frozen-chain compact-chain spare-chain
.PHONY: signoff frozen-signoff $(SIGNOFF_CHAINS)
signoff:
	@mkdir -p $(SIGNOFF_LOGS)
	status=0; pids=""; \
	for chain in $(SIGNOFF_CHAINS); do \
	    $(MAKE) --no-print-directory $$chain > $(SIGNOFF_LOGS)/$$chain.log 2>&1 & pids="$$pids $$!:$$chain"; \
	done; \
	for entry in $$pids; do \
	    wait $${entry%%:*} || { echo "make signoff: $${entry#*:} failed"; status=1; }; \
	done; \
	grep -h -E '^SIGNOFF|^make .*failed' $(addprefix $(SIGNOFF_LOGS)/,$(addsuffix .log,$(SIGNOFF_CHAINS))); \
	exit $$status

frozen-signoff: $(RESULTS)/6_final.gds $(RESULTS)/6_final.def $(RESULTS)/6_final.v
	status=0; \
	signoff run signoff/clarence_rdc.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || status=1; \
	for check in reset-x scan-shift utilization hold-share port-skew view-check; do \
	    $(MAKE) --no-print-directory $$check || { echo "make signoff: $$check failed"; status=1; }; \
	done; \
	exit $$status

# chain FIRST, SECOND: both sign-offs, the second even when the first failed
define signoff_chain
	status=0; \
	$(MAKE) --no-print-directory $(1) || { echo "make signoff: $(1) failed"; status=1; }; \
	$(MAKE) --no-print-directory $(2) || { echo "make signoff: $(2) failed"; status=1; }; \
	exit $$status
endef
frozen-chain:
	$(call signoff_chain,frozen-signoff,eco-signoff)
compact-chain:
	$(call signoff_chain,compact-signoff,fast-signoff)
spare-chain:
	$(call signoff_chain,spare-signoff,rev2-signoff)

# Front end's adaptation latency test
latency:
	bash tests/unit/latency.sh

# Generated cases against the reference model, and the model's self-test
model-check:
	python3 model/selftest.py
	python3 model/gen_cases.py --check
	python3 model/gen_detector_cases.py --check

# The top bench on the RTL from random power-up starts (scripts/powerup_starts.sh),
# on a netlist (make powerup-netlist NETLIST=... POWERUP_NAME=...), and against
# two RTL copies with a det port fault, which it must catch. Continuous
# integration runs the starts of POWERUP_CI_STARTS: those from which the RTL,
# the synthesized netlist or a final netlist failed before the bench waited for
# the power-on reset to act.
POWERUP_STARTS    ?= $(shell seq 1 50)
POWERUP_CI_STARTS ?= 1 16 26 42 69 73
POWERUP_JOBS      ?= 4
POWERUP_NAME      ?= netlist
.PHONY: powerup powerup-ci powerup-netlist powerup-faults
powerup:
	STARTS="$(POWERUP_STARTS)" JOBS=$(POWERUP_JOBS) sh scripts/powerup_starts.sh rtl

powerup-ci:
	STARTS="$(POWERUP_CI_STARTS)" JOBS=$(POWERUP_JOBS) sh scripts/powerup_starts.sh rtl_ci

powerup-netlist:
	STARTS="$(POWERUP_STARTS)" JOBS=$(POWERUP_JOBS) sh scripts/powerup_starts.sh $(POWERUP_NAME) $(NETLIST)

powerup-faults:
	sh scripts/powerup_faults.sh

# The detector unit bench against the traceback fault that the top bench
# does not see (mutant 11 of the sign-off's draw)
.PHONY: unit-faults
unit-faults:
	sh scripts/unit_faults.sh

# Unit benches of the control logic and the detector, with the directed cases
# of the resets, handshakes and branch metrics
unit:
	bash tests/unit/control_run.sh
	bash tests/unit/detector.sh verilator
	bash tests/unit/equalizer.sh verilator equalizer_limit_tb equalizer_fir_tb equalizer_lms_tb equalizer_collision_tb equalizer_step_tb

# The landing checks: sources, bench, mutants and coverage, the flow through
# placement with its own checks, the equivalence of the placed netlist and the
# early sign-off, the compact derivative, the spare base and the fast grade
# through placement with their floorplan, spare and constraint checks, the top
# bench from the power-up starts of POWERUP_CI_STARTS at 13.333 ns and at
# 11.764 ns, the fast grade's stall runs, and revision 2's patches with the
# runs of its bench that read ID and STATUS. The function checks, the bench
# runs and the revision-2 runs go beside the flow, since none needs another's
# results, and their reports are printed when all have ended.
CI_FUNCTION = build/signoff/function
# The flow through placement is done within a few minutes, and the mutant runs
# then have the machine to themselves, so they take every core.
CI_CORES ?= $(shell nproc)
ci:
	mkdir -p $(BUILD)
	signoff run signoff/clarence_rdc.toml --only lock,design,bench,mutants,coverage \
	    -j $(CI_CORES) --out $(CI_FUNCTION) > $(BUILD)/ci_function.log 2>&1 & function=$$!; \
	$(MAKE) --no-print-directory powerup-ci > $(BUILD)/ci_powerup.log 2>&1 & powerup=$$!; \
	$(MAKE) --no-print-directory rev2-ci > $(BUILD)/ci_rev2.log 2>&1 & rev2=$$!; \
	$(MAKE) --no-print-directory fast-bench-ci > $(BUILD)/ci_fast_bench.log 2>&1 & fast=$$!; \
	status=0; \
	for target in place check-constraints check-floorplan early equiv latency unit unit-faults model-check compact-check-floorplan \
	              spare-check-floorplan spare-check-spares fast-rtl fast-check-floorplan fast-check-spares \
	              fast-check-constraints; do \
	    $(MAKE) --no-print-directory $$target || { echo "make ci: $$target failed"; status=1; break; }; \
	done; \
	wait $$function || { echo "make ci: sign-off function checks failed"; status=1; }; \
	wait $$powerup || { echo "make ci: power-up starts failed"; status=1; }; \
	wait $$rev2 || { echo "make ci: revision-2 bench runs failed"; status=1; }; \
	wait $$fast || { echo "make ci: fast grade bench runs failed"; status=1; }; \
	cat $(BUILD)/ci_function.log; \
	tail -n 20 $(BUILD)/ci_powerup.log; \
	tail -n 20 $(BUILD)/ci_rev2.log; \
	grep -E '^(powerup_starts|stall|FIGURE)' $(BUILD)/ci_fast_bench.log; \
	exit $$status

clean:
	rm -rf $(BUILD)

# ------------------------------------------------------------------------------
# ECO for the late kit update
# ------------------------------------------------------------------------------
# The ECO starts from a copy of the frozen final layout and writes its own flow
# variant. The kit update is applied at run time to copies in ECO_KIT.
ECO_BUILD   := build/eco
ECO_STAMPS  := $(ECO_BUILD)/stamps
ECO_KIT     := $(ECO_BUILD)/kit
ECO_START   := $(ECO_BUILD)/start
ECO_VIEWS   := $(ECO_BUILD)/views
ECO_WORK    := $(ECO_BUILD)/orfs
ECO_RESULTS := $(ECO_WORK)/results/sky130hd/clarence_rdc/eco
ECO_LOGS    := $(ECO_WORK)/logs/sky130hd/clarence_rdc/eco
ECO_REPORTS := $(ECO_WORK)/reports/sky130hd/clarence_rdc/eco
ECO_INPUTS   = eco/kit_update.tcl eco/eco.tcl flow/padding.tcl flow/pin_shapes.py $(SDC_FILES)
ECO_ORFS     = $(ORFS) WORK_HOME=$(RDC_ROOT)/$(ECO_WORK) FLOW_VARIANT=eco \
               RCX_RULES=$(RDC_ROOT)/$(ECO_KIT)/rcx_patterns.rules

.PHONY: eco eco-check eco-signoff eco-views

$(ECO_STAMPS)/eco.sha: FORCE
	@mkdir -p $(@D)
	@cat $(ECO_INPUTS) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco: inputs changed"; fi

$(ECO_KIT)/dont_use.txt: $(ECO_STAMPS)/eco.sha
	FLOW_HOME=$(FLOW_HOME) PDK_ROOT=$(PDK_ROOT) tclsh eco/kit_update.tcl $(ECO_KIT)

# The round runs on a copy of the frozen database, which stays the start of
# the sign-off comparison.
$(ECO_RESULTS)/6_1_fill.odb: $(ECO_STAMPS)/eco.sha $(ECO_KIT)/dont_use.txt $(RESULTS)/6_final.gds $(RESULTS)/6_final.def $(SRAM_LIB)
	rm -rf $(ECO_START) $(ECO_WORK)
	mkdir -p $(ECO_START) $(ECO_LOGS) $(ECO_REPORTS)
	cp $(RESULTS)/6_final.odb $(RESULTS)/6_final.def $(CHAIN_REPORT) $(ECO_START)/
	START=$(ECO_START)/6_final.odb KIT=$(ECO_KIT) RESULTS=$(ECO_RESULTS) REPORTS=$(ECO_REPORTS) \
	    SDC=$(FLOW_SDC) SRAM_LIB=$(SRAM_LIB) PDK_ROOT=$(PDK_ROOT) FLOW_DONT_USE="$(SYNTH_DONT_USE)" \
	    $(PNR) eco/eco.tcl > $(ECO_LOGS)/eco.log 2>&1 || { tail -20 $(ECO_LOGS)/eco.log; exit 1; }
	grep '^FIGURE' $(ECO_LOGS)/eco.log

eco: $(ECO_RESULTS)/6_final.gds $(ECO_VIEWS)/6_final.v
$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_1_fill.odb
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO_ORFS) do-6_report do-gds
	$(PYTHON_EXE) flow/pin_shapes.py $@

$(ECO_VIEWS)/6_final.v: $(ECO_RESULTS)/6_final.gds
	mkdir -p $(ECO_VIEWS)
	DB=$(ECO_RESULTS)/6_final.odb OUT=$(ECO_VIEWS)/6_final $(PNR) flow/write_views.tcl > $(ECO_LOGS)/write_views.log 2>&1 \
	    || { tail $(ECO_LOGS)/write_views.log; exit 1; }

# The three conditions of the ECO against the frozen layout, the hold-cell
# share after it, the equivalence of its netlist with the RTL, and the reset
# and scan checks on that netlist. The ECO leaves the scan chains as stitched.
eco-check: eco
	DB=$(ECO_START)/6_final.odb RECORD=$(ECO_BUILD)/start_record.txt $(CHECK_PNR) scripts/eco_check.tcl
	DB=$(ECO_RESULTS)/6_final.odb START=$(ECO_BUILD)/start_record.txt BANNED=$(ECO_KIT)/dont_use.txt LIMIT_PCT=3 \
	    $(CHECK_PNR) scripts/eco_check.tcl
	DB=$(ECO_RESULTS)/6_final.odb LIMIT_PCT=8 BANNED_LIMIT=0 $(CHECK_PNR) scripts/hold_share.tcl
	$(call run_equivalence,$(ECO_BUILD)/equiv,$(ECO_VIEWS)/6_final_functional.v)
	RESET_X_OUT=$(ECO_BUILD)/reset_x scripts/reset_x_check.sh $(ECO_VIEWS)/6_final.v
	SCAN_SHIFT_OUT=$(ECO_BUILD)/scan_shift scripts/scan_shift.sh $(ECO_VIEWS)/6_final.v $(ECO_START)/scan_chains.rpt

eco-signoff: eco
	status=0; \
	signoff run signoff/clarence_rdc_eco.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(ECO_BUILD)/signoff || status=1; \
	$(MAKE) --no-print-directory eco-check || { echo "make eco-signoff: eco-check failed"; status=1; }; \
	$(MAKE) --no-print-directory eco-view-check || { echo "make eco-signoff: eco-view-check failed"; status=1; }; \
	exit $$status

# Hand-off views of the ECO, extracted with the updated rules that its
# sign-off names for each corner
ECO_RULES = $(ECO_KIT)/rules.openrcx.sky130A
$(eval $(call view_rules,$(ECO_VIEWS),$(ECO_RESULTS)/6_final.odb,$(ECO_RESULTS)/6_final.def,$(ECO_RESULTS)/6_final.gds,$(ECO_RULES),$(ECO_RESULTS)/6_final.gds $(ECO_KIT)/dont_use.txt))

eco-views: $(addprefix $(ECO_VIEWS)/,$(VIEW_FILES))

.PHONY: eco-view-check
eco-view-check: eco-views
	$(call view_check,$(ECO_VIEWS),$(ECO_RESULTS)/6_final.odb,$(ECO_BUILD)/view_check)

# ------------------------------------------------------------------------------
# Compact derivative on the late kit update
# ------------------------------------------------------------------------------
# The released RTL laid out natively on the updated kit in the compact
# outline, a third build beside the frozen design and its ECO. Its targets run
# this Makefile again with the derivative's configuration and build folder,
# so that nothing of the released builds is read or written: compact-place,
# compact-gds, compact-views, compact-view-check, compact-timing and the like,
# and compact-signoff for its sign-off and own checks.
COMPACT_BUILD := build/compact
COMPACT_MAKE   = $(MAKE) --no-print-directory BUILD=$(COMPACT_BUILD) FLOW_CONFIG=flow/compact.mk COMPACT=1

.PHONY: compact compact-signoff compact-checks equiv-final
compact:
	+$(COMPACT_MAKE) gds
compact-signoff:
	+$(COMPACT_MAKE) compact-checks
compact-%:
	+$(COMPACT_MAKE) $*

ifeq ($(COMPACT),1)
# The kit update on copies, and a platform copy whose layer RC and extraction
# patterns carry it
$(eval $(call stamp,kit,eco/kit_update.tcl,))
# The marker is written last, so that a cut run starts again from the top.
$(KIT)/kit_update.done: $(STAMPS)/kit.sha
	rm -f $@
	FLOW_HOME=$(FLOW_HOME) PDK_ROOT=$(PDK_ROOT) tclsh eco/kit_update.tcl $(KIT)
	rm -rf $(BUILD)/platform
	cp -rL $(FLOW_HOME)/platforms/sky130hd $(BUILD)/platform
	rm -f $(BUILD)/platform/setRC.tcl $(BUILD)/platform/rcx_patterns.rules
	cp $(KIT)/layer_rc.tcl $(BUILD)/platform/setRC.tcl
	cp $(KIT)/rcx_patterns.rules $(BUILD)/platform/rcx_patterns.rules
	touch $@

# The fast grade's platform copy also states the met3 and met4 hole rule,
# which the kit's technology LEF leaves out (its first layout broke m3.7).
$(BUILD)/platform/enclosed_area.done: $(KIT)/kit_update.done flow/enclosed_area.py
	python3 flow/enclosed_area.py $(BUILD)/platform/lef/sky130_fd_sc_hd.tlef
	touch $@

# The final netlist against the RTL. The flow writes its own final netlist, so
# the copy without scan outputs is written here.
$(BUILD)/final/6_final_functional.v: $(RESULTS)/6_final.odb
	@mkdir -p $(@D)
	DB=$< OUT=$(BUILD)/final/6_final $(PNR) flow/write_views.tcl > $(BUILD)/final/write_views.log 2>&1 \
	    || { tail $(BUILD)/final/write_views.log; exit 1; }

equiv-final: $(BUILD)/final/6_final_functional.v
	$(call run_equivalence,$(BUILD)/equiv_final,$<)

# The sign-off command and the project's own checks; each runs even when an
# earlier one failed, and the target fails if any did.
LEVEL_CONFIG ?= signoff/clarence_rdc_compact.toml
LEVEL_SIGNOFF_FLAGS ?=
LEVEL_CHECKS ?= reset-x scan-shift utilization hold-share port-skew equiv-final view-check
compact-checks: $(RESULTS)/6_final.gds $(RESULTS)/6_final.def $(RESULTS)/6_final.v
	status=0; \
	signoff run $(LEVEL_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) $(LEVEL_SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) || status=1; \
	for check in $(LEVEL_CHECKS); do \
	    $(MAKE) --no-print-directory $$check || { echo "make $(LEVEL_CONFIG): $$check failed"; status=1; }; \
	done; \
	exit $$status
endif

# ------------------------------------------------------------------------------
# Spare base on the compact outline
# ------------------------------------------------------------------------------
# The released RTL in the compact outline with spare cell groups, a level of
# its own beside the compact derivative: spare-place, spare-gds, spare-views,
# spare-check-spares and the like, and spare-signoff for its sign-off and own
# checks.
SPARE_BUILD := build/spare
# Sign-off options of the spare base and revision 2 alone, such as --record
NEW_LEVEL_FLAGS ?=
SPARE_MAKE   = $(MAKE) --no-print-directory BUILD=$(SPARE_BUILD) FLOW_CONFIG=flow/spare.mk COMPACT=1 SPARE=1 \
               LEVEL_CONFIG=signoff/clarence_rdc_compact_spare.toml LEVEL_SIGNOFF_FLAGS="$(NEW_LEVEL_FLAGS)" \
               LEVEL_CHECKS="reset-x scan-shift utilization hold-share port-skew equiv-final view-check check-spares"

.PHONY: spare spare-signoff check-spares group-table

# The integration notes' table of the spare groups, from the final DEF
group-table: $(RESULTS)/6_final.def
	python3 scripts/spare_groups.py $< doc/spare_groups.csv

spare:
	+$(SPARE_MAKE) gds
spare-signoff:
	+$(SPARE_MAKE) compact-checks
spare-%:
	+$(SPARE_MAKE) $*

# ------------------------------------------------------------------------------
# Revision 2 in metal on the spare base
# ------------------------------------------------------------------------------
# Register map revision 2 made on the spare base's final routed layout in
# spare cells and metal. The RTL and bench of revision 2 are patched copies in
# build/rev2/src. Its targets run in the spare base's make, whose kit copies
# and platform they share: rev2-sources, rev2-synth, rev2 (the layout),
# rev2-views, rev2-view-check, rev2-boundary, rev2-layers, rev2-check,
# rev2-powerup-ci, rev2-cross, rev2-ci and rev2-signoff.
.PHONY: rev2
rev2:
	+$(SPARE_MAKE) rev2-layout
rev2-%:
	+$(SPARE_MAKE) rev2-$*-in-spare

ifeq ($(SPARE),1)
REV2_BUILD   := build/rev2
REV2_SRC     := $(REV2_BUILD)/src
REV2_STAMPS  := $(REV2_BUILD)/stamps
REV2_START   := $(REV2_BUILD)/start
REV2_SYNTH   := $(REV2_BUILD)/synth
REV2_VIEWS   := $(REV2_BUILD)/views
REV2_WORK    := $(REV2_BUILD)/orfs
REV2_RESULTS := $(REV2_WORK)/results/sky130hd/clarence_rdc/rev2
REV2_LOGS    := $(REV2_WORK)/logs/sky130hd/clarence_rdc/rev2
REV2_REPORTS := $(REV2_WORK)/reports/sky130hd/clarence_rdc/rev2
REV2_RTL     := $(addprefix $(REV2_SRC)/,$(RTL))
REV2_BENCH    = $(REV2_SRC)/tb/clarence_rdc_tb.sv
REV2_PATCHES  = eco/rev2_rtl.patch eco/rev2_tb.patch
# The runs of the revision-2 bench, as its design file lists them
REV2_RUNS     = adapt backpressure ch_reset ch_reset_short commands ecc iso2t noisy registers+overflow_status \
                settings+directed sys_reset+held_sys_reset workload
REV2_BENCH_ENV = RTL_ROOT=$(REV2_SRC) BENCH=$(REV2_BENCH) BENCH_INC=$(REV2_SRC)/tb
REV2_ORFS     = $(ORFS) WORK_HOME=$(RDC_ROOT)/$(REV2_WORK) FLOW_VARIANT=rev2

.PHONY: rev2-layout rev2-sources-in-spare rev2-synth-in-spare rev2-views-in-spare rev2-view-check-in-spare
.PHONY: rev2-check-in-spare rev2-powerup-ci-in-spare rev2-cross-in-spare rev2-signoff-in-spare

# Patched copies of the RTL and bench
$(eval $(call stamp,rev2_sources,$(REV2_PATCHES) scripts/rev2_sources.sh $(RTL) $(wildcard tb/*.sv tb/*.svh),))
$(REV2_SRC)/applied: $(STAMPS)/rev2_sources.sha
	rm -rf $(REV2_SRC)
	sh scripts/rev2_sources.sh $(REV2_SRC)
	touch $@
rev2-sources-in-spare: $(REV2_SRC)/applied

# Revision 2 resynthesized, the reference of the equivalence checks
$(eval $(call stamp,rev2_synth,$(STAMPS)/rev2_sources.sha $(SDC_FILES) tools/synth.tcl tools/flow.mk $(FLOW_EXTRA_INPUTS),$(NUM_TAPS)))
$(REV2_SYNTH)/clarence_rdc.v: RTL := $(REV2_RTL)
$(REV2_SYNTH)/clarence_rdc.v: $(STAMPS)/rev2_synth.sha $(REV2_SRC)/applied $(SRAM_LIB) $(KIT_UPDATE)
	$(call run_synthesis,$(REV2_SYNTH))
rev2-synth-in-spare: $(REV2_SYNTH)/clarence_rdc.v

# The change on a copy of the base's final database, which stays the start of
# the sign-off comparison
$(eval $(call stamp,rev2_eco,$(STAMPS)/gds.sha eco/rev2.tcl flow/global_route.tcl flow/pin_shapes.py $(FLOW_SDC),))
$(REV2_RESULTS)/6_1_fill.odb: $(STAMPS)/rev2_eco.sha $(RESULTS)/6_final.gds $(RESULTS)/6_final.def
	rm -rf $(REV2_START) $(REV2_WORK)
	mkdir -p $(REV2_START) $(REV2_LOGS) $(REV2_REPORTS)
	cp $(RESULTS)/6_final.odb $(RESULTS)/6_final.def $(CHAIN_REPORT) $(REV2_START)/
	START=$(REV2_START)/6_final.odb KIT=$(KIT) RESULTS=$(REV2_RESULTS) REPORTS=$(REV2_REPORTS) \
	    SDC=$(FLOW_SDC) SRAM_LIB=$(SRAM_LIB) PDK_ROOT=$(PDK_ROOT) \
	    $(PNR) eco/rev2.tcl > $(REV2_LOGS)/rev2.log 2>&1 || { tail -20 $(REV2_LOGS)/rev2.log; exit 1; }
	grep '^FIGURE' $(REV2_LOGS)/rev2.log

$(REV2_RESULTS)/6_final.gds: $(REV2_RESULTS)/6_1_fill.odb
	cp $(REV2_RESULTS)/6_1_fill.sdc $(REV2_RESULTS)/6_final.sdc
	$(REV2_ORFS) do-6_report do-gds
	$(PYTHON_EXE) flow/pin_shapes.py $@

$(REV2_BUILD)/final/6_final_functional.v: $(REV2_RESULTS)/6_final.gds
	@mkdir -p $(@D)
	DB=$(REV2_RESULTS)/6_final.odb OUT=$(REV2_BUILD)/final/6_final $(PNR) flow/write_views.tcl > $(REV2_BUILD)/final/write_views.log 2>&1 \
	    || { tail $(REV2_BUILD)/final/write_views.log; exit 1; }

rev2-layout: $(REV2_RESULTS)/6_final.gds $(REV2_BUILD)/final/6_final_functional.v

# Hand-off views of revision 2
$(eval $(call view_rules,$(REV2_VIEWS),$(REV2_RESULTS)/6_final.odb,$(REV2_RESULTS)/6_final.def,$(REV2_RESULTS)/6_final.gds,$(KIT_RULES),$(REV2_RESULTS)/6_final.gds $(KIT_UPDATE)))
rev2-views-in-spare: $(addprefix $(REV2_VIEWS)/,$(VIEW_FILES))
.PHONY: rev2-boundary-in-spare
rev2-boundary-in-spare: rev2-views-in-spare
	$(call boundary_timing,$(REV2_VIEWS),$(REV2_RESULTS)/6_final.odb,$(REV2_BUILD)/boundary)

rev2-view-check-in-spare: rev2-views-in-spare
	$(call view_check,$(REV2_VIEWS),$(REV2_RESULTS)/6_final.odb,$(REV2_BUILD)/view_check)

# The project's own checks of revision 2: hold-cell share before and after
# the change, the final netlist against the revision-2 RTL, the four-state
# reset and the scan shift on it, port-register skew on the sign-off's
# extraction, the spare cells with those that the change took, and the
# supply grid on every layer
rev2-check-in-spare: $(REV2_BUILD)/final/6_final_functional.v $(REV2_SYNTH)/clarence_rdc.v
	DB=$(RESULTS)/6_final.odb $(HOLD_SHARE_LIMITS) $(CHECK_PNR) scripts/hold_share.tcl
	DB=$(REV2_RESULTS)/6_final.odb $(HOLD_SHARE_LIMITS) $(CHECK_PNR) scripts/hold_share.tcl
	$(MAKE) --no-print-directory rev2-equiv-final-in-spare
	RESET_X_OUT=$(REV2_BUILD)/checks/reset_x scripts/reset_x_check.sh $(REV2_BUILD)/final/6_final.v
	SCAN_SHIFT_OUT=$(REV2_BUILD)/checks/scan_shift scripts/scan_shift.sh $(REV2_BUILD)/final/6_final.v $(REV2_START)/scan_chains.rpt
	for corner in $(CORNER_NAMES); do for mode in func shift; do \
	    spef=$(REV2_BUILD)/signoff/parasitics/$$corner.spef; \
	    test -f $$spef || { echo "rev2-check: no $$spef, so the routed port check cannot run"; exit 1; }; \
	    CORNER=$$corner MODE=$$mode DB=$(REV2_RESULTS)/6_final.odb SPEF=$$spef $(CHECK_PNR) scripts/port_skew.tcl || exit 1; \
	done; done
	DB=$(REV2_RESULTS)/6_final.odb CHAINS=$(REV2_START)/scan_chains.rpt USED="$$(cat $(REV2_REPORTS)/rev2_spares_used.txt)" \
	    $(CHECK_PNR) scripts/check_spares.tcl
	python3 scripts/special_nets.py $(REV2_START)/6_final.def $(REV2_RESULTS)/6_final.def

# Layers of the GDS that the change drew anew, against the base
.PHONY: rev2-layers-in-spare
rev2-layers-in-spare: $(REV2_RESULTS)/6_final.gds
	$(PYTHON_EXE) scripts/gds_layers.py $(RESULTS)/6_final.gds $(REV2_RESULTS)/6_final.gds | tee $(REV2_BUILD)/gds_layers.txt

# The record's picture of the change: the part of the die around the command
# decoder that holds every changed net, with only those nets' wiring drawn
REV2_PICTURE_AREA ?= 30 50 790 250
.PHONY: rev2-picture-in-spare
rev2-picture-in-spare: $(REV2_RESULTS)/6_final.gds
	python3 scripts/changed_nets.py $(RESULTS)/6_final.def $(REV2_RESULTS)/6_final.def $(REV2_BUILD)/changed_nets.txt
	DEF=$(REV2_RESULTS)/6_final.def NETS=$(REV2_BUILD)/changed_nets.txt VIEW=routed RESOLUTION=0.5 \
	    AREA="$(REV2_PICTURE_AREA)" PNG=$(REV2_BUILD)/rev2_change.png QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_init flow/picture.tcl > $(REV2_BUILD)/picture.log 2>&1 || { tail $(REV2_BUILD)/picture.log; exit 1; }
	/usr/bin/python3 scripts/small_picture.py $(REV2_BUILD)/rev2_change.png runs/r18-rev2-change.png 1520

.PHONY: rev2-equiv-final-in-spare
rev2-equiv-final-in-spare: RTL := $(REV2_RTL)
rev2-equiv-final-in-spare: SYNTH_DIR := $(REV2_SYNTH)
rev2-equiv-final-in-spare: $(REV2_BUILD)/final/6_final_functional.v $(REV2_SYNTH)/clarence_rdc.v
	$(call run_equivalence,$(REV2_BUILD)/equiv_final,$<)

# The top bench of revision 2 from the power-up starts of continuous
# integration, and each bench failing on the other revision
rev2-powerup-ci-in-spare: $(REV2_SRC)/applied
	STARTS="$(POWERUP_CI_STARTS)" JOBS=$(POWERUP_JOBS) $(REV2_BENCH_ENV) RUNS="$(REV2_RUNS)" \
	    OUT=$(REV2_BUILD)/checks/powerup_ci sh scripts/powerup_starts.sh rev2_ci

rev2-cross-in-spare: $(REV2_SRC)/applied
	OUT=$(REV2_BUILD)/checks/cross sh scripts/rev2_cross.sh $(REV2_SRC)

# For continuous integration: the patches applied, the runs of the
# revision-2 bench that read ID and STATUS, and each bench on the other RTL
.PHONY: rev2-ci-in-spare
rev2-ci-in-spare: $(REV2_SRC)/applied
	STARTS=1 JOBS=2 BUILD_JOBS=2 $(REV2_BENCH_ENV) RUNS="registers+overflow_status commands backpressure" \
	    OUT=$(REV2_BUILD)/checks/ci sh scripts/powerup_starts.sh rev2_bench
	BUILD_JOBS=2 OUT=$(REV2_BUILD)/checks/cross sh scripts/rev2_cross.sh $(REV2_SRC)

rev2-signoff-in-spare: rev2-layout $(REV2_SYNTH)/clarence_rdc.v
	status=0; \
	signoff run signoff/clarence_rdc_compact_rev2.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) $(LEVEL_SIGNOFF_FLAGS) --out $(REV2_BUILD)/signoff || status=1; \
	for check in rev2-check-in-spare rev2-view-check-in-spare rev2-powerup-ci-in-spare; do \
	    $(MAKE) --no-print-directory $$check || { echo "make rev2-signoff: $$check failed"; status=1; }; \
	done; \
	exit $$status
endif

# ------------------------------------------------------------------------------
# Fast speed grade: ch_clk at 85 MHz in the compact outline
# ------------------------------------------------------------------------------
# The released function with ch_clk at 11.764 ns, laid out in the spare
# base's floorplan with its spare groups, a level of its own: its design file
# (design_fast.json), constraints (constraints/clarence_rdc_fast_*.sdc), configuration
# (flow/fast.mk) and build folder. fast-place, fast-gds, fast-timing,
# fast-check-floorplan, fast-check-spares, fast-views and the like, and
# fast-signoff for its sign-off and own checks.
FAST_BUILD := build/fast
FAST_MAKE   = $(MAKE) --no-print-directory BUILD=$(FAST_BUILD) FLOW_CONFIG=flow/fast.mk COMPACT=1 SPARE=1 FAST=1 \
              DESIGN_FILE=design_fast.json SDC_STEM=constraints/clarence_rdc_fast \
              VIEW_SDC_STEM=constraints/views/clarence_rdc_fast \
              LEVEL_CONFIG=signoff/clarence_rdc_fast.toml LEVEL_SIGNOFF_FLAGS="$(NEW_LEVEL_FLAGS)" \
              LEVEL_CHECKS="reset-x scan-shift utilization hold-share port-skew equiv-final view-check check-spares powerup-fast latency"

.PHONY: fast fast-signoff powerup-fast
fast:
	+$(FAST_MAKE) gds
fast-signoff:
	+$(FAST_MAKE) compact-checks
fast-%:
	+$(FAST_MAKE) $*

# The top bench on the fast grade's RTL at 11.764 ns from the power-up starts
# of continuous integration
powerup-fast:
	STARTS="$(POWERUP_CI_STARTS)" JOBS=$(POWERUP_JOBS) DESIGN=design_fast.json PERIOD_NS=11.764 \
	    OUT=$(FAST_BUILD)/checks/powerup_ci sh scripts/powerup_starts.sh fast_ci

# The fast grade's RTL against the released RTL: the same files, or the check
# fails until a changed unit has its proof
.PHONY: fast-rtl fast-bench-ci
fast-rtl:
	python3 scripts/fast_rtl.py design.json design_fast.json

# For continuous integration: the top bench at 11.764 ns from the power-up
# starts, and both stall runs
fast-bench-ci:
	$(MAKE) --no-print-directory powerup-fast POWERUP_JOBS=3
	$(MAKE) --no-print-directory stall-fast
	$(MAKE) --no-print-directory stall-fast-bad

# det_ready stalls from every phase of the word cycle on the fast grade's RTL
# at 11.764 ns, and the same sweep claiming 80 cycles safe, which must fail
.PHONY: stall-fast stall-fast-bad
stall-fast:
	bash tests/unit/stall.sh
stall-fast-bad:
	bash tests/unit/stall.sh --safe 80 --expect-fail
