# ==============================================================================
# tools.mk : synthesis, layout and equivalence tool commands
# ==============================================================================

# ------------------------------------------------------------------------------
# Tools
# ------------------------------------------------------------------------------
GATESYN   ?= gatesyn
LAYPNR    ?= laypnr
EQCHECK   ?= eqcheck

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
# Paths reach the script through the environment.
SYNTH_SCRIPT := tools/synth.tcl

define run_synthesis
	env PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_DIR=$(abspath $(SYNTH_DIR)) THREADS=$(SYNTH_THREADS) \
	    RTL_FILES="$(abspath $(RTL_FILES))" SDC_FILE=$(abspath $(SDC_FUNC)) \
	    $(GATESYN) $(SYNTH_SCRIPT) > $(SYNTH_DIR)/synth.log 2>&1
endef

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------
# laypnr runs each stage script of flow/; the hooks add its own options.
HOOK_DIR := $(abspath tools/hooks)

define run_layout
	env PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=$(abspath flow) BUILD_DIR=$(abspath $(BUILD)) \
	    NETLIST=$(abspath $(SYNTH_DIR)/kpn_top.v) SDC_FILE=$(abspath $(SDC_FUNC)) \
	    HOOK_DIR=$(HOOK_DIR) THREADS=$(THREADS) \
	    $(LAYPNR) -exit -threads $(THREADS) flow/$(1).tcl > $(BUILD)/logs/$(1).log 2>&1
endef

# ------------------------------------------------------------------------------
# Equivalence of the placed netlist with the RTL
# ------------------------------------------------------------------------------
# eqcheck refuses paths through a symbolic link and inputs in its working
# folder, so it runs in the real folder with its inputs one level below. Scan
# is held off and the scan outputs are taken off both designs.
EQUIV_DIR = $(realpath $(BUILD))/equiv

equiv: $(BUILD)/8_detail_place.def $(SYNTH_DIR)/kpn_top.v
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	$(GATESYN) ref --top kpn_top $(addprefix --lib ,$(EQUIV_LIB_FILES) $(EQUIV_MACRO_LIBS)) \
	    --remove-port scan_out -o $(EQUIV_DIR)/in/ref.v $(abspath $(RTL_FILES)) > $(EQUIV_DIR)/ref.log 2>&1
	sed -e '/^ *output \[7:0\] scan_out;/d' -e '/^ *assign scan_out\[/d' \
	    -e 's/^\( *\)scan_in,$$/\1scan_in);/' -e '/^ *scan_out);$$/d' \
	    $(BUILD)/8_detail_place.v > $(EQUIV_DIR)/in/placed.v
	printf '%s\n' \
	    "input_paths:" \
	    "  - ['in/ref.v', 'in/ref.v.boxes']" \
	    "  - ['in/placed.v', 'in/ref.v.boxes']" \
	    "verilog_design1_top: 'kpn_top'" \
	    "verilog_design2_top: 'kpn_top'" \
	    "liberty_files: [$(EQUIV_LIBS)]" \
	    "mode: replace" \
	    "reset: {rst_n: 0, presetn: 0}" \
	    "reset_cycles: 4" \
	    "golden_x: free" \
	    "coarse_cells: true" \
	    "clock: ['clk', 'pclk']" \
	    "control_rule: off" \
	    "constants: {scan_en: 0, scan_mode: 0}" \
	    "hints: ['$(abspath $(SYNTH_DIR))/stages']" \
	    "budget_wall_s: 3000" > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && $(EQCHECK) --config job.yaml > equiv.log 2>&1

EQUIV_LIBS = $(shell for lib in $(EQUIV_LIB_FILES) $(EQUIV_MACRO_LIBS); do printf "'%s', " $$lib; done | sed 's/, $$//')
EQUIV_MACRO_LIBS = $(foreach macro,fakeram_256x128 fakeram7_256x256 fakeram_256x64,$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
EQUIV_LIB_FILES = $(foreach vt,LVT RVT SLVT,$(foreach group,AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    OA_$(vt)_SS_nldm_211120.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib, \
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)))

.PHONY: equiv
