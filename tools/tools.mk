# Synthesis and equivalence commands behind the Makefile's stages

SYNTH_THREADS ?= 4
SYNTH_CPUS    ?= $(CPUS)
EQUIV_THREADS ?= 4
EQUIV_CPUS    ?= $(SYNTH_CPUS)
EQUIV_WALL_S  ?= 1800
SYNTH_GATE_MIN_BITS ?= 4
SYNTH_GATE_MAX_BITS ?= 64

SYNTH_TOOL_VERSION := $(shell gatesyn --version 2>/dev/null | head -1)
EQUIV_TOOL_VERSION := $(shell eqcheck --version 2>/dev/null | head -1)

# Cell libraries at the slow corner, in the order synthesis reads them
KIT_LIB_DIR  := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SS_CELL_LIBS := $(foreach vt,RVT LVT SLVT,$(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(KIT_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_211120.lib.gz $(KIT_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_220122.lib.gz))) \
                $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib

# A routed netlist also holds flops of the other flavours, and cells with no
# logic (taps, fill and decaps), which the equivalence job drops.
EQUIV_LIBS    = $(SS_CELL_LIBS) $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib
PHYSICAL_ONLY = $(foreach vt,R L SL,$(foreach cell,DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10 FILLER FILLERxp5 TAPCELL,$(cell)_ASAP7_75t_$(vt)))

SYNTH_SETTINGS = $(SYNTH_TOOL_VERSION) threads=$(SYNTH_THREADS) blackboxes=$(SYNTH_BLACKBOXES) gate_bits=$(SYNTH_GATE_MIN_BITS):$(SYNTH_GATE_MAX_BITS)$(if $(DEFINES), defines=$(DEFINES))

# The design file's defines, as the RTL reader takes them
SYNTH_DEFINE_ARGS = $(addprefix +define+,$(DEFINES))

# Synthesis of $(TOP) into $(SYN_DIR)
define run-synthesis
	@rm -rf $(SYN_DIR)/stages $(SYN_DIR)/reports
	@mkdir -p $(SYN_DIR)
	SYNTH_TOP=$(TOP) SYNTH_DIR=$(SYN_DIR) SYNTH_SDC=$(FUNC_SDC) \
	SYNTH_MACRO_LIBS="$(MACRO_LIBS_SS)" SYNTH_BLACKBOXES="$(SYNTH_BLACKBOXES)" \
	SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_GATE_MIN_BITS=$(SYNTH_GATE_MIN_BITS) SYNTH_GATE_MAX_BITS=$(SYNTH_GATE_MAX_BITS) \
	taskset -c $(SYNTH_CPUS) gatesyn tools/synth.tcl $(SYNTH_DEFINE_ARGS) $(SYNTH_FILES) > $(SYN_DIR)/synth.log 2>&1 \
	  || { tail -30 $(SYN_DIR)/synth.log; exit 1; }
	@grep -E "^(cells|registers|area|worst slack|total negative slack) " $(SYN_DIR)/reports/results.txt
endef

# Equivalence of netlist $(1) with the RTL, or with the RTL files $(3) and the
# hints of the synthesis in $(4) where given. The checker refuses linked paths
# and inputs in its own folder, so it runs in the real build folder with its
# inputs one level below. A netlist with stitched chains is compared with scan
# held off and scan_out taken off both sides. The RTL reads a few arrays past
# their end, where it gives x, so an x of the RTL may match any value.
EQUIV_DIR = $(realpath $(BUILD))/equiv
comma := ,
empty :=
space := $(empty) $(empty)

define run-equivalence
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	gatesyn ref --top $(TOP) $(foreach lib,$(SS_CELL_LIBS) $(MACRO_LIBS_SS),--lib $(lib)) \
	  $(if $(2),--remove-port scan_out) -o $(EQUIV_DIR)/in/ref.v --findings $(EQUIV_DIR)/in/findings.txt \
	  $(SYNTH_DEFINE_ARGS) $(or $(3),$(SYNTH_FILES)) > $(EQUIV_DIR)/ref.log 2>&1 || { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }
	$(if $(2),$(PYTHON) tools/drop_output.py $(1) $(EQUIV_DIR)/in/net.v scan_out,cp $(1) $(EQUIV_DIR)/in/net.v)
	cp -r $(or $(4),$(SYN_DIR))/stages $(EQUIV_DIR)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: $(TOP)"; \
	  echo "verilog_design2_top: $(TOP)"; \
	  echo "liberty_files: [$(subst $(space),$(comma)$(space),$(foreach lib,$(EQUIV_LIBS) $(MACRO_LIBS_SS),'$(abspath $(lib))'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: dont_care"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [clk, axi_clk, apb_clk]"; \
	  echo "reset: {rst_n: 0, axi_rst_n: 0, apb_rst_n: 0}"; \
	  echo "reset_cycles: 8"; \
	  echo "control_rule: off"; \
	  $(if $(2),echo "constants: {scan_en: 0$(comma) test_mode: 0}";) \
	  $(if $(2),echo "ignored_cells: [$(subst $(space),$(comma)$(space),$(strip $(PHYSICAL_ONLY)))]";) \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(EQUIV_THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_WALL_S)"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; } > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && taskset -c $(EQUIV_CPUS) eqcheck --config job.yaml > run.log 2>&1; \
	  status=$$?; tail -5 run.log; exit $$status
endef

# Equivalence of one unit's new RTL with its RTL at an earlier commit, at the
# unit's ports from reset, so that registers may hold other values where
# nothing reads them. $(1): unit, $(2): new files, $(3): earlier files,
# $(4): folder (a real path, with the inputs one level below)
UNIT_EQUIV_LIBS = $(SS_CELL_LIBS) $(MACRO_LIBS_SS)

define run-unit-equivalence
	rm -rf $(4) && mkdir -p $(4)/in
	gatesyn ref --top $(1) $(foreach lib,$(UNIT_EQUIV_LIBS),--lib $(lib)) -o $(4)/in/ref.v $(3) \
	  > $(4)/ref.log 2>&1 || { tail -20 $(4)/ref.log; exit 1; }
	taskset -c $(EQUIV_CPUS) gatesyn --top $(1) $(foreach lib,$(UNIT_EQUIV_LIBS),--lib $(lib)) --threads $(EQUIV_THREADS) \
	  --same-polarity --dont-use 'DFFHQx4*' --stages $(4)/stages -o $(4)/in/net.v $(2) \
	  > $(4)/synth.log 2>&1 || { tail -20 $(4)/synth.log; exit 1; }
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: $(1)"; \
	  echo "verilog_design2_top: $(1)"; \
	  echo "liberty_files: [$(subst $(space),$(comma)$(space),$(foreach lib,$(UNIT_EQUIV_LIBS),'$(abspath $(lib))'))]"; \
	  echo "mode: reset"; \
	  echo "golden_x: dont_care"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [clk]"; \
	  echo "reset: {rst_n: 0}"; \
	  echo "reset_cycles: 2"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['stages']"; \
	  echo "threads: $(EQUIV_THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_WALL_S)"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; } > $(4)/job.yaml
	cd $(4) && taskset -c $(EQUIV_CPUS) eqcheck --config job.yaml > run.log 2>&1; \
	  status=$$?; tail -1 run.log | cut -c1-400; exit $$status
endef
