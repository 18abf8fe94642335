# Release 1.1: the apb_pslverr ECO on release 1.0's routed layout
#
# rtl/, tb/ and constraints/ stay as release 1.0 built them, so that make
# signoff still rebuilds release 1.0 byte for byte. The change is a set of
# patches in eco/patches, applied in name order to a copy in $(ECO_SRC).

ECO_DIR      := $(BUILD)/eco
ECO_SRC      := $(ECO_DIR)/src
ECO_SYN_DIR  := $(ECO_DIR)/syn
ECO_PNR_DIR  := $(ECO_DIR)/pnr
ECO_HANDOFF  := $(ECO_DIR)/handoff
ECO_PATCHES  := $(sort $(wildcard eco/patches/*.patch))
ECO_COPIED   := rtl tb constraints
ECO_RTL      := $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_SDC      := $(ECO_SRC)/constraints/$(TOP)_func.sdc
ECO_SDC_FILES := $(addprefix $(ECO_SRC)/,$(SDC_FILES))
ECO_SIGNOFF  := signoff/$(TOP)_eco.toml
ECO_SIGNOFF_RUN = taskset -c $(CPUS) signoff run $(ECO_SIGNOFF) -j $(JOBS)

# Release 1.0's routed database, where the ECO starts
ECO_START_DIR ?= $(PNR_DIR)

.PHONY: eco-src eco-synth eco-layout eco-gds eco-equiv eco-layout-gate eco-xcheck eco-error-lag eco-check-layout
.PHONY: eco-scan-shift eco-bench eco-mutants eco-handoff eco-handoff-check eco-adc-dout-slack eco-signoff

# The patched copy. Each build starts from the frozen files and applies every
# patch; a patch that does not apply exactly stops the build. Files whose
# content is unchanged keep their dates.
eco-src:
	@rm -rf $(ECO_SRC).new && mkdir -p $(ECO_SRC).new
	@cp -r $(ECO_COPIED) $(ECO_SRC).new/
	@for patch in $(ECO_PATCHES); do \
	  echo "eco-src: $$patch"; \
	  patch --batch --fuzz=0 --no-backup-if-mismatch -s -p1 -d $(ECO_SRC).new < $$patch || exit 1; \
	done
	@mkdir -p $(ECO_SRC)
	@cd $(ECO_SRC).new && find . -type f | sort | while read -r file; do \
	  if ! cmp -s "$$file" "../src/$$file"; then mkdir -p "../src/$$(dirname "$$file")" && cp "$$file" "../src/$$file"; fi; \
	done
	@cd $(ECO_SRC) && find . -type f | sort | while read -r file; do \
	  [ -f "../src.new/$$file" ] || rm -f "$$file"; \
	done
	@rm -rf $(ECO_SRC).new

# Synthesis of the patched copy, with the same script and settings as the
# release
eco-synth: eco-src
	$(SUBMAKE) synth SYN_DIR=$(ECO_SYN_DIR) SYNTH_FILES="$(ECO_RTL)" FUNC_SDC=$(ECO_SDC) \
	  SDC_FILES="$(ECO_SDC_FILES)"

# The ECO stage on release 1.0's routed database. It needs only that database
# and the patched constraints: the netlist change is made by query on the
# database, and the equivalence proofs below tie it to the patched RTL.
ECO_LAYOUT_INPUTS = $(COMMON_INPUTS) $(ECO_START_DIR)/5_eco.odb $(ECO_START_DIR)/final.spef \
  $(FLOW_DIR)/modes.tcl eco/layout.tcl $(PNR_HOOKS)

$(ECO_PNR_DIR)/6_apb_eco.odb: $(call hashes,$(ECO_LAYOUT_INPUTS)) $(ECO_PNR_DIR)/sdc.sha256
	@mkdir -p $(ECO_PNR_DIR)/logs $(ECO_PNR_DIR)/reports
	rm -f $(ECO_PNR_DIR)/final.def $(ECO_PNR_DIR)/final.v $(ECO_PNR_DIR)/reports/6_apb_eco.summary
	PNR_DIR=$(ECO_PNR_DIR) ECO_START_DB=$(ECO_START_DIR)/5_eco.odb ECO_START_SPEF=$(ECO_START_DIR)/final.spef ECO_OUT_DIR=$(ECO_PNR_DIR) \
	  FLOW_SDC=$(ECO_SDC) FLOW_SHIFT_SDC=$(ECO_SRC)/constraints/$(TOP)_shift.sdc \
	  $(PNR) -log $(ECO_PNR_DIR)/logs/6_apb_eco.log eco/layout.tcl

$(ECO_PNR_DIR)/sdc.sha256: eco-src
	$(call content-stamp,$(ECO_SDC_FILES),)

$(ECO_PNR_DIR)/final.def $(ECO_PNR_DIR)/final.v $(ECO_PNR_DIR)/final.spef $(ECO_PNR_DIR)/reports/6_apb_eco.summary: \
    $(ECO_PNR_DIR)/6_apb_eco.odb

$(ECO_PNR_DIR)/final.gds: $(ECO_PNR_DIR)/final.def $(FLOW_DIR)/gds.py $(ADC_LEF)
	QT_QPA_PLATFORM=offscreen $(KLAYOUT) -zz -r $(FLOW_DIR)/gds.py \
	  -rd def_file=$(ECO_PNR_DIR)/final.def -rd out=$@ -rd adc_lef=$(ADC_LEF) \
	  -rd platform=$(PLATFORM_DIR) > $(ECO_PNR_DIR)/logs/6_gds.log 2>&1 || { tail -20 $(ECO_PNR_DIR)/logs/6_gds.log; exit 1; }

$(ECO_PNR_DIR)/edge_pins.csv: $(ECO_PNR_DIR)/final.def scripts/pinmap.py
	$(FLOW_PYTHON) scripts/pinmap.py --def $(ECO_PNR_DIR)/final.def --out $@

eco-layout: eco-src $(ECO_PNR_DIR)/6_apb_eco.odb
eco-gds: eco-layout $(ECO_PNR_DIR)/final.gds $(ECO_PNR_DIR)/edge_pins.csv

# The layout gate on the ECO stage's summary
eco-layout-gate: $(ECO_PNR_DIR)/reports/6_apb_eco.summary
	$(LAYOUT_GATE) --summary $< --pending signoff/pending

# The ECO's netlist against the patched RTL, and the patched synthesis
# against the patched RTL, with the release's proof settings
eco-equiv: eco-synth $(ECO_PNR_DIR)/final.v
	$(SUBMAKE) equiv SYN_DIR=$(ECO_SYN_DIR) SYNTH_FILES="$(ECO_RTL)" ROUTED_NETLIST=$(ECO_PNR_DIR)/final.v \
	  EQUIV_DIR=$(realpath $(BUILD))/eco/equiv

# The release's own checks, on the patched copy and the ECO's layout
eco-xcheck: eco-synth $(ECO_PNR_DIR)/final.v
	$(SUBMAKE) xcheck SYN_DIR=$(ECO_SYN_DIR) RTL_FILES="$(ECO_RTL)" XCHECK_DIR=$(ECO_DIR)/xcheck
	$(XCHECK) --design $(ECO_SRC)/rtl/adp_pkg.sv --design $(ECO_PNR_DIR)/final.v --flavours L,SL \
	  --work $(ECO_DIR)/xcheck/routed

eco-error-lag: eco-src
	$(SUBMAKE) error-lag RTL_FILES="$(ECO_RTL)" ERROR_LAG_DIR=$(ECO_DIR)/error_lag

eco-check-layout: $(ECO_PNR_DIR)/final.def
	$(CHECK_FLOORPLAN) --def $(ECO_PNR_DIR)/final.def --routed

eco-scan-shift: $(ECO_PNR_DIR)/final.v
	$(FLOW_PYTHON) scripts/scan_shift.py --netlist $(ECO_PNR_DIR)/final.v --chains $(ECO_START_DIR)/scan_chains.txt \
	  $(foreach model,fakeregfile_32x46 fakeregfile_128x64 fakeram7_64x256 rx_adc,--models models/$(model).sv) \
	  --cells $(PLATFORM_DIR)/verilog/stdcell --work $(ECO_PNR_DIR)/scan_shift --simulator "$(SCAN_SIM)"

# The patched bench and its mutants, as CI runs them
eco-bench: eco-src
	$(ECO_SIGNOFF_RUN) --only lock,design,bench --out $(BUILD)/ci/so-eco-bench

eco-mutants: eco-src
	$(ECO_SIGNOFF_RUN) --only mutants --out $(BUILD)/ci/so-eco-mutants

# Hand-off from the ECO's database
ECO_HANDOFF_VARS = LAYOUT_DIR=$(ECO_PNR_DIR) LAYOUT_DB=6_apb_eco.odb HANDOFF_DIR=$(ECO_HANDOFF) \
  HANDOFF_SDC_DIR=$(ECO_SRC)/constraints HANDOFF_SDC_WARNINGS=tests/cases/handoff_sdc_warnings_eco.txt

eco-handoff: eco-gds
	$(SUBMAKE) handoff $(ECO_HANDOFF_VARS)

eco-handoff-check: eco-gds
	$(SUBMAKE) handoff-check handoff-check-faults $(ECO_HANDOFF_VARS)

# The ADC's data paths on the ECO's database
eco-adc-dout-slack: eco-layout
	$(SUBMAKE) adc-dout-slack $(ECO_HANDOFF_VARS) ADC_DOUT_DIR=$(ECO_DIR)/adc_dout

# The ECO's build and its whole sign-off, on release 1.0's layout as make
# signoff leaves it
ECO_OWN_CHECKS = eco-equiv eco-layout-gate eco-check-layout eco-scan-shift eco-xcheck eco-error-lag eco-adc-dout-slack \
  eco-handoff-check

eco-signoff:
	rm -rf $(ECO_DIR)
	@$(steps-begin); \
	step eco-src $(SUBMAKE) eco-src; \
	step eco-synthesis $(SUBMAKE) eco-synth; \
	step eco-layout $(SUBMAKE) eco-gds; \
	step eco-handoff $(SUBMAKE) eco-handoff; \
	for check in $(ECO_OWN_CHECKS); do step $$check $(SUBMAKE) $$check; done; \
	step eco-sign-off $(ECO_SIGNOFF_RUN); \
	$(steps-end)
