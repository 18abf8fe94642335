# Metal-only check of an ECO layout against the layout it started from

BUILD        ?= build
PYTHON       ?= python3
KLAYOUT      ?= klayout
ADC_LEF      ?= views/rx_adc.lef
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
KIT_MACROS   ?= fakeregfile_32x46 fakeregfile_128x64 fakeram7_64x256

METAL_START_DIR ?= $(BUILD)/pnr
METAL_ECO_DIR   ?= $(BUILD)/eco/pnr
METAL_DIR       ?= $(BUILD)/metal_only
METAL_REPORT    ?= $(METAL_DIR)/report.txt
METAL_FAULT_DIR ?= $(METAL_DIR)/faults
# File of the nets that the ECO is to change, one a line; empty lists them only
METAL_NETS      ?=
METAL_CPUS      ?= $(CPUS)

METAL_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,$(KIT_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef) $(ADC_LEF)
METAL_TASKSET = $(if $(METAL_CPUS),taskset -c $(METAL_CPUS))
METAL_CHECK = $(METAL_TASKSET) $(PYTHON) scripts/metal_only_check.py \
  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt $(patsubst %,--lef %,$(METAL_LEFS)) \
  --start-def $(METAL_START_DIR)/final.def --start-gds $(METAL_START_DIR)/final.gds

.PHONY: metal-only-check metal-only-check-faults

# The layouts are named by folder and never made here, so that the check
# cannot start the layout flow.
metal-only-check:
	@mkdir -p $(dir $(METAL_REPORT))
	$(METAL_CHECK) --def $(METAL_ECO_DIR)/final.def --gds $(METAL_ECO_DIR)/final.gds \
	  $(if $(METAL_NETS),--expect-nets $(METAL_NETS)) --out $(METAL_REPORT)

# Fault cases
# Each case is the start's DEF with one change and a GDS written from it by
# the flow's own GDS step. move and add must be refused, with the changed
# instances named in the DEF's and the GDS's instance comparisons. reroute
# lengthens one signal net's M2 wire and rewire moves one spare input onto a
# new net, and both must pass with their nets listed (rewire's as stated).
define metal-fault-case
	@mkdir -p $(METAL_FAULT_DIR)/$(1)
	$(METAL_TASKSET) $(PYTHON) scripts/metal_only_faults.py --fault $(1) --def $(METAL_START_DIR)/final.def \
	  --out $(METAL_FAULT_DIR)/$(1)/final.def --name-out $(METAL_FAULT_DIR)/$(1)/changed.txt
	QT_QPA_PLATFORM=offscreen $(METAL_TASKSET) $(KLAYOUT) -zz -r flow/gds.py \
	  -rd def_file=$(METAL_FAULT_DIR)/$(1)/final.def -rd out=$(METAL_FAULT_DIR)/$(1)/final.gds \
	  -rd adc_lef=$(ADC_LEF) -rd platform=$(PLATFORM_DIR) > $(METAL_FAULT_DIR)/$(1)/gds.log 2>&1
	$(METAL_CHECK) --def $(METAL_FAULT_DIR)/$(1)/final.def --gds $(METAL_FAULT_DIR)/$(1)/final.gds $(3) \
	  --out $(METAL_FAULT_DIR)/$(1)/report.txt > $(METAL_FAULT_DIR)/$(1)/check.log 2>&1; \
	  echo $$? > $(METAL_FAULT_DIR)/$(1)/status
	@report=$(METAL_FAULT_DIR)/$(1)/report.txt; status=$$(cat $(METAL_FAULT_DIR)/$(1)/status); \
	names=$$(cat $(METAL_FAULT_DIR)/$(1)/changed.txt); \
	for name in $$names; do \
	  if [ $(2) = refused ]; then \
	    grep '^FAULT def instances:' $$report | grep -qF "$$name" && \
	    grep '^FAULT gds references:' $$report | grep -qF "$$name" && [ $$status = 1 ]; \
	  else \
	    grep -qE "^  (routing differs:|added|changed) $$name:?( |$$)" $$report && [ $$status = 0 ]; \
	  fi || { echo "metal-only-check-faults: $(1) not $(2) (exit $$status, $$name)"; \
	          grep -E '^(FAULT|CANNOT)' $$report; exit 1; }; \
	done; \
	echo "metal-only-check-faults: $(1) $(2) (exit $$status), naming" $$names
endef

metal-only-check-faults:
	$(call metal-fault-case,move,refused)
	$(call metal-fault-case,add,refused)
	$(call metal-fault-case,reroute,passed)
	$(call metal-fault-case,rewire,passed,--expect-nets $(METAL_FAULT_DIR)/rewire/changed.txt)
