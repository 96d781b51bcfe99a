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
	    RTL_FILES="$(abspath $(RTL_FILES))" RTL_DEFINES="$(RTL_DEFINES)" SDC_FILE=$(abspath $(SDC_FUNC)) \
	    $(GATESYN) $(SYNTH_SCRIPT) > $(SYNTH_DIR)/synth.log 2>&1
	@! grep "SDC-002" $(SYNTH_DIR)/synth.log || { echo "synthesis: a constraint was not applied, see $(SYNTH_DIR)/synth.log"; exit 1; }
endef

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------
# laypnr runs each stage script of flow/; the hooks add its own options.
HOOK_DIR := $(abspath tools/hooks)

define run_layout
	env PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=$(abspath flow) SETTINGS_FILE=$(abspath $(SETTINGS)) BUILD_DIR=$(abspath $(BUILD)) \
	    NETLIST=$(abspath $(SYNTH_DIR)/kpn_top.v) SDC_FILE=$(abspath $(SDC_FUNC)) SDC_SHIFT_FILE=$(abspath $(SDC_SHIFT)) \
	    HOOK_DIR=$(HOOK_DIR) THREADS=$(THREADS) \
	    $(LAYPNR) -exit -threads $(THREADS) flow/$(1).tcl > $(BUILD)/logs/$(1).log 2>&1
endef

# ------------------------------------------------------------------------------
# Equivalence of the placed and the final netlist with the RTL
# ------------------------------------------------------------------------------
# eqcheck refuses paths through a symbolic link and inputs in its working
# folder, so it runs in the real folder with its inputs one level below. Scan
# is held off and the scan outputs are taken off both designs.
EQUIV_JOB    := tools/equiv.yaml

# The hints go by their real path too: through the build link eqcheck drops
# them without an error and then finds no relation between the registers.
EQUIV_HINTS   = $(realpath $(SYNTH_DIR))/stages

# Only a proof of every compare point passes: tools/equiv_verdict.py reads
# the job's report and fails on any other verdict or an open point.
define run_equiv
	rm -rf $(2) && mkdir -p $(2)/in
	$(GATESYN) ref --top kpn_top $(addprefix --lib ,$(EQUIV_LIB_FILES) $(EQUIV_MACRO_LIBS)) \
	    $(addprefix -D,$(RTL_DEFINES)) --remove-port scan_out --findings $(2)/findings.txt \
	    -o $(2)/in/ref.v $(abspath $(RTL_FILES)) > $(2)/ref.log 2>&1
	sed -e 's/^\( *\)output \[7:0\] scan_out;/\1wire [7:0] scan_out;/' \
	    -e 's/^\( *\)scan_in,$$/\1scan_in);/' -e '/^ *scan_out);$$/d' \
	    -e 's/^\( *\)scan_in, scan_out);$$/\1scan_in);/' \
	    $(1) > $(2)/in/netlist.v
	grep -q "^module kpn_top" $(2)/in/netlist.v
	$(if $(EQUIV_RENAME),sed -i -f $(EQUIV_RENAME) $(2)/in/netlist.v)
	sed -e "s|@LIBERTY@|$(EQUIV_LIBS)|" -e "s|@HINTS@|$(EQUIV_HINTS)|" -e "s|@THREADS@|$(THREADS)|" \
	    $(EQUIV_JOB) > $(2)/job.yaml
	cd $(2) && $(EQCHECK) --config job.yaml > equiv.log 2>&1; \
	    status=$$?; grep -h Verdict $(2)/equiv.log; \
	    python3 $(abspath tools/equiv_verdict.py) --report $(2)/eqcheck_report.json --exit $$status --netlist $(1)
endef

equiv: $(BUILD)/8_detail_place.def $(SYNTH_DIR)/kpn_top.v $(EQUIV_JOB)
	$(call run_equiv,$(BUILD)/8_detail_place.v,$(realpath $(BUILD))/equiv)

# The synthesized netlist, which is the ECO level's reference netlist
equiv-synth: $(SYNTH_DIR)/kpn_top.v $(EQUIV_JOB)
	$(call run_equiv,$(SYNTH_DIR)/kpn_top.v,$(realpath $(BUILD))/equiv_synth)

# The hand-off netlist, after the clock tree, repair, routing and the hold ECO
equiv-final: $(BUILD)/12_final.def $(SYNTH_DIR)/kpn_top.v $(EQUIV_JOB)
	$(call run_equiv,$(BUILD)/12_final.v,$(realpath $(BUILD))/equiv_final)

EQUIV_LIBS = $(shell for lib in $(EQUIV_LIB_FILES) $(EQUIV_MACRO_LIBS); do printf "'%s', " $$lib; done | sed 's/, $$//')
EQUIV_MACRO_LIBS = $(foreach macro,fakeram_256x128 fakeram7_256x256 fakeram_256x64,$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
EQUIV_LIB_FILES = $(foreach vt,LVT RVT SLVT,$(foreach group,AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    OA_$(vt)_SS_nldm_211120.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib, \
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)))

.PHONY: equiv equiv-final equiv-synth

# ------------------------------------------------------------------------------
# Four-state reset simulation
# ------------------------------------------------------------------------------
# The simulator runs the RTL in four states from power-up, and the bench
# fails if a control output is unknown once each reset has been applied.
RESET_X_DIR := $(BUILD)/reset_x

reset-x:
	@mkdir -p $(RESET_X_DIR)
	printf '%s\n' $(RTL_FILES) $(sort $(wildcard sim/*.sv)) tests/reset_x/kpn_reset_x_tb.sv > $(RESET_X_DIR)/files.f
	$(POPPY) sim $(addprefix -D ,$(RTL_DEFINES)) -f $(RESET_X_DIR)/files.f --top kpn_reset_x_tb --seed 1 > $(RESET_X_DIR)/sim.log 2>&1 \
	    || { grep "RESET-X" $(RESET_X_DIR)/sim.log; tail -n 3 $(RESET_X_DIR)/sim.log; exit 1; }
	grep -x "RESET-X PASS" $(RESET_X_DIR)/sim.log

.PHONY: reset-x

# ------------------------------------------------------------------------------
# ECO stages
# ------------------------------------------------------------------------------
# laypnr runs each stage script of the ECO's folder on the base level's final
# database, with the plan that eco_plan.py wrote.
define run_eco
	env PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=$(abspath flow) SETTINGS_FILE=$(abspath $(SETTINGS)) BUILD_DIR=$(abspath $(BUILD)) \
	    SDC_FILE=$(abspath $(SDC_FUNC)) SDC_SHIFT_FILE=$(abspath $(SDC_SHIFT)) HOOK_DIR=$(HOOK_DIR) THREADS=$(THREADS) \
	    ECO_DIR=$(abspath $(ECO_DIR)) ECO_PLAN=$(abspath $(BUILD)/eco_plan.tcl) ECO_START_DB=$(abspath $(ECO_START_DB)) \
	    ECO_START_CELLS=$(abspath $(BUILD)/eco_start_cells.txt) \
	    $(LAYPNR) -exit -threads $(THREADS) $(ECO_DIR)/$(1).tcl > $(BUILD)/logs/$(1).log 2>&1
endef

# ------------------------------------------------------------------------------
# Leakage recovery
# ------------------------------------------------------------------------------
# laypnr applies the recovery's steps to the start database, refills and
# writes the final database.
define run_lp
	env PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=$(abspath flow) SETTINGS_FILE=$(abspath $(SETTINGS)) BUILD_DIR=$(abspath $(BUILD)) \
	    SDC_FILE=$(abspath $(SDC_FUNC)) SDC_SHIFT_FILE=$(abspath $(SDC_SHIFT)) HOOK_DIR=$(HOOK_DIR) THREADS=$(THREADS) \
	    LP_START_DB=$(abspath $(LP_START_DB)) LP_STEPS=$(abspath $(BUILD)/lp_steps.txt) \
	    $(LAYPNR) -exit -threads $(THREADS) $(LP_DIR)/$(1).tcl > $(BUILD)/logs/$(1).log 2>&1
endef

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------
# laypnr places the spare clusters in the recovered database, routes the
# touched nets and writes the final database.
define run_sp
	env PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=$(abspath flow) SETTINGS_FILE=$(abspath $(SETTINGS)) BUILD_DIR=$(abspath $(BUILD)) \
	    SDC_FILE=$(abspath $(SDC_FUNC)) SDC_SHIFT_FILE=$(abspath $(SDC_SHIFT)) HOOK_DIR=$(HOOK_DIR) THREADS=$(THREADS) \
	    SP_START_DB=$(abspath $(SP_START_DB)) SP_PLAN=$(abspath $(BUILD)/sp_plan.tcl) SP_SPARES=$(abspath $(BUILD)/sp_spares.txt) \
	    $(LAYPNR) -exit -threads $(THREADS) $(SP_DIR)/$(1).tcl > $(BUILD)/logs/$(1).log 2>&1
endef

# ------------------------------------------------------------------------------
# Metal-only ECO
# ------------------------------------------------------------------------------
# gatesyn maps the ECO's patch onto the spare kinds alone: every other cell
# of the RVT libraries is dont-use. laypnr then rewires the spares.
PATCH_LIBS := $(foreach group,SIMPLE_RVT_SS_nldm_211120.lib.gz INVBUF_RVT_SS_nldm_220122.lib.gz \
    AO_RVT_SS_nldm_211120.lib.gz OA_RVT_SS_nldm_211120.lib.gz,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group))

define run_patch_map
	$(GATESYN) --top kpn_mo1_patch $(addprefix --lib ,$(PATCH_LIBS)) $$(cat $(2)) --same-polarity \
	    -o $(3).new $(1) > $(BUILD)/logs/patch_map.log 2>&1 || { tail -n 20 $(BUILD)/logs/patch_map.log; exit 1; }
	mv $(3).new $(3)
endef

define run_mo1
	env PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=$(abspath flow) SETTINGS_FILE=$(abspath $(SETTINGS)) BUILD_DIR=$(abspath $(BUILD)) \
	    SDC_FILE=$(abspath $(SDC_FUNC)) SDC_SHIFT_FILE=$(abspath $(SDC_SHIFT)) HOOK_DIR=$(HOOK_DIR) THREADS=$(THREADS) \
	    MO1_START_DB=$(abspath $(MO1_START_DB)) MO1_PLAN=$(abspath $(BUILD)/eco_plan.tcl) \
	    $(LAYPNR) -exit -threads $(THREADS) $(MO1_DIR)/$(1).tcl > $(BUILD)/logs/$(1).log 2>&1
endef
