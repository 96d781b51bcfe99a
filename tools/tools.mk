# ==============================================================================
# tools.mk : synthesis, layout and equivalence tool commands
# ==============================================================================

# ------------------------------------------------------------------------------
# Tools
# ------------------------------------------------------------------------------
GATESYN   ?= gatesyn
LAYPNR    ?= laypnr
EQCHECK   ?= eqcheck
POPPY     ?= poppy

# A missing tool stops the build before any step runs.
check-tools:
	@for tool in $(GATESYN) $(LAYPNR) $(POPPY) $(EQCHECK); do \
	    command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
	@echo "tools found: $(GATESYN) $(LAYPNR) $(POPPY) $(EQCHECK)"

.PHONY: check-tools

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
	    NETLIST=$(abspath $(SYNTH_DIR)/kpn_top.v) SDC_FILE=$(abspath $(SDC_FUNC)) SDC_SHIFT_FILE=$(abspath $(SDC_SHIFT)) \
	    HOOK_DIR=$(HOOK_DIR) THREADS=$(THREADS) \
	    $(LAYPNR) -exit -threads $(THREADS) flow/$(1).tcl > $(BUILD)/logs/$(1).log 2>&1
endef

# ------------------------------------------------------------------------------
# Equivalence of the placed netlist with the RTL
# ------------------------------------------------------------------------------
# eqcheck refuses paths through a symbolic link and inputs in its working
# folder, so it runs in the real folder with its inputs one level below. Scan
# is held off and the scan outputs are taken off both designs.
EQUIV_DIR     = $(realpath $(BUILD))/equiv
EQUIV_NETLIST = $(BUILD)/8_detail_place.v
EQUIV_JOB    := tools/equiv.yaml

# The hints go by their real path too: through the build link eqcheck drops
# them without an error and then finds no relation between the registers.
EQUIV_HINTS   = $(realpath $(SYNTH_DIR))/stages

equiv: $(BUILD)/8_detail_place.def $(SYNTH_DIR)/kpn_top.v $(EQUIV_JOB)
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	$(GATESYN) ref --top kpn_top $(addprefix --lib ,$(EQUIV_LIB_FILES) $(EQUIV_MACRO_LIBS)) \
	    --remove-port scan_out --findings $(EQUIV_DIR)/findings.txt \
	    -o $(EQUIV_DIR)/in/ref.v $(abspath $(RTL_FILES)) > $(EQUIV_DIR)/ref.log 2>&1
	sed -e 's/^\( *\)output \[7:0\] scan_out;/\1wire [7:0] scan_out;/' \
	    -e 's/^\( *\)scan_in,$$/\1scan_in);/' -e '/^ *scan_out);$$/d' \
	    $(EQUIV_NETLIST) > $(EQUIV_DIR)/in/placed.v
	sed -e "s|@LIBERTY@|$(EQUIV_LIBS)|" -e "s|@HINTS@|$(EQUIV_HINTS)|" -e "s|@THREADS@|$(THREADS)|" \
	    $(EQUIV_JOB) > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && $(EQCHECK) --config job.yaml > equiv.log 2>&1; \
	    status=$$?; grep -h Verdict $(EQUIV_DIR)/equiv.log; exit $$status

EQUIV_LIBS = $(shell for lib in $(EQUIV_LIB_FILES) $(EQUIV_MACRO_LIBS); do printf "'%s', " $$lib; done | sed 's/, $$//')
EQUIV_MACRO_LIBS = $(foreach macro,fakeram_256x128 fakeram7_256x256 fakeram_256x64,$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
EQUIV_LIB_FILES = $(foreach vt,LVT RVT SLVT,$(foreach group,AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    OA_$(vt)_SS_nldm_211120.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib, \
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)))

.PHONY: equiv

# ------------------------------------------------------------------------------
# Four-state reset simulation
# ------------------------------------------------------------------------------
# The simulator runs the RTL in four states from power-up, and the bench
# fails if a control output is unknown once each reset has been applied.
RESET_X_DIR := build/reset_x

reset-x:
	@mkdir -p $(RESET_X_DIR)
	printf '%s\n' $(RTL_FILES) $(sort $(wildcard sim/*.sv)) tests/reset_x/kpn_reset_x_tb.sv > $(RESET_X_DIR)/files.f
	$(POPPY) sim -f $(RESET_X_DIR)/files.f --top kpn_reset_x_tb --seed 1 > $(RESET_X_DIR)/sim.log 2>&1 \
	    || { grep "RESET-X" $(RESET_X_DIR)/sim.log; tail -n 3 $(RESET_X_DIR)/sim.log; exit 1; }
	grep -x "RESET-X PASS" $(RESET_X_DIR)/sim.log

.PHONY: reset-x
