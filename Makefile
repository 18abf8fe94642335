# Nahanni-ADP build: synthesis, layout, equivalence and sign-off

TOP     := nahanni_adp
PYTHON  ?= python3

# Configuration
# CONFIG picks the design file, build folder, outline and sign-off file:
# nahanni_adp is the block at 20 taps, nahanni_adp_t16 the derivative at 16.
CONFIG  ?= nahanni_adp
CONFIGS := nahanni_adp nahanni_adp_t16
ifeq ($(filter $(CONFIG),$(CONFIGS)),)
$(error CONFIG must be one of $(CONFIGS))
endif
CONFIG_FILE := config/$(CONFIG).mk
include $(CONFIG_FILE)
SYN_DIR := $(BUILD)/syn
SIGNOFF := signoff/$(CONFIG).toml

# CPUs
# Every pinned step runs on CPUS unless given a set of its own, and CPUS
# defaults to the CPUs that make was started on. On a smaller machine, or
# under a taskset around make, every step keeps to the CPUs at hand and none
# asks for one that is absent. Thread and job counts stay fixed wherever the
# CPUs come from, because the router repeats a result exactly only at the
# same thread count.
ALLOWED_CPUS := $(shell LC_ALL=C taskset -cp $$$$ | sed 's/.*: //')
CPUS    ?= $(ALLOWED_CPUS)
JOBS    ?= 4
SIGNOFF_RUN = taskset -c $(CPUS) signoff run $(SIGNOFF) -j $(JOBS)

RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)"))["files"]))')

# The design file's defines reach synthesis, the equivalence reference and
# every simulation. TAPS is the package's default unless ADP_TAPS is given.
DEFINES     := $(shell $(PYTHON) -c 'import json; print(" ".join("%s=%s" % item for item in (json.load(open("$(DESIGN_FILE)")).get("defines") or {}).items()))')
SIM_DEFINES := $(addprefix +define+,$(DEFINES))
TAPS        := $(or $(patsubst ADP_TAPS=%,%,$(filter ADP_TAPS=%,$(DEFINES))),20)
FUNC_SDC  := constraints/$(TOP)_func.sdc
SDC_FILES := $(wildcard constraints/*.sdc)

KIT_MACROS    := fakeregfile_32x46 fakeregfile_128x64 fakeram7_64x256
MACRO_LIBS_SS  = $(foreach macro,$(KIT_MACROS),$(KIT_LIB_DIR)/$(macro).lib) views/rx_adc_ss.lib
SYNTH_FILES    = $(RTL_FILES)

include tools/tools.mk
include tools/handoff.mk
-include tools/pnr.mk
-include flow/flow.mk

# Layout stages that the flow's include may name
FLOW_CI_TARGET      ?= eco
FLOW_SIGNOFF_TARGET ?= final
PLACED_DEF          ?= $(BUILD)/pnr/2_place.def
ROUTED_NETLIST      ?= $(BUILD)/pnr/final.v

.PHONY: all synth equiv equiv-rollin ci ci-one signoff release releases clean macro-views FORCE
.PHONY: xcheck xcheck-routed fourstate error-lag select-bounds bridge-reset enable-shares power-breakdown handoff handoff-gds handoff-lef handoff-lib handoff-spef handoff-netlist
.PHONY: handoff-sdc handoff-adc handoff-pins handoff-check handoff-sdc-check handoff-check-faults adc-dout-slack
.PHONY: handoff-signoff-compare same-as-release signoff-inputs signoff-command final-all handoff-rename-check handoff-signoff-compare-faults
.PHONY: handoff-model-compare handoff-model-compare-faults

all: synth

# Content stamps
# A stamp is rewritten only when the hash of its inputs or settings changes,
# so a stage reruns on new content rather than on a new file date.
define content-stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1) && echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

# Synthesis
SYNTH_INPUTS = $(SYNTH_FILES) $(SDC_FILES) $(MACRO_LIBS_SS) $(SS_CELL_LIBS) tools/synth.tcl tools/tools.mk

$(SYN_DIR)/inputs.sha256: FORCE
	$(call content-stamp,$(SYNTH_INPUTS),$(SYNTH_SETTINGS))

$(SYN_DIR)/$(TOP).v: $(SYN_DIR)/inputs.sha256
	$(run-synthesis)

synth: $(SYN_DIR)/$(TOP).v

# Equivalence of the last netlist with the RTL
# The layout's final.v is taken where it exists, else the synthesized netlist.
# The ECO stage removes the routing stage's final.v before it starts, so after
# an ECO this is always the ECO's netlist.
EQUIV_NETLIST = $(or $(wildcard $(ROUTED_NETLIST)),$(SYN_DIR)/$(TOP).v)

equiv: $(SYN_DIR)/$(TOP).v
	@echo "equivalence of $(EQUIV_NETLIST) with the RTL"; sha256sum $(EQUIV_NETLIST)
	$(call run-equivalence,$(EQUIV_NETLIST),$(wildcard $(ROUTED_NETLIST)))

# Equivalence with the rolled-in RTL
# Release 2.0 changes the rolled-in commit's RTL in one unit only: the tap
# slice loads its pair sums in drain cycles alone. That unit is proved at its
# ports from reset against the rolled-in one, and every other RTL file must be
# the same as in that commit. The clock gates that synthesis adds are proved
# by the equivalence above. Release 3.2 changes other units on purpose, so
# the check holds up to release 3.1's commit and is no longer part of a
# sign-off.
ROLLIN_COMMIT := 1ee7679
ROLLIN_DIR     = $(realpath $(BUILD))/rollin
ROLLIN_UNIT   := adp_tap_slice
ROLLIN_FILES  := rtl/adp_pkg.sv rtl/adp_clock_gate.sv rtl/adp_sram_32x46.sv rtl/adp_tap_slice.sv

# The package may differ from the rolled-in one only in taking TAPS from a
# define. Without the define and with comments taken out, both must be equal.
package-at-default = sed -e '/^`ifdef ADP_TAPS/,/^`else/d' -e '/^`endif/d' -e 's://.*$$::' -e '/^[[:space:]]*$$/d' $(1)

equiv-rollin:
	@mkdir -p $(BUILD)
	rm -rf $(BUILD)/rollin && mkdir -p $(BUILD)/rollin/src
	git archive $(ROLLIN_COMMIT) rtl | tar -x -C $(BUILD)/rollin/src
	@changed=""; for file in $(RTL_FILES); do \
	  cmp -s $$file $(BUILD)/rollin/src/$$file || changed="$$changed $$file"; \
	done; \
	echo "changed since $(ROLLIN_COMMIT):$$changed"; \
	[ "$$changed" = " rtl/adp_pkg.sv rtl/$(ROLLIN_UNIT).sv" ] || \
	  { echo "equiv-rollin: expected only rtl/adp_pkg.sv and rtl/$(ROLLIN_UNIT).sv to change"; exit 1; }
	$(call package-at-default,rtl/adp_pkg.sv) > $(BUILD)/rollin/adp_pkg_default.sv
	$(call package-at-default,$(BUILD)/rollin/src/rtl/adp_pkg.sv) > $(BUILD)/rollin/adp_pkg_rollin.sv
	cmp $(BUILD)/rollin/adp_pkg_default.sv $(BUILD)/rollin/adp_pkg_rollin.sv
	$(call run-unit-equivalence,$(ROLLIN_UNIT),$(ROLLIN_FILES),$(addprefix $(ROLLIN_DIR)/src/,$(ROLLIN_FILES)),$(ROLLIN_DIR)/$(ROLLIN_UNIT))

# Four-state reset check
# The bench runs on the RTL and on the synthesized netlist, each from an
# unknown start. The routed netlist has its own target, since its scan
# outputs come from whichever flop ends each chain.
XCHECK_DIR    := $(BUILD)/xcheck
XCHECK_MODELS := $(foreach macro,fakeregfile_32x46 fakeregfile_128x64 fakeram7_64x256 rx_adc,--models models/$(macro).sv)
XCHECK = $(PYTHON) scripts/xcheck.py --bench tests/xprop_tb.sv $(XCHECK_MODELS) \
  --cells $(FLOW_HOME)/platforms/asap7/verilog/stdcell --simulator "$(XCHECK_SIM) $(SIM_DEFINES)"

xcheck: $(SYN_DIR)/$(TOP).v
	$(XCHECK) $(addprefix --design ,$(RTL_FILES)) --work $(XCHECK_DIR)/rtl
	$(XCHECK) --design rtl/adp_pkg.sv --design $(SYN_DIR)/$(TOP).v --flavours L,SL --work $(XCHECK_DIR)/synth

xcheck-routed: $(ROUTED_NETLIST)
	$(XCHECK) --design rtl/adp_pkg.sv --design $(ROUTED_NETLIST) --flavours L,SL --work $(XCHECK_DIR)/routed

# Capture-to-weighted-error latency
# The test reads the error unit's e_w register, which the sign-off's bench may
# not reach, so it runs here on the RTL, once for each EQ_LAG. Every run
# must end in a pass.
ERROR_LAG_DIR    := $(BUILD)/error_lag
ERROR_LAG_LAGS   := 4 10 15
ERROR_LAG_CELLS  := $(foreach group,INVBUF_RVT_TT_201020 AO_RVT_TT_201020 SEQ_RVT_TT_220101,\
  $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_$(group).v)
ERROR_LAG_MODELS := $(foreach macro,fakeram7_64x256 fakeregfile_32x46 fakeregfile_128x64 rx_adc,models/$(macro).sv)

error-lag:
	@mkdir -p $(ERROR_LAG_DIR)
	@failed=0; \
	for lag in $(ERROR_LAG_LAGS); do \
	  log=$(ERROR_LAG_DIR)/eq_lag_$$lag.log; \
	  $(ERROR_LAG_SIM) $(SIM_DEFINES) $(addprefix -v ,$(ERROR_LAG_CELLS)) $(ERROR_LAG_MODELS) $(RTL_FILES) tests/error_lag_tb.sv \
	    --top error_lag_tb +eq_lag=$$lag > $$log 2>&1; status=$$?; \
	  grep -E '^(FIGURE|NOTE|ERROR)' $$log | sed "s/^/eq_lag_$$lag: /"; \
	  if [ $$status -ne 0 ] || ! grep -q '^ERROR LAG PASS' $$log; then \
	    echo "eq_lag_$$lag: failed, see $$log"; failed=1; \
	  fi; \
	done; \
	[ $$failed -eq 0 ]

# Enable shares
# The bench's workload run, with a probe that dumps the load enable of every
# register bank that loads under one, and the share of clock cycles in which
# each enable is high. The run must pass for its shares to count.
ENABLE_DIR := $(BUILD)/enables

enable-shares:
	@mkdir -p $(ENABLE_DIR)
	$(ENABLE_SHARES_SIM) $(SIM_DEFINES) $(addprefix -v ,$(ERROR_LAG_CELLS)) $(ERROR_LAG_MODELS) $(RTL_FILES) \
	  tb/adp_tb_pkg.sv tb/nahanni_adp_tb.sv scripts/enable_probe.sv \
	  +test=workload +period_ns=0.68965 +enable_dump=$(ENABLE_DIR)/workload.vcd > $(ENABLE_DIR)/workload.log 2>&1 \
	  || { tail -20 $(ENABLE_DIR)/workload.log; exit 1; }
	@grep -q '^BENCH PASS' $(ENABLE_DIR)/workload.log || { echo "workload run failed, see $(ENABLE_DIR)/workload.log"; exit 1; }
	$(PYTHON) scripts/enable_shares.py $(ENABLE_DIR)/workload.vcd > $(ENABLE_DIR)/shares.txt
	@cat $(ENABLE_DIR)/shares.txt

# Power by group and unit
# Splits the instance table of a sign-off power run, with the routed netlist
# that it read. POWER_RUN names the run's output folder.
POWER_RUN     ?= $(BUILD)/signoff/nahanni_adp_eco12
POWER_NETLIST ?= $(BUILD)/eco12/pnr/final.v

power-breakdown:
	$(PYTHON) scripts/power_breakdown.py --power $(POWER_RUN)/power/instances.tsv --netlist $(POWER_NETLIST) \
	  --limits signoff/$(TOP).limits.toml

# Head/zone select boundaries
# Directed cases for the last cycle of a select's clearing and the last cycle
# in which a ZONE write cancels its restart. The test reads the update unit's
# restart mark and clearing flag by name, because no port shows the restart,
# so it runs on the RTL.
SELECT_BOUNDS_DIR ?= $(BUILD)/select_bounds
SELECT_BOUNDS_SIM ?= $(ERROR_LAG_SIM)

select-bounds:
	@mkdir -p $(SELECT_BOUNDS_DIR)
	@log=$(SELECT_BOUNDS_DIR)/select_bounds.log; \
	$(SELECT_BOUNDS_SIM) $(SIM_DEFINES) $(addprefix -v ,$(ERROR_LAG_CELLS)) $(ERROR_LAG_MODELS) $(RTL_FILES) tests/select_bounds_tb.sv \
	  --top select_bounds_tb > $$log 2>&1; status=$$?; \
	grep -E '^(NOTE|ERROR|SELECT BOUNDS)' $$log; \
	if [ $$status -ne 0 ] || ! grep -q '^SELECT BOUNDS PASS' $$log; then \
	  echo "select-bounds: failed, see $$log"; exit 1; \
	fi

# APB bridge against a clk reset
# The bridge alone, with a register responder on its clk side, and its clk
# reset falling at every point of an access. The test reads the bridge's
# response register by name, so it runs here on the RTL.
BRIDGE_RESET_DIR ?= $(BUILD)/bridge_reset
BRIDGE_RESET_SIM ?= $(ERROR_LAG_SIM)

bridge-reset:
	@mkdir -p $(BRIDGE_RESET_DIR)
	@log=$(BRIDGE_RESET_DIR)/bridge_reset.log; \
	$(BRIDGE_RESET_SIM) $(SIM_DEFINES) $(addprefix -v ,$(ERROR_LAG_CELLS)) $(ERROR_LAG_MODELS) $(RTL_FILES) tests/bridge_reset_tb.sv \
	  --top bridge_reset_tb > $$log 2>&1; status=$$?; \
	grep -E '^(NOTE|ERROR|BRIDGE RESET)' $$log; \
	if [ $$status -ne 0 ] || ! grep -q '^BRIDGE RESET PASS' $$log; then \
	  echo "bridge-reset: failed, see $$log"; exit 1; \
	fi

# Bench in four states
# Every run of the design file's bench, on the RTL in the simulator's four
# states, where a memory word that was never written reads as unknown. The
# sign-off runs the same bench in two states, where such a word holds some
# known value. Each run must end with BENCH PASS, no BENCH FAIL and a clean
# exit within the time-out.
FOURSTATE_DIR       := $(BUILD)/fourstate
FOURSTATE_TIMEOUT_S ?= 600
design-field         = $(shell $(PYTHON) -c 'import json; design = json.load(open("$(DESIGN_FILE)")); print($(1))')
BENCH_TOP           := $(call design-field,design["bench"]["top"])
BENCH_FILES         := $(call design-field," ".join(design["bench"]["files"]))
BENCH_PERIOD_NS     := $(call design-field,design["clocks"][0]["period_ns"])

fourstate:
	@mkdir -p $(FOURSTATE_DIR)
	@$(PYTHON) -c 'import json; print("\n".join(" ".join(run.split()) for run in json.load(open("$(DESIGN_FILE)"))["bench"]["plusargs"]))' \
	  > $(FOURSTATE_DIR)/runs.txt
	@[ -s $(FOURSTATE_DIR)/runs.txt ] || { echo "fourstate: $(DESIGN_FILE) lists no bench runs"; exit 1; }
	@runs=0; failed=0; \
	while read -r plusargs; do \
	  name=$$(echo "$$plusargs" | tr -d '+' | tr ' ' ','); log=$(FOURSTATE_DIR)/$$name.log; start=$$(date +%s); \
	  timeout $(FOURSTATE_TIMEOUT_S) $(FOURSTATE_SIM) $(SIM_DEFINES) $(addprefix -v ,$(ERROR_LAG_CELLS)) $(ERROR_LAG_MODELS) \
	    $(RTL_FILES) $(BENCH_FILES) --top $(BENCH_TOP) $$plusargs +period_ns=$(BENCH_PERIOD_NS) < /dev/null > $$log 2>&1; \
	  status=$$?; runs=$$((runs+1)); \
	  if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $$log && ! grep -q '^BENCH FAIL' $$log; then \
	    echo "$$name: passed in $$(( $$(date +%s) - start )) s"; \
	  else \
	    failed=$$((failed+1)); echo "$$name: failed with exit $$status, see $$log"; grep -m 3 -E '^(MISMATCH|BENCH)' $$log; \
	  fi; \
	done < $(FOURSTATE_DIR)/runs.txt; \
	echo "fourstate: $$((runs-failed)) of $$runs runs passed"; \
	[ $$failed -eq 0 ]

# Hand-off views
# Every view comes from the routed layout. The parasitics are extracted once,
# as the sign-off extracts them, and serve every corner, since the kit has one
# RC model. The router writes the abstract, and in one session a corner the
# timing model on those parasitics, from constraints without
# set_driving_cell, which it would count into every clock arc.
LAYOUT_DIR      ?= $(BUILD)/pnr
HANDOFF_DIR     ?= $(BUILD)/handoff
HANDOFF_SDC_DIR ?= constraints
HANDOFF_CORNERS := ss tt ff
ADC_VIEWS       := views/rx_adc.lef $(foreach corner,$(HANDOFF_CORNERS),views/rx_adc_$(corner).lib) models/rx_adc.sv doc/adc.rst

# Hand-off name
# Every hand-off file, library, cell, macro, top cell, module and SPEF design
# takes this name, so that both configurations can sit in one library. The
# layout keeps the RTL's top name, and the hand-off step alone renames.
HANDOFF_NAME    ?= $(TOP)
RENAME           = $(PYTHON) scripts/handoff_rename.py --from $(TOP) --to $(HANDOFF_NAME)

# Kit cells
# The layout's GDS merge reads the kit's cell layouts and the LEF of every
# cell and macro, and their cells keep their names in the hand-off GDS. Every
# other cell below the top was generated by the merge from the vias of the
# routed DEF and the technology LEF, and takes the hand-off name as a prefix,
# so that no other block's generated cell can share its name.
HANDOFF_KIT_GDS  = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
HANDOFF_KIT_LEFS = $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(MACRO_LEFS) views/rx_adc.lef
KIT_CELL_ARGS    = $(addprefix --kit-gds ,$(HANDOFF_KIT_GDS)) $(addprefix --kit-lef ,$(HANDOFF_KIT_LEFS))

HANDOFF_GDS     := $(HANDOFF_DIR)/gds/$(HANDOFF_NAME).gds
HANDOFF_LEF     := $(HANDOFF_DIR)/lef/$(HANDOFF_NAME).lef
HANDOFF_LIBS    := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/lib/$(HANDOFF_NAME)_$(corner).lib)
HANDOFF_SPEFS   := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/spef/$(HANDOFF_NAME)_$(corner).spef)
HANDOFF_NETLIST := $(HANDOFF_DIR)/netlist/$(HANDOFF_NAME).v
HANDOFF_MODES   := func shift
HANDOFF_SDCS    := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/sdc/$(HANDOFF_NAME)_$(mode)_$(corner).sdc))
MODEL_SDCS      := $(patsubst constraints/%,$(HANDOFF_DIR)/model_sdc/%,$(SDC_FILES))
HANDOFF_ADC     := $(addprefix $(HANDOFF_DIR)/adc/,$(notdir $(ADC_VIEWS)))
HANDOFF_PINS    := $(HANDOFF_DIR)/pins/$(HANDOFF_NAME)_edge_pins.csv
HANDOFF_FILES    = $(HANDOFF_GDS) $(HANDOFF_LEF) $(HANDOFF_LIBS) $(HANDOFF_SPEFS) $(HANDOFF_NETLIST) \
                   $(HANDOFF_SDCS) $(HANDOFF_ADC) $(HANDOFF_PINS)

# Working files under the layout's name: the one extraction and the abstract
HANDOFF_EXTRACTION := $(HANDOFF_DIR)/extraction/$(TOP).spef
HANDOFF_ABSTRACT   := $(HANDOFF_DIR)/extraction/$(TOP).lef

# The ECO stage writes the netlist with the final database.
LAYOUT_DB ?= 5_eco.odb
$(LAYOUT_DIR)/final.v: $(LAYOUT_DIR)/$(LAYOUT_DB)

$(HANDOFF_GDS): $(LAYOUT_DIR)/final.gds scripts/handoff_rename.py $(HANDOFF_KIT_GDS) $(HANDOFF_KIT_LEFS)
	@mkdir -p $(@D)
	$(RENAME) gds $< $@ $(KIT_CELL_ARGS)

$(HANDOFF_NETLIST): $(LAYOUT_DIR)/final.v scripts/handoff_rename.py
	@mkdir -p $(@D)
	$(RENAME) verilog $< $@

$(HANDOFF_PINS): $(LAYOUT_DIR)/edge_pins.csv
	@mkdir -p $(@D)
	cp $< $@

# Stand-alone constraints
# The project's constraints count the port budgets from the register nearest
# each clock's mean arrival, which the sign-off's helper finds in the session.
# The hand-off names that register instead, in one file a mode and corner,
# because the nearest register differs between corners. The timer finds it on
# the hand-off netlist and parasitics, so that a top reading them gets the
# same slacks. It runs in OpenROAD with the kit's LEF, as the sign-off's
# timing does, so that the helper takes the same register as the sign-off.
HANDOFF_SOURCE_SDCS = $(wildcard $(HANDOFF_SDC_DIR)/*.sdc)
HANDOFF_TIMER ?= taskset -c $(HANDOFF_CPUS) openroad -no_splash -exit -threads 1

# $(1): log file, $(2): script, $(3): the session's settings
define run-timer-session
	@mkdir -p $(dir $(1))
	$(3) $(HANDOFF_TIMER) $(2) > $(1) 2>&1 || { tail -20 $(1); exit 1; }
endef

define handoff-sdc-rule
$(HANDOFF_DIR)/sdc/$(HANDOFF_NAME)_$(1)_%.sdc: $(HANDOFF_DIR)/spef/$(HANDOFF_NAME)_%.spef $(HANDOFF_NETLIST) \
    views/rx_adc.lef views/rx_adc_%.lib flow/handoff_sdc.tcl $(HANDOFF_SOURCE_SDCS)
	$$(call run-timer-session,$(HANDOFF_DIR)/logs/sdc_$(1)_$$*.log,flow/handoff_sdc.tcl,HANDOFF_MODE=$(1) \
	  HANDOFF_CORNER=$$* HANDOFF_SDC_DIR=$(HANDOFF_SDC_DIR) HANDOFF_NETLIST=$(HANDOFF_NETLIST) \
	  HANDOFF_NAME=$(HANDOFF_NAME) HANDOFF_SPEF=$(HANDOFF_DIR)/spef/$(HANDOFF_NAME)_$$*.spef \
	  ADC_LEF=views/rx_adc.lef ADC_LIB=views/rx_adc_$$*.lib HANDOFF_SDC_OUT=$$@)
	@test -s $$@
endef
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff-sdc-rule,$(mode))))

$(HANDOFF_DIR)/model_sdc/%.sdc: $(HANDOFF_SDC_DIR)/%.sdc
	@mkdir -p $(@D)
	grep -v '^[[:space:]]*set_driving_cell' $< > $@

$(HANDOFF_DIR)/adc/%: views/%
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/adc/%: models/%
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/adc/%: doc/%
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_ABSTRACT): $(LAYOUT_DIR)/final.def flow/handoff.tcl views/rx_adc.lef
	$(call run-handoff-session,$(HANDOFF_DIR)/logs/abstract.log,HANDOFF_STEP=abstract HANDOFF_DEF=$< \
	  ADC_LEF=views/rx_adc.lef HANDOFF_LEF_OUT=$@)

$(HANDOFF_LEF): $(HANDOFF_ABSTRACT) scripts/handoff_rename.py
	@mkdir -p $(@D)
	$(RENAME) lef $< $@

# Parasitics
# One extraction as the sign-off's own, with the kit's cut resistances; the
# router's extractor read 9.7% more net capacitance on the same layout.
$(HANDOFF_EXTRACTION): $(LAYOUT_DIR)/final.def flow/extract.tcl views/rx_adc.lef
	@mkdir -p $(@D) $(HANDOFF_DIR)/logs
	EXTRACT_DEF=$< EXTRACT_SPEF=$@ ADC_LEF=views/rx_adc.lef $(EXTRACT_CMD) flow/extract.tcl \
	  > $(HANDOFF_DIR)/logs/extraction.log 2>&1 || { tail -20 $(HANDOFF_DIR)/logs/extraction.log; rm -f $@; exit 1; }
	@grep -q '^\*END' $@ || grep -q '^\*D_NET' $@ || { echo "$@: no nets"; exit 1; }

$(HANDOFF_DIR)/spef/$(HANDOFF_NAME)_%.spef: $(HANDOFF_EXTRACTION) scripts/handoff_rename.py
	@mkdir -p $(@D)
	$(RENAME) spef $< $@

# Timing models
# The sign-off's timer first writes the output slews of the gates that the
# functional mode holds in part, and the model's session sets them, because
# the two timers read those slews apart (see flow/handoff.tcl).
$(HANDOFF_DIR)/slews/$(HANDOFF_NAME)_%.tcl: $(HANDOFF_EXTRACTION) $(LAYOUT_DIR)/final.def flow/handoff.tcl \
    views/rx_adc.lef views/rx_adc_%.lib $(MODEL_SDCS)
	$(call run-timer-session,$(HANDOFF_DIR)/logs/slews_$*.log,flow/handoff.tcl,HANDOFF_STEP=slews HANDOFF_CORNER=$* \
	  HANDOFF_DEF=$(LAYOUT_DIR)/final.def HANDOFF_SPEF=$(HANDOFF_EXTRACTION) \
	  ADC_LEF=views/rx_adc.lef ADC_LIB=views/rx_adc_$*.lib HANDOFF_SDC=$(HANDOFF_DIR)/model_sdc/$(TOP)_func.sdc \
	  HANDOFF_SLEWS_OUT=$@)
	@grep -q '^set_assigned_transition ' $@ || { echo "$@: no slews"; exit 1; }

$(HANDOFF_DIR)/lib/$(HANDOFF_NAME)_%.lib: $(HANDOFF_EXTRACTION) $(LAYOUT_DIR)/final.def flow/handoff.tcl \
    views/rx_adc.lef views/rx_adc_%.lib $(MODEL_SDCS) $(HANDOFF_DIR)/slews/$(HANDOFF_NAME)_%.tcl
	$(call run-handoff-session,$(HANDOFF_DIR)/logs/$*.log,HANDOFF_STEP=corner HANDOFF_CORNER=$* \
	  HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_DEF=$(LAYOUT_DIR)/final.def HANDOFF_SPEF=$(HANDOFF_EXTRACTION) \
	  ADC_LEF=views/rx_adc.lef ADC_LIB=views/rx_adc_$*.lib HANDOFF_SDC=$(HANDOFF_DIR)/model_sdc/$(TOP)_func.sdc \
	  HANDOFF_SLEWS=$(HANDOFF_DIR)/slews/$(HANDOFF_NAME)_$*.tcl HANDOFF_NAME=$(HANDOFF_NAME) HANDOFF_LIB_OUT=$@)

handoff-gds: $(HANDOFF_GDS)
handoff-lef: $(HANDOFF_LEF)
handoff-lib: $(HANDOFF_LIBS)
handoff-spef: $(HANDOFF_SPEFS)
handoff-netlist: $(HANDOFF_NETLIST)
handoff-sdc: $(HANDOFF_SDCS)
handoff-adc: $(HANDOFF_ADC)
handoff-pins: $(HANDOFF_PINS)

handoff: $(HANDOFF_FILES)
	cd $(HANDOFF_DIR) && sha256sum $(patsubst $(HANDOFF_DIR)/%,%,$(HANDOFF_FILES)) > MANIFEST.sha256

# The views' main figures, against the layout they came from
# The abstract's outline and pins and the timing models' pins must also equal
# release 1.2's, so that every later release drops into its place. The list
# is written by scripts/handoff_pin_list.py from release 1.2's hand-off.
HANDOFF_PIN_LIST ?= tests/cases/nahanni_adp_pins_release_1.2.txt
HANDOFF_REPORT = $(PYTHON) scripts/handoff_report.py --pin-list $(HANDOFF_PIN_LIST) --name $(HANDOFF_NAME)
HANDOFF_DEF    = $(LAYOUT_DIR)/final.def

handoff-check: $(HANDOFF_LEF) $(HANDOFF_LIBS) $(HANDOFF_SPEFS) $(HANDOFF_PINS) $(HANDOFF_PIN_LIST) handoff-sdc-check \
    handoff-rename-check
	$(HANDOFF_REPORT) --def $(HANDOFF_DEF) --lef $(HANDOFF_LEF) $(foreach lib,$(HANDOFF_LIBS),--lib $(lib)) \
	  $(foreach spef,$(HANDOFF_SPEFS),--spef $(spef)) --pins $(HANDOFF_PINS) --out $(HANDOFF_DIR)/report.txt

# The renamed GDS, netlist and abstract against the layout's own
# Each must equal the file that the sign-off checked, or the router's
# abstract, but for the names that the hand-off sets. In the GDS these are
# the top and every generated cell, with the kit's cells kept, and the same
# structures, shapes by layer and placements must remain. The netlist must
# give the same tokens but for the module's name, and the abstract the same
# tokens but for the macro's and its own vias' names.
RENAME_CHECK = taskset -c $(HANDOFF_CPUS) $(PYTHON) scripts/handoff_rename_check.py --name $(TOP) $(HANDOFF_NAME) \
  $(KIT_CELL_ARGS)

handoff-rename-check: $(HANDOFF_GDS) $(HANDOFF_NETLIST) $(HANDOFF_LEF) $(HANDOFF_ABSTRACT) $(LAYOUT_DIR)/final.gds \
    $(LAYOUT_DIR)/final.v $(HANDOFF_KIT_GDS) $(HANDOFF_KIT_LEFS)
	$(RENAME_CHECK) --gds $(LAYOUT_DIR)/final.gds $(HANDOFF_GDS) --netlist $(LAYOUT_DIR)/final.v $(HANDOFF_NETLIST) \
	  --lef $(HANDOFF_ABSTRACT) $(HANDOFF_LEF) --out $(HANDOFF_DIR)/rename_report.txt

# The stand-alone constraints against the project's own
# Each mode and corner gets two fresh timer sessions on the hand-off netlist,
# parasitics and ADC view with the kit's Liberty: one reads the hand-off file
# alone, the other the project's constraints with the sign-off's helper. Every
# port's worst setup and hold slack must agree within 0.1 ps, and neither
# session may warn of anything but the warnings listed with their reasons.
# The project's session holds the clock gates' test enables at 0, as the
# hand-off files do, so that both time the same registers. In both modes the
# hand-off session must also clock every scan flop of the netlist on a rising
# edge and time its scan input, and the timer's own check may find no
# unclocked register and no unconstrained endpoint but those listed. A listed
# one must be reached from its named port alone, through a bound that is timed.
HANDOFF_SDC_WARNINGS ?= tests/cases/handoff_sdc_warnings.txt
HANDOFF_SDC_UNCONSTRAINED ?= tests/cases/handoff_sdc_unconstrained.txt
HANDOFF_CLOCKED_MODES := func shift
SDC_CHECK_DIR  = $(HANDOFF_DIR)/sdc_check
SDC_CASES      = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode)_$(corner)))
SDC_CHECK_RUNS = $(foreach case,$(SDC_CASES),$(SDC_CHECK_DIR)/handoff_$(case).slacks $(SDC_CHECK_DIR)/project_$(case).slacks)
SDC_CHECK      = $(PYTHON) scripts/handoff_sdc_check.py --expected $(HANDOFF_SDC_WARNINGS) \
  --unconstrained $(HANDOFF_SDC_UNCONSTRAINED) --netlist $(HANDOFF_NETLIST) $(addprefix --clocked ,$(HANDOFF_CLOCKED_MODES))
case-mode      = $(word 1,$(subst _, ,$(1)))
case-corner    = $(word 2,$(subst _, ,$(1)))

# $(1): case, $(2): SDC, $(3): run stem, $(4): more settings, $(5): another
# SPEF than the hand-off's. A session that fails leaves its log and no slacks,
# which the comparison reports.
define sdc-check-session
	@mkdir -p $(dir $(3))
	@rm -f $(3).slacks $(3).paths $(3).arrivals $(3).clocking $(3).clocking.check $(3).clocking.ends
	-CHECK_CORNER=$(call case-corner,$(1)) CHECK_SDC=$(2) CHECK_SLACKS=$(3).slacks CHECK_TOP=$(HANDOFF_NAME) \
	  CHECK_NETLIST=$(HANDOFF_NETLIST) CHECK_SPEF=$(or $(strip $(5)),$(HANDOFF_DIR)/spef/$(HANDOFF_NAME)_$(call case-corner,$(1)).spef) \
	  CHECK_ADC_LIB=$(HANDOFF_DIR)/adc/rx_adc_$(call case-corner,$(1)).lib CHECK_ADC_LEF=$(HANDOFF_DIR)/adc/rx_adc.lef $(4) \
	  $(HANDOFF_TIMER) flow/handoff_sdc_check.tcl > $(3).log 2>&1
endef

SDC_CHECK_INPUTS = $(HANDOFF_NETLIST) $(HANDOFF_SPEFS) $(HANDOFF_ADC) flow/handoff_sdc_check.tcl

$(SDC_CHECK_DIR)/handoff_%.slacks: $(HANDOFF_SDCS) $(SDC_CHECK_INPUTS)
	$(call sdc-check-session,$*,$(HANDOFF_DIR)/sdc/$(HANDOFF_NAME)_$*.sdc,$(SDC_CHECK_DIR)/handoff_$*,\
	  CHECK_PATHS=$(SDC_CHECK_DIR)/handoff_$*.paths $(call clocking-setting,$*,$(SDC_CHECK_DIR)/handoff_$*))

$(SDC_CHECK_DIR)/project_%.slacks: $(HANDOFF_SOURCE_SDCS) $(SDC_CHECK_INPUTS)
	$(call sdc-check-session,$*,$(HANDOFF_SDC_DIR)/$(TOP)_$(call case-mode,$*).sdc,$(SDC_CHECK_DIR)/project_$*,CHECK_GATE_TEST_LOW=1)

# $(1): case, $(2): run stem
clocking-setting = $(if $(filter $(call case-mode,$(1)),$(HANDOFF_CLOCKED_MODES)),CHECK_CLOCKING=$(2).clocking)

handoff-sdc-check: $(HANDOFF_SDCS) $(SDC_CHECK_INPUTS) $(HANDOFF_SDC_WARNINGS) $(HANDOFF_SDC_UNCONSTRAINED)
	@rm -f $(SDC_CHECK_RUNS)
	@$(SUBMAKE) -j $(JOBS) $(SDC_CHECK_RUNS)
	$(SDC_CHECK) $(foreach case,$(SDC_CASES),--case $(call case-mode,$(case)) $(call case-corner,$(case)) \
	  $(HANDOFF_DIR)/sdc/$(HANDOFF_NAME)_$(case).sdc $(SDC_CHECK_DIR)/handoff_$(case) $(SDC_CHECK_DIR)/project_$(case)) \
	  --out $(HANDOFF_DIR)/sdc_report.txt

# The same check on damaged copies of the views, each of which it must refuse:
# the fast model replaced by the slow one, an equalizer pin moved to the north
# edge, a cut-off SPEF and an abstract pin moved by 0.1 um. Three more must be
# refused by the drop-in pin list alone: a pin moved by 0.1 um in both the
# layout and its abstract, an output that the fast model turns into an input,
# and a ground strap on M9 moved by 0.1 um. The stand-alone constraints get
# five more: an equalizer input budget of 275 ps in place of 276, a file that
# sources the sign-off's helper again, a functional file without the bound on
# rst_n, one without the output delays towards the equalizer, and release
# 1.1's shift file at SS, which leaves the clock gates' test enables at the 1
# of scan_en and must be refused for its unclocked scan flops. A netlist with
# one spare flop on clk must be refused for its clocked spare. The rename
# check must refuse a hand-off GDS with one shape of the top moved by one
# database unit (0.25 nm), a hand-off netlist with one instance renamed, and a
# hand-off GDS renamed without the standard cells' files, whose standard cells
# then carry the hand-off name.
HANDOFF_HELD_GATES_SDC ?= tests/cases/nahanni_adp_shift_ss_release_1.1.sdc
FAULTS_DIR = $(HANDOFF_DIR)/faults
LIB_ARGS   = --lib $(HANDOFF_DIR)/lib/$(HANDOFF_NAME)_ss.lib --lib $(HANDOFF_DIR)/lib/$(HANDOFF_NAME)_tt.lib
SPEF_ARGS  = --spef $(HANDOFF_DIR)/spef/$(HANDOFF_NAME)_ss.spef --spef $(HANDOFF_DIR)/spef/$(HANDOFF_NAME)_tt.spef
GOOD_LIBS  = $(LIB_ARGS) --lib $(HANDOFF_DIR)/lib/$(HANDOFF_NAME)_ff.lib
GOOD_SPEFS = $(SPEF_ARGS) --spef $(HANDOFF_DIR)/spef/$(HANDOFF_NAME)_ff.spef

# $(3), where given, is what the first fault must name.
define expect-refused
	@if $(HANDOFF_REPORT) $(2) --out $(FAULTS_DIR)/report.txt > /dev/null; then \
	  echo "handoff-check-faults: $(1) was accepted"; exit 1; fi; \
	if ! grep -m1 '^FAULT' $(FAULTS_DIR)/report.txt | grep -q '$(3)'; then \
	  echo "handoff-check-faults: $(1) refused for another reason: $$(grep -m1 '^FAULT' $(FAULTS_DIR)/report.txt)"; \
	  exit 1; fi; \
	echo "handoff-check-faults: $(1) refused: $$(grep -m1 '^FAULT' $(FAULTS_DIR)/report.txt)"
endef

handoff-check-faults: $(HANDOFF_LEF) $(HANDOFF_LIBS) $(HANDOFF_SPEFS) $(HANDOFF_PINS) $(HANDOFF_PIN_LIST) $(HANDOFF_SDCS) \
    $(SDC_CHECK_DIR)/handoff_func_ss.slacks $(SDC_CHECK_DIR)/project_func_ss.slacks \
    $(SDC_CHECK_DIR)/project_shift_ss.slacks $(HANDOFF_GDS) $(HANDOFF_NETLIST)
	@rm -rf $(FAULTS_DIR) && mkdir -p $(FAULTS_DIR)
	$(PYTHON) scripts/gds_move_shape.py $(HANDOFF_GDS) $(FAULTS_DIR)/moved_shape.gds --structure $(HANDOFF_NAME) \
	  --layer 30 --dx 1
	$(call expect-rename-refused,a shape moved by one unit in the GDS,--gds $(LAYOUT_DIR)/final.gds $(FAULTS_DIR)/moved_shape.gds \
	  --netlist $(LAYOUT_DIR)/final.v $(HANDOFF_NETLIST),boundary layer/datatype 30/0)
	$(RENAME) gds $(LAYOUT_DIR)/final.gds $(FAULTS_DIR)/kit_renamed.gds $(MACRO_KIT_ARGS)
	$(call expect-rename-refused,standard cells renamed in the GDS,--gds $(LAYOUT_DIR)/final.gds $(FAULTS_DIR)/kit_renamed.gds \
	  --netlist $(LAYOUT_DIR)/final.v $(HANDOFF_NETLIST),missing from)
	sed 's/^\( SDFHx1_ASAP7_75t_R \)spare_0_flop (/\1spare_0_flop_renamed (/' $(HANDOFF_NETLIST) > $(FAULTS_DIR)/renamed_instance.v
	@! cmp -s $(FAULTS_DIR)/renamed_instance.v $(HANDOFF_NETLIST)
	$(call expect-rename-refused,an instance renamed in the netlist,--gds $(LAYOUT_DIR)/final.gds $(HANDOFF_GDS) \
	  --netlist $(LAYOUT_DIR)/final.v $(FAULTS_DIR)/renamed_instance.v,spare_0_flop_renamed)

	sed 's/^east,\([^,]*\),eq_x_valid,/north,\1,eq_x_valid,/' $(HANDOFF_PINS) > $(FAULTS_DIR)/pins.csv
	head -c 1000000 $(HANDOFF_DIR)/spef/$(HANDOFF_NAME)_ff.spef > $(FAULTS_DIR)/ff.spef
	awk '/^  PIN eq_x_valid$$/ { moved = 1 } moved && $$1 == "RECT" { $$3 += 0.1; $$5 += 0.1; moved = 0 } { print }' \
	  $(HANDOFF_LEF) > $(FAULTS_DIR)/moved.lef
	$(call expect-refused,equal corners,--def $(HANDOFF_DEF) --lef $(HANDOFF_LEF) $(LIB_ARGS) \
	  --lib $(HANDOFF_DIR)/lib/$(HANDOFF_NAME)_ss.lib $(GOOD_SPEFS) --pins $(HANDOFF_PINS))
	$(call expect-refused,pin on the wrong edge,--def $(HANDOFF_DEF) --lef $(HANDOFF_LEF) $(GOOD_LIBS) $(GOOD_SPEFS) \
	  --pins $(FAULTS_DIR)/pins.csv)
	$(call expect-refused,cut-off SPEF,--def $(HANDOFF_DEF) --lef $(HANDOFF_LEF) $(GOOD_LIBS) $(SPEF_ARGS) \
	  --spef $(FAULTS_DIR)/ff.spef --pins $(HANDOFF_PINS))
	$(call expect-refused,moved abstract pin,--def $(HANDOFF_DEF) --lef $(FAULTS_DIR)/moved.lef $(GOOD_LIBS) \
	  $(GOOD_SPEFS) --pins $(HANDOFF_PINS))

	awk '/^UNITS DISTANCE MICRONS/ { step = $$4 / 10 } !done && /^ *- eq_x_valid / { moved = 1 } \
	  moved && $$1 == "+" && ($$2 == "FIXED" || $$2 == "PLACED") { $$5 += step; moved = 0; done = 1 } { print }' \
	  $(HANDOFF_DEF) > $(FAULTS_DIR)/moved.def
	@! cmp -s $(FAULTS_DIR)/moved.def $(HANDOFF_DEF)
	$(call expect-refused,pin moved in the layout and its abstract,--def $(FAULTS_DIR)/moved.def \
	  --lef $(FAULTS_DIR)/moved.lef $(GOOD_LIBS) $(GOOD_SPEFS) --pins $(HANDOFF_PINS),drop-in pin list at pin eq_x_valid)
	awk '/pin\("eq_x_valid"\)/ { turned = 1 } turned && /direction :/ { sub(/output/, "input"); turned = 0 } { print }' \
	  $(HANDOFF_DIR)/lib/$(HANDOFF_NAME)_ff.lib > $(FAULTS_DIR)/turned_ff.lib
	@! cmp -s $(FAULTS_DIR)/turned_ff.lib $(HANDOFF_DIR)/lib/$(HANDOFF_NAME)_ff.lib
	$(call expect-refused,output turned into an input,--def $(HANDOFF_DEF) --lef $(HANDOFF_LEF) $(LIB_ARGS) \
	  --lib $(FAULTS_DIR)/turned_ff.lib $(GOOD_SPEFS) --pins $(HANDOFF_PINS),drop-in pin list at liberty eq_x_valid)
	awk '/^  PIN VSS$$/ { supply = 1 } supply && $$1 == "LAYER" { layer = $$2 } \
	  supply && layer == "M9" && $$1 == "RECT" { $$2 += 0.1; $$4 += 0.1; supply = 0 } { print }' \
	  $(HANDOFF_LEF) > $(FAULTS_DIR)/strap.lef
	@! cmp -s $(FAULTS_DIR)/strap.lef $(HANDOFF_LEF)
	$(call expect-refused,moved ground strap,--def $(HANDOFF_DEF) --lef $(FAULTS_DIR)/strap.lef $(GOOD_LIBS) \
	  $(GOOD_SPEFS) --pins $(HANDOFF_PINS),drop-in pin list at supply VSS)

	sed 's/^\(set_input_delay .* -max \)276 \(\[get_ports {eq_y\* det_\*}\]\)/\1275 \2/' \
	  $(HANDOFF_DIR)/sdc/$(HANDOFF_NAME)_func_ss.sdc > $(FAULTS_DIR)/budget.sdc
	@! cmp -s $(FAULTS_DIR)/budget.sdc $(HANDOFF_DIR)/sdc/$(HANDOFF_NAME)_func_ss.sdc
	$(call sdc-check-session,func_ss,$(FAULTS_DIR)/budget.sdc,$(FAULTS_DIR)/budget,$(call clocking-setting,func_ss,$(FAULTS_DIR)/budget))
	{ echo 'source /opt/signoff/sdc.tcl'; cat $(HANDOFF_DIR)/sdc/$(HANDOFF_NAME)_func_ss.sdc; } > $(FAULTS_DIR)/helper.sdc
	$(call expect-sdc-refused,changed budget,--case func ss $(FAULTS_DIR)/budget.sdc $(FAULTS_DIR)/budget \
	  $(SDC_CHECK_DIR)/project_func_ss,setup slack)
	$(call expect-sdc-refused,sourced helper,--case func ss $(FAULTS_DIR)/helper.sdc $(SDC_CHECK_DIR)/handoff_func_ss \
	  $(SDC_CHECK_DIR)/project_func_ss)
	grep -v '^set_max_delay .* -from \[get_ports rst_n\]' $(HANDOFF_DIR)/sdc/$(HANDOFF_NAME)_func_ss.sdc > $(FAULTS_DIR)/reset.sdc
	@! cmp -s $(FAULTS_DIR)/reset.sdc $(HANDOFF_DIR)/sdc/$(HANDOFF_NAME)_func_ss.sdc
	$(call sdc-check-session,func_ss,$(FAULTS_DIR)/reset.sdc,$(FAULTS_DIR)/reset,CHECK_CLOCKING=$(FAULTS_DIR)/reset.clocking)
	$(call expect-sdc-refused,reset without its bound,--case func ss $(FAULTS_DIR)/reset.sdc $(FAULTS_DIR)/reset \
	  $(SDC_CHECK_DIR)/project_func_ss,without a timed bound from their port)
	grep -v '^set_output_delay .*\[get_ports {eq_x\* eq_coef\*}\]' $(HANDOFF_DIR)/sdc/$(HANDOFF_NAME)_func_ss.sdc > $(FAULTS_DIR)/east.sdc
	@! cmp -s $(FAULTS_DIR)/east.sdc $(HANDOFF_DIR)/sdc/$(HANDOFF_NAME)_func_ss.sdc
	$(call sdc-check-session,func_ss,$(FAULTS_DIR)/east.sdc,$(FAULTS_DIR)/east,CHECK_CLOCKING=$(FAULTS_DIR)/east.clocking)
	$(call expect-sdc-refused,equalizer outputs without a budget,--case func ss $(FAULTS_DIR)/east.sdc $(FAULTS_DIR)/east \
	  $(SDC_CHECK_DIR)/project_func_ss,unconstrained endpoints that the list does not give)
	$(call sdc-check-session,shift_ss,$(HANDOFF_HELD_GATES_SDC),$(FAULTS_DIR)/held_gates,CHECK_CLOCKING=$(FAULTS_DIR)/held_gates.clocking)
	$(call expect-sdc-refused,clock gates held by scan_en,--case shift ss $(HANDOFF_HELD_GATES_SDC) \
	  $(FAULTS_DIR)/held_gates $(SDC_CHECK_DIR)/project_shift_ss,unconstrained endpoints)
	sed 's/^\( SDFHx1_ASAP7_75t_R spare_0_flop (\.CLK(\)spare_0_low)/\1clk)/' $(HANDOFF_NETLIST) > $(FAULTS_DIR)/spare_clocked.v
	@! cmp -s $(FAULTS_DIR)/spare_clocked.v $(HANDOFF_NETLIST)
	$(call sdc-check-session,shift_ss,$(HANDOFF_DIR)/sdc/$(HANDOFF_NAME)_shift_ss.sdc,$(FAULTS_DIR)/spare_clocked,\
	  CHECK_NETLIST=$(FAULTS_DIR)/spare_clocked.v CHECK_CLOCKING=$(FAULTS_DIR)/spare_clocked.clocking)
	$(call expect-sdc-refused,a spare flop on the clock,--case shift ss $(HANDOFF_DIR)/sdc/$(HANDOFF_NAME)_shift_ss.sdc \
	  $(FAULTS_DIR)/spare_clocked $(SDC_CHECK_DIR)/project_shift_ss,spare flops clocked)

# $(3) is what one of the faults must name.
define expect-rename-refused
	@if $(RENAME_CHECK) $(2) --out $(FAULTS_DIR)/rename_report.txt > /dev/null; then \
	  echo "handoff-check-faults: $(1) was accepted"; exit 1; fi; \
	if ! grep '^FAULT' $(FAULTS_DIR)/rename_report.txt | grep -q '$(3)'; then \
	  echo "handoff-check-faults: $(1) refused for another reason: $$(grep -m1 '^FAULT' $(FAULTS_DIR)/rename_report.txt)"; \
	  exit 1; fi; \
	echo "handoff-check-faults: $(1) refused: $$(grep '^FAULT' $(FAULTS_DIR)/rename_report.txt | grep -m1 '$(3)')"
endef

# $(3), where given, is what one of the faults must name.
define expect-sdc-refused
	@if $(SDC_CHECK) $(2) --out $(FAULTS_DIR)/sdc_report.txt > /dev/null; then \
	  echo "handoff-check-faults: $(1) was accepted"; exit 1; fi; \
	if ! grep '^FAULT' $(FAULTS_DIR)/sdc_report.txt | grep -q '$(3)'; then \
	  echo "handoff-check-faults: $(1) refused for another reason: $$(grep -m1 '^FAULT' $(FAULTS_DIR)/sdc_report.txt)"; \
	  exit 1; fi; \
	echo "handoff-check-faults: $(1) refused: $$(grep '^FAULT' $(FAULTS_DIR)/sdc_report.txt | grep -m1 '$(3)')"
endef

# Both configurations' GDS in one library
# A chip merges the block's GDS with those of other blocks, and a cell name
# that two files define must then hold the same shapes by layer and the same
# placed cells in both. The kit's cells are equal in every file, and each
# configuration's generated cells carry its own hand-off name. Any file may be
# named, two or more. The check reads the files as they stand and builds none
# of them, because each configuration's hand-off comes from its own make call.
HANDOFF_MERGE_GDS ?= build/handoff/gds/nahanni_adp.gds build/t16/handoff/gds/nahanni_adp_t16.gds
HANDOFF_MERGE_DIR ?= build/merge
MERGE_CHECK = taskset -c $(HANDOFF_CPUS) $(PYTHON) scripts/gds_merge_check.py

.PHONY: handoff-merge-check handoff-merge-check-faults

handoff-merge-check: scripts/gds_merge_check.py
	@mkdir -p $(HANDOFF_MERGE_DIR)
	$(MERGE_CHECK) $(HANDOFF_MERGE_GDS) --out $(HANDOFF_MERGE_DIR)/report.txt

# The merge check on pairs that it must refuse. The two layouts' own GDS
# share the top's name. Then each layout is named as release 3.0 named it,
# with only the top renamed (every cell of the layout, and the macros that it
# places but does not define, given as kit cells). In the second file one M4
# shape of a via cell that both configurations generate is moved by one
# database unit, as a block of another design can hold another via under
# the same name.
HANDOFF_MERGE_LAYOUTS ?= build/pnr/final.gds build/t16/pnr/final.gds
HANDOFF_MERGE_NAMES   ?= nahanni_adp nahanni_adp_t16
HANDOFF_MERGE_VIA     ?= VIA_VIA45_1_4_114_114
MERGE_FAULTS = $(HANDOFF_MERGE_DIR)/faults
MACRO_KIT_ARGS = $(addprefix --kit-lef ,$(MACRO_LEFS) views/rx_adc.lef)

# $(3) is what one of the faults must name, $(4) the report's file.
define expect-merge-refused
	@if $(MERGE_CHECK) $(2) --out $(4) > /dev/null; then \
	  echo "handoff-merge-check-faults: $(1) was accepted"; exit 1; fi; \
	if ! grep '^FAULT' $(4) | grep -q '$(3)'; then \
	  echo "handoff-merge-check-faults: $(1) refused for another reason: $$(grep -m1 '^FAULT' $(4))"; exit 1; fi; \
	echo "handoff-merge-check-faults: $(1) refused: $$(grep '^FAULT' $(4) | grep -m1 '$(3)')"
endef

handoff-merge-check-faults: scripts/gds_merge_check.py scripts/handoff_rename.py scripts/gds_move_shape.py
	@rm -rf $(MERGE_FAULTS) && mkdir -p $(MERGE_FAULTS)
	$(call expect-merge-refused,the layouts' own GDS,$(HANDOFF_MERGE_LAYOUTS),cell $(TOP) is defined differently,\
	  $(MERGE_FAULTS)/layouts.txt)
	$(PYTHON) scripts/handoff_rename.py gds $(word 1,$(HANDOFF_MERGE_LAYOUTS)) $(MERGE_FAULTS)/first.gds \
	  --from $(TOP) --to $(word 1,$(HANDOFF_MERGE_NAMES)) --kit-gds $(word 1,$(HANDOFF_MERGE_LAYOUTS)) $(MACRO_KIT_ARGS)
	$(PYTHON) scripts/handoff_rename.py gds $(word 2,$(HANDOFF_MERGE_LAYOUTS)) $(MERGE_FAULTS)/second.gds \
	  --from $(TOP) --to $(word 2,$(HANDOFF_MERGE_NAMES)) --kit-gds $(word 2,$(HANDOFF_MERGE_LAYOUTS)) $(MACRO_KIT_ARGS)
	$(PYTHON) scripts/gds_move_shape.py $(MERGE_FAULTS)/second.gds $(MERGE_FAULTS)/moved_via.gds \
	  --structure $(HANDOFF_MERGE_VIA) --layer 40 --dx 1
	$(call expect-merge-refused,a via cell that differs under release 3.0's names,$(MERGE_FAULTS)/first.gds \
	  $(MERGE_FAULTS)/moved_via.gds,cell $(HANDOFF_MERGE_VIA) is defined differently,$(MERGE_FAULTS)/moved_via.txt)

# Port slacks against the sign-off's
# The sign-off's timing tables give the worst path into every endpoint. Each
# output's row, and each row that starts at an input beside the session's own
# path between the same two points, is set against the stand-alone files:
# once as handoff-sdc-check read them, on the hand-off's parasitics, and once
# read again on the sign-off's own, where only the constraints differ. A row
# that reads more slack than the sign-off's by more than the tolerance, or
# that the session lacks, fails. The tolerance covers the reference
# registers, which differ between the files and the sign-off's helper (up to
# 0.798 ps apart at release 2.0). The sign-off's slack check runs once into
# SIGNOFF_COMPARE_RUN, or an earlier run of it is named there. Its layout
# must be LAYOUT_DIR's.
SIGNOFF_COMPARE_CONFIG    ?= $(SIGNOFF)
SIGNOFF_COMPARE_RUN       ?= $(HANDOFF_DIR)/signoff_timing
SIGNOFF_COMPARE_CORNERS   ?= ss ff
SIGNOFF_COMPARE_TOLERANCE ?= 1.0
SIGNOFF_COMPARE_DIR      = $(HANDOFF_DIR)/signoff_compare
SIGNOFF_COMPARE_CASES    = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(SIGNOFF_COMPARE_CORNERS),$(mode)_$(corner)))
signoff-corner           = $(shell echo $(call case-corner,$(1)) | tr a-z A-Z)

$(SIGNOFF_COMPARE_RUN)/report.json:
	taskset -c $(CPUS) signoff run $(SIGNOFF_COMPARE_CONFIG) --only slack -j $(JOBS) --out $(SIGNOFF_COMPARE_RUN) \
	  || test -f $@

$(SIGNOFF_COMPARE_DIR)/%.slacks: $(SIGNOFF_COMPARE_RUN)/report.json $(HANDOFF_SDCS) $(SDC_CHECK_INPUTS)
	$(call sdc-check-session,$*,$(HANDOFF_DIR)/sdc/$(HANDOFF_NAME)_$*.sdc,$(SIGNOFF_COMPARE_DIR)/$*,\
	  CHECK_PATHS=$(SIGNOFF_COMPARE_DIR)/$*.paths CHECK_ARRIVALS=$(SIGNOFF_COMPARE_DIR)/$*.arrivals \
	  CHECK_SIGNOFF_TABLE=$(SIGNOFF_COMPARE_RUN)/timing/$(call case-mode,$*)/$(call signoff-corner,$*)/sta.tsv,\
	  $(SIGNOFF_COMPARE_RUN)/parasitics/$(call signoff-corner,$*).spef)

handoff-signoff-compare: $(SIGNOFF_COMPARE_RUN)/report.json \
    $(foreach case,$(SIGNOFF_COMPARE_CASES),$(SDC_CHECK_DIR)/handoff_$(case).slacks $(SIGNOFF_COMPARE_DIR)/$(case).slacks)
	$(PYTHON) scripts/handoff_signoff_compare.py --signoff $(SIGNOFF_COMPARE_RUN) --def $(HANDOFF_DEF) \
	  --expected $(HANDOFF_SDC_WARNINGS) $(foreach case,$(SIGNOFF_COMPARE_CASES),\
	  --reading hand-off $(call case-mode,$(case)) $(call case-corner,$(case)) $(HANDOFF_DIR)/sdc/$(HANDOFF_NAME)_$(case).sdc \
	    $(SDC_CHECK_DIR)/handoff_$(case) \
	  --reading sign-off $(call case-mode,$(case)) $(call case-corner,$(case)) $(HANDOFF_DIR)/sdc/$(HANDOFF_NAME)_$(case).sdc \
	    $(SIGNOFF_COMPARE_DIR)/$(case)) \
	  --tolerance $(SIGNOFF_COMPARE_TOLERANCE) --out $(SIGNOFF_COMPARE_DIR)/report.txt

# The comparison on parasitics with every capacitance at 90%, which it must
# refuse: the faster paths read more setup slack than the sign-off's.
SIGNOFF_COMPARE_FAULTS = $(SIGNOFF_COMPARE_DIR)/faults

handoff-signoff-compare-faults: $(SIGNOFF_COMPARE_RUN)/report.json $(HANDOFF_SDCS) $(SDC_CHECK_INPUTS)
	@rm -rf $(SIGNOFF_COMPARE_FAULTS) && mkdir -p $(SIGNOFF_COMPARE_FAULTS)
	awk '/^\*(CAP|RES|CONN|END|D_NET)/ { section = $$1 } \
	  section == "*CAP" && NF >= 3 && $$1 ~ /^[0-9]+$$/ { $$NF = $$NF * 0.9 } { print }' \
	  $(HANDOFF_DIR)/spef/$(HANDOFF_NAME)_ss.spef > $(SIGNOFF_COMPARE_FAULTS)/scaled.spef
	@! cmp -s $(SIGNOFF_COMPARE_FAULTS)/scaled.spef $(HANDOFF_DIR)/spef/$(HANDOFF_NAME)_ss.spef
	$(call sdc-check-session,func_ss,$(HANDOFF_DIR)/sdc/$(HANDOFF_NAME)_func_ss.sdc,$(SIGNOFF_COMPARE_FAULTS)/scaled,\
	  CHECK_PATHS=$(SIGNOFF_COMPARE_FAULTS)/scaled.paths,$(SIGNOFF_COMPARE_FAULTS)/scaled.spef)
	@if $(PYTHON) scripts/handoff_signoff_compare.py --signoff $(SIGNOFF_COMPARE_RUN) --def $(HANDOFF_DEF) \
	    --expected $(HANDOFF_SDC_WARNINGS) --reading hand-off func ss $(HANDOFF_DIR)/sdc/$(HANDOFF_NAME)_func_ss.sdc \
	    $(SIGNOFF_COMPARE_FAULTS)/scaled --tolerance $(SIGNOFF_COMPARE_TOLERANCE) \
	    --out $(SIGNOFF_COMPARE_FAULTS)/report.txt > /dev/null; then \
	  echo "handoff-signoff-compare-faults: capacitances at 90% were accepted"; exit 1; fi; \
	grep -q '^FAULT .*reads .* more than the sign-off' $(SIGNOFF_COMPARE_FAULTS)/report.txt || \
	  { echo "handoff-signoff-compare-faults: refused for another reason: $$(grep -m1 '^FAULT' $(SIGNOFF_COMPARE_FAULTS)/report.txt)"; exit 1; }; \
	echo "handoff-signoff-compare-faults: capacitances at 90% refused: $$(grep -m1 '^FAULT' $(SIGNOFF_COMPARE_FAULTS)/report.txt)"

# Timing models against the sign-off's
# Each corner's model is timed at a top that holds the block alone, every pin
# on a port of its name, under the stand-alone functional file of that corner.
# The models serve the functional mode only, since they are written from its
# constraints. Every budget of the file counts from a register inside the
# block, so the top moves it by that register's late or early arrival, which a
# flat session on the hand-off's views gives. Each port's setup and hold slack
# is set beside the sign-off's worst row from that input or to that output,
# and may read more by at most the tolerance, the interpolation bound of its
# tables at the top's slews and load, the wire delay of its own and its
# clock's port nets, and the reference registers' difference from the
# sign-off's. The inputs bounded by a set_max_delay that ignores clock latency
# must read more by their capture clock's insertion within the model's own.
# The target reads the hand-off folder as it stands and writes only into
# MODEL_COMPARE_DIR, so that it can read another build's views.
MODEL_COMPARE_DIR       ?= $(HANDOFF_DIR)/model_compare
MODEL_COMPARE_CORNERS   ?= $(SIGNOFF_COMPARE_CORNERS)
MODEL_COMPARE_TOLERANCE ?= 0.1
MODEL_TOP               := $(HANDOFF_NAME)_top
MODEL_TIMER             ?= taskset -c $(HANDOFF_CPUS) sta -no_splash -exit
MODEL_COMPARE_SESSIONS   = $(foreach corner,$(MODEL_COMPARE_CORNERS),$(MODEL_COMPARE_DIR)/func_$(corner).slacks)
model-lib                = $(HANDOFF_DIR)/lib/$(HANDOFF_NAME)_$(1).lib
model-sdc                = $(HANDOFF_DIR)/sdc/$(HANDOFF_NAME)_func_$(1).sdc

.PRECIOUS: $(HANDOFF_DIR)/slews/$(HANDOFF_NAME)_%.tcl $(MODEL_COMPARE_DIR)/top_%.v $(MODEL_COMPARE_DIR)/flat_func_%.arrivals

# $(1): corner, $(2): model, $(3): run stem
define model-session
	@mkdir -p $(dir $(3))
	@test -f $(call model-sdc,$(1)) || { echo "$(call model-sdc,$(1)) is missing: make handoff first"; exit 1; }
	@rm -f $(3).slacks
	-MODEL_CORNER=$(1) MODEL_LIB=$(2) MODEL_TOP_NETLIST=$(MODEL_COMPARE_DIR)/top_$(1).v MODEL_TOP=$(MODEL_TOP) \
	  MODEL_ARRIVALS=$(MODEL_COMPARE_DIR)/flat_func_$(1).arrivals MODEL_SDC=$(call model-sdc,$(1)) \
	  MODEL_TOP_SDC=$(3).sdc MODEL_SLACKS=$(3).slacks $(MODEL_TIMER) flow/handoff_model_timing.tcl > $(3).log 2>&1
endef

$(MODEL_COMPARE_DIR)/top_%.v: scripts/model_top_netlist.py
	@mkdir -p $(@D)
	@test -f $(call model-lib,$*) || { echo "$(call model-lib,$*) is missing: make handoff first"; exit 1; }
	$(PYTHON) scripts/model_top_netlist.py --lib $(call model-lib,$*) --top $(MODEL_TOP) --out $@

$(MODEL_COMPARE_DIR)/flat_func_%.arrivals: $(SIGNOFF_COMPARE_RUN)/report.json flow/handoff_sdc_check.tcl
	$(call sdc-check-session,func_$*,$(call model-sdc,$*),$(MODEL_COMPARE_DIR)/flat_func_$*,CHECK_ARRIVALS=$@ \
	  CHECK_SIGNOFF_TABLE=$(SIGNOFF_COMPARE_RUN)/timing/func/$(call signoff-corner,func_$*)/sta.tsv)
	@test -s $@ || { tail -20 $(MODEL_COMPARE_DIR)/flat_func_$*.log; exit 1; }

$(MODEL_COMPARE_DIR)/func_%.slacks: $(MODEL_COMPARE_DIR)/top_%.v $(MODEL_COMPARE_DIR)/flat_func_%.arrivals \
    flow/handoff_model_timing.tcl
	$(call model-session,$*,$(call model-lib,$*),$(MODEL_COMPARE_DIR)/func_$*)

# $(1): corner, $(2): model, $(3): run stem
model-reading = --reading func $(1) $(call model-sdc,$(1)) $(2) $(HANDOFF_DIR)/spef/$(HANDOFF_NAME)_$(1).spef \
  $(MODEL_COMPARE_DIR)/flat_func_$(1).arrivals $(3)
MODEL_COMPARE = $(PYTHON) scripts/handoff_model_compare.py --signoff $(SIGNOFF_COMPARE_RUN) --def $(HANDOFF_DEF) \
  --tolerance $(MODEL_COMPARE_TOLERANCE)

handoff-model-compare: $(SIGNOFF_COMPARE_RUN)/report.json $(MODEL_COMPARE_SESSIONS)
	$(MODEL_COMPARE) $(foreach corner,$(MODEL_COMPARE_CORNERS),$(call model-reading,$(corner),$(call model-lib,$(corner)),\
	  $(MODEL_COMPARE_DIR)/func_$(corner))) --out $(MODEL_COMPARE_DIR)/report.txt

# The comparison on the fast model with every delay of its arcs at 90%, which
# it must refuse: the clock to output arcs read more setup slack.
MODEL_COMPARE_FAULTS = $(MODEL_COMPARE_DIR)/faults

handoff-model-compare-faults: $(SIGNOFF_COMPARE_RUN)/report.json $(MODEL_COMPARE_DIR)/top_ff.v \
    $(MODEL_COMPARE_DIR)/flat_func_ff.arrivals flow/handoff_model_timing.tcl
	@rm -rf $(MODEL_COMPARE_FAULTS) && mkdir -p $(MODEL_COMPARE_FAULTS)
	awk '/^ *cell_(rise|fall) *\(/ { scaled = 1 } scaled && /values *\(/ { inside = 1 } \
	  inside { rest = $$0; out = ""; while (match(rest, /-?[0-9]+(\.[0-9]+)?(e-?[0-9]+)?/)) { \
	    out = out substr(rest, 1, RSTART - 1) sprintf("%.6g", substr(rest, RSTART, RLENGTH) * 0.9); \
	    rest = substr(rest, RSTART + RLENGTH) } $$0 = out rest } \
	  inside && /\)/ && !/\\$$/ { inside = 0; scaled = 0 } { print }' $(call model-lib,ff) > $(MODEL_COMPARE_FAULTS)/scaled_ff.lib
	@! cmp -s $(MODEL_COMPARE_FAULTS)/scaled_ff.lib $(call model-lib,ff)
	$(call model-session,ff,$(MODEL_COMPARE_FAULTS)/scaled_ff.lib,$(MODEL_COMPARE_FAULTS)/scaled)
	@if $(MODEL_COMPARE) $(call model-reading,ff,$(MODEL_COMPARE_FAULTS)/scaled_ff.lib,$(MODEL_COMPARE_FAULTS)/scaled) \
	    --out $(MODEL_COMPARE_FAULTS)/report.txt > /dev/null; then \
	  echo "handoff-model-compare-faults: delays at 90% were accepted"; exit 1; fi; \
	grep -q '^FAULT .*reads .* more than the sign-off' $(MODEL_COMPARE_FAULTS)/report.txt || \
	  { echo "handoff-model-compare-faults: refused for another reason: $$(grep -m1 '^FAULT' $(MODEL_COMPARE_FAULTS)/report.txt)"; exit 1; }; \
	echo "handoff-model-compare-faults: delays at 90% refused: $$(grep -m1 '^FAULT' $(MODEL_COMPARE_FAULTS)/report.txt)"

# ADC data slack
# The sign-off's table gives the worst path into each capture flop, and that
# path starts at the capture unit's reset register, so the ADC's own data
# paths are reported here. One router session a corner times them on the
# final database with its parasitics and the functional constraints.
ADC_DOUT_DIR     ?= $(BUILD)/adc_dout
ADC_DOUT_CORNERS := ss ff
ADC_DOUT_PARTS    = $(foreach corner,$(ADC_DOUT_CORNERS),$(ADC_DOUT_DIR)/dout_$(corner).txt)

$(ADC_DOUT_DIR)/dout_%.txt: $(LAYOUT_DIR)/$(LAYOUT_DB) $(LAYOUT_DIR)/final.spef flow/adc_dout_slack.tcl \
    views/rx_adc.lef views/rx_adc_%.lib $(HANDOFF_SOURCE_SDCS)
	$(call run-router-script,$(ADC_DOUT_DIR)/dout_$*.log,flow/adc_dout_slack.tcl,DOUT_CORNER=$* \
	  DOUT_DB=$(LAYOUT_DIR)/$(LAYOUT_DB) DOUT_SPEF=$(LAYOUT_DIR)/final.spef DOUT_SDC=$(HANDOFF_SDC_DIR)/$(TOP)_func.sdc \
	  ADC_LEF=views/rx_adc.lef ADC_LIB=views/rx_adc_$*.lib DOUT_REPORT=$@)
	@test -s $@

adc-dout-slack: $(ADC_DOUT_PARTS)
	cat $(ADC_DOUT_PARTS) > $(ADC_DOUT_DIR)/adc_dout_slack.rpt
	@grep -h '^worst' $(ADC_DOUT_PARTS)

# Memory views for sign-off
# Run-time copies of the kit's memory Liberty without internal power, since
# the specification's figure for each memory is added by the sign-off.
MACRO_VIEW_NAMES := fakeregfile_32x46 fakeregfile_128x64 fakeram7_64x256
MACRO_VIEWS := $(foreach name,$(MACRO_VIEW_NAMES),$(BUILD)/views/$(name).lib)

macro-views: $(MACRO_VIEWS)

$(BUILD)/views/%.lib: scripts/macro_views.py
	$(PYTHON) scripts/macro_views.py --kit-lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/$*.lib --out $@

# Steps of ci and signoff
# Every step runs, the summary names those that failed, and the target fails
# if any did. Steps call make through SUBMAKE, which names no variable MAKE
# when the recipe expands, so that make -n prints the steps instead of
# running them.
SUBMAKE := $(MAKE) --no-print-directory

define steps-begin
passed=0; failed=0; failures=""; \
step() { name=$$1; shift; echo "== $$name"; start=$$(date +%s); \
  if "$$@"; then passed=$$((passed+1)); result=passed; else failed=$$((failed+1)); failures="$$failures $$name"; result=failed; fi; \
  echo "-- $$name $$result in $$(( $$(date +%s) - start )) s"; }
endef

define steps-end
[ -z "$$failures" ] || echo "failed:$$failures"; \
echo "$$passed passed, $$failed failed"; \
[ $$failed -eq 0 ]
endef

# Continuous integration
# Both configurations build side by side, each on half of the CPUs, and each
# step list is that of ci-one below.
CPU_HALVES = $(shell $(PYTHON) -c 'import sys; cpus = [n for part in sys.argv[1].split(",") for n in range(int(part.split("-")[0]), int(part.split("-")[-1]) + 1)]; half = (len(cpus) + 1) // 2; print(",".join(map(str, cpus[:half])), ",".join(map(str, cpus[half:])))' "$(CPUS)")
CI_DIR := build/ci-both

# Free space
# Both configurations' builds took 5 GB in CI. A full disk stops a stage
# with a write error deep in its log, so the run is refused up front.
CI_MIN_FREE_GB ?= 10

ci:
	@mkdir -p $(CI_DIR)
	@free=$$(df -Pk $(CI_DIR) | awk 'NR == 2 { print int($$4 / 1048576) }'); \
	echo "== $$free GB free for the build"; \
	[ "$$free" -ge $(CI_MIN_FREE_GB) ] || { echo "ci: $$free GB free for the build, and both configurations need $(CI_MIN_FREE_GB) GB"; exit 1; }
	@set -- $(CPU_HALVES); [ -n "$$2" ] || { echo "ci: two configurations need two CPUs at least"; exit 1; }; \
	start=$$(date +%s); \
	echo "== nahanni_adp on CPUs $$1, nahanni_adp_t16 on CPUs $$2"; \
	$(SUBMAKE) ci-one CONFIG=nahanni_adp CPUS=$$1 > $(CI_DIR)/nahanni_adp.log 2>&1 & block=$$!; \
	$(SUBMAKE) ci-one CONFIG=nahanni_adp_t16 CPUS=$$2 > $(CI_DIR)/nahanni_adp_t16.log 2>&1 & derivative=$$!; \
	wait $$block; block_status=$$?; wait $$derivative; derivative_status=$$?; \
	for config in nahanni_adp nahanni_adp_t16; do \
	  echo "== $$config"; grep -E '^(-- |failed:|[0-9]+ passed)' $(CI_DIR)/$$config.log; \
	done; \
	echo "ci: both configurations in $$(( $$(date +%s) - start )) s"; \
	[ $$block_status -eq 0 ] && [ $$derivative_status -eq 0 ]

ci-one:
	@$(steps-begin); \
	step views $(SUBMAKE) macro-views; \
	step design $(SIGNOFF_RUN) --only lock,design,bench --out $(BUILD)/ci/so-design; \
	case " $$failures " in \
	  *" design "*) echo "== coverage, mutants: not run, since the bench did not pass"; \
	    failed=$$((failed+2)); failures="$$failures coverage mutants";; \
	  *) step coverage $(SIGNOFF_RUN) --only coverage --out $(BUILD)/ci/so-coverage; \
	    step mutants $(SIGNOFF_RUN) --only mutants --out $(BUILD)/ci/so-mutants;; \
	esac; \
	step fourstate $(SUBMAKE) fourstate; \
	step synthesis $(SUBMAKE) synth; \
	step floorplan-refuses-other $(SUBMAKE) floorplan-refuses-other; \
	if $(SUBMAKE) -n $(FLOW_CI_TARGET) > /dev/null 2>&1; then \
	  step layout $(SUBMAKE) $(FLOW_CI_TARGET); \
	else \
	  echo "== layout: the layout flow provides no '$(FLOW_CI_TARGET)' target, so it was not run"; \
	  failed=$$((failed+1)); failures="$$failures layout"; \
	fi; \
	case " $$failures " in \
	  *" layout "*) echo "== layout-gate: not run, since the layout did not finish"; \
	    failed=$$((failed+1)); failures="$$failures layout-gate";; \
	  *) step layout-gate $(SUBMAKE) layout-gate;; \
	esac; \
	step layout-gate-cases $(SUBMAKE) layout-gate-cases; \
	step equivalence $(SUBMAKE) equiv; \
	case " $$failures " in \
	  *" layout "*) echo "== gds: not run, since the layout did not finish"; \
	    failed=$$((failed+1)); failures="$$failures gds";; \
	  *) step gds $(SUBMAKE) gds;; \
	esac; \
	if [ -f $(PLACED_DEF) ]; then early=$(PLACED_DEF); else early=$(SYN_DIR)/$(TOP).v; fi; \
	step early $(SIGNOFF_RUN) --early $$early --out $(BUILD)/ci/so-early; \
	if $(SUBMAKE) -n check-floorplan > /dev/null 2>&1; then \
	  step floorplan $(SUBMAKE) check-floorplan; \
	else \
	  echo "== floorplan: the layout flow provides no 'check-floorplan' target, so it was not run"; \
	  failed=$$((failed+1)); failures="$$failures floorplan"; \
	fi; \
	step xcheck $(SUBMAKE) xcheck; \
	case " $$failures " in \
	  *" layout "*) echo "== xcheck-routed: not run, since the layout did not finish"; \
	    failed=$$((failed+1)); failures="$$failures xcheck-routed";; \
	  *) step xcheck-routed $(SUBMAKE) xcheck-routed;; \
	esac; \
	step error-lag $(SUBMAKE) error-lag; \
	step select-bounds $(SUBMAKE) select-bounds; \
	step bridge-reset $(SUBMAKE) bridge-reset; \
	$(steps-end)

# Whole sign-off from a clean build, with the hand-off views and the
# project's own checks
# A release runs it with SIGNOFF_FLAGS=--release.
SIGNOFF_FLAGS ?=
OWN_CHECKS += gate-report adc-dout-slack xcheck xcheck-routed fourstate error-lag select-bounds bridge-reset
OWN_CHECKS += handoff-check handoff-check-faults

SIGNOFF_CLEAN = rm -rf $(BUILD)/syn $(BUILD)/pnr $(BUILD)/equiv $(BUILD)/xcheck $(HANDOFF_DIR)

define signoff-input-steps
step views $(SUBMAKE) macro-views; \
step synthesis $(SUBMAKE) synth; \
step layout $(SUBMAKE) $(FLOW_SIGNOFF_TARGET); \
step equivalence $(SUBMAKE) equiv; \
step handoff $(SUBMAKE) handoff; \
for check in $(OWN_CHECKS); do step $$check $(SUBMAKE) $$check; done
endef

# The flow's hold and the hand-off's port paths are held to the sign-off's
# own run, so they follow the command.
SIGNOFF_OUT = build/signoff/$(CONFIG)

define signoff-command-steps
step signoff $(SIGNOFF_RUN) $(SIGNOFF_FLAGS); \
step hold-compare $(SUBMAKE) hold-compare HOLD_COMPARE_RUN=$(SIGNOFF_OUT); \
step handoff-signoff-compare $(SUBMAKE) handoff-signoff-compare SIGNOFF_COMPARE_RUN=$(SIGNOFF_OUT); \
step handoff-signoff-compare-faults $(SUBMAKE) handoff-signoff-compare-faults SIGNOFF_COMPARE_RUN=$(SIGNOFF_OUT); \
step handoff-model-compare $(SUBMAKE) handoff-model-compare SIGNOFF_COMPARE_RUN=$(SIGNOFF_OUT); \
step handoff-model-compare-faults $(SUBMAKE) handoff-model-compare-faults SIGNOFF_COMPARE_RUN=$(SIGNOFF_OUT)
endef

signoff:
	$(SIGNOFF_CLEAN)
	@$(steps-begin); $(signoff-input-steps); $(signoff-command-steps); $(steps-end)

signoff-inputs:
	$(SIGNOFF_CLEAN)
	@$(steps-begin); $(signoff-input-steps); $(steps-end)

signoff-command:
	@$(steps-begin); $(signoff-command-steps); $(steps-end)

# Release rebuilds
# Each release is built from its own commit's tree, extracted into a folder of
# its own, with that tree's Makefile and target, and its final DEF and netlist
# must equal the hashes of its release run. The build gets only the variables
# that make found in its environment, because those that this Makefile
# exports would override the release's own settings.
RELEASE_TABLE := tests/cases/releases.csv
RELEASE_DIR   := $(BUILD)/releases
RELEASES      ?=
# The list is taken in the make that the user started and handed down, since
# in a make under it the flow's exports arrive as its environment too.
ifeq ($(MAKELEVEL),0)
STARTING_ENVIRONMENT := $(filter-out MAKE% MFLAGS PWD OLDPWD _,$(foreach name,$(.VARIABLES),$(if $(filter environment%,$(origin $(name))),$(name))))
export STARTING_ENVIRONMENT
endif

releases:
	$(PYTHON) scripts/rebuild_releases.py --table $(RELEASE_TABLE) --work $(RELEASE_DIR) --cpus $(CPUS) \
	  --environment "$(STARTING_ENVIRONMENT)" $(if $(RELEASES),--only $(RELEASES))

# Both configurations' final layouts, for the release table
final-all:
	$(SUBMAKE) CONFIG=nahanni_adp final
	$(SUBMAKE) CONFIG=nahanni_adp_t16 final

# The head against the last release
# The head must build the final DEF and netlist of the release named here,
# byte for byte, in every configuration that the release table lists for it.
# The release table gets a release's rows after its release run.
SAME_AS_RELEASE := 3.2

same-as-release:
	$(SUBMAKE) final-all
	$(PYTHON) scripts/rebuild_releases.py --table $(RELEASE_TABLE) --work $(RELEASE_DIR) --cpus $(CPUS) \
	  --environment "" --built-here --only $(SAME_AS_RELEASE)

# Release build
# The earlier releases are rebuilt from their commits while both
# configurations build their layouts, hand-off views and own checks side by
# side, each on a third of the CPUs. Each configuration's whole sign-off runs
# with the release bars as soon as its own inputs are ready, one sign-off at
# a time: the derivative's first, since its inputs finish first. The merge
# check of both hand-off GDS files runs once both are written.
CPU_THIRDS = $(shell $(PYTHON) -c 'import sys; cpus = [n for part in sys.argv[1].split(",") for n in range(int(part.split("-")[0]), int(part.split("-")[-1]) + 1)]; size = -(-len(cpus) // 3); print(" ".join(",".join(map(str, cpus[i:i + size])) for i in range(0, len(cpus), size)))' "$(CPUS)")
RELEASE_LOG := build/release
RELEASE_LOGS = releases nahanni_adp_t16.inputs nahanni_adp_t16.signoff nahanni_adp.inputs merge nahanni_adp.signoff

release:
	@mkdir -p $(RELEASE_LOG)
	@set -- $(CPU_THIRDS); [ -n "$$3" ] || { echo "release: three CPUs at least"; exit 1; }; \
	start=$$(date +%s); status=0; \
	echo "== releases on CPUs $$1, nahanni_adp on CPUs $$2, nahanni_adp_t16 on CPUs $$3"; \
	$(SUBMAKE) releases CPUS=$$1 > $(RELEASE_LOG)/releases.log 2>&1 & releases=$$!; \
	$(SUBMAKE) signoff-inputs CONFIG=nahanni_adp CPUS=$$2 > $(RELEASE_LOG)/nahanni_adp.inputs.log 2>&1 & block=$$!; \
	$(SUBMAKE) signoff-inputs CONFIG=nahanni_adp_t16 CPUS=$$3 > $(RELEASE_LOG)/nahanni_adp_t16.inputs.log 2>&1 || status=1; \
	echo "release: nahanni_adp_t16 inputs at $$(( $$(date +%s) - start )) s"; \
	$(SUBMAKE) signoff-command CONFIG=nahanni_adp_t16 SIGNOFF_FLAGS=--release \
	  > $(RELEASE_LOG)/nahanni_adp_t16.signoff.log 2>&1 || status=1; \
	echo "release: nahanni_adp_t16 signed off at $$(( $$(date +%s) - start )) s"; \
	wait $$block || status=1; \
	echo "release: nahanni_adp inputs at $$(( $$(date +%s) - start )) s"; \
	{ $(SUBMAKE) handoff-merge-check && $(SUBMAKE) handoff-merge-check-faults; } > $(RELEASE_LOG)/merge.log 2>&1 || status=1; \
	$(SUBMAKE) signoff-command CONFIG=nahanni_adp SIGNOFF_FLAGS=--release \
	  > $(RELEASE_LOG)/nahanni_adp.signoff.log 2>&1 || status=1; \
	echo "release: nahanni_adp signed off at $$(( $$(date +%s) - start )) s"; \
	wait $$releases || status=1; \
	for log in $(RELEASE_LOGS); do \
	  echo "== $$log"; grep -E '^(-- |failed:|[0-9]+ passed|release |releases: |SIGNOFF |merge|handoff-merge)' $(RELEASE_LOG)/$$log.log; \
	done; \
	echo "release: in $$(( $$(date +%s) - start )) s"; \
	[ $$status -eq 0 ]

clean:
	rm -rf $(BUILD)/syn $(BUILD)/equiv $(BUILD)/ci $(BUILD)/xcheck $(HANDOFF_DIR)

FORCE:
