# Layout flow of nahanni_adp, from the synthesized netlist to GDS

-include tools/pnr.mk

# The layout's folders follow the configuration's build folder and are never
# taken from the environment, where a make of the other configuration (CI
# runs both) would have left its own.
PNR_DIR       := $(BUILD)/pnr
FLOW_DIR      ?= flow
PNR_NETLIST   := $(BUILD)/syn/nahanni_adp.v
FLOW_SDC      ?= constraints/nahanni_adp_func.sdc
FLOW_SHIFT_SDC ?= constraints/nahanni_adp_shift.sdc
ADC_LEF       ?= views/rx_adc.lef
ADC_LIB_SLOW  ?= views/rx_adc_ss.lib
ADC_LIB_FAST  ?= views/rx_adc_ff.lib
ADC_LIB_TYPICAL ?= views/rx_adc_tt.lib
PNR_THREADS   ?= 8
PNR_CPUS      ?= $(CPUS)
FLOW_PYTHON   ?= python3
KLAYOUT       ?= klayout

# Floorplan
# The die is the specification's outline, fixed at RTL freeze from a 62%
# starting utilization, so that every netlist keeps the same outline and pins.
# The configuration gives it, with the west column's share and arrangement:
# stack puts a coefficient memory north and south of a centred ADC, side puts
# both side by side north of an ADC at the column's south end. Until a
# configuration's freeze, DIE_SIZE is empty and the outline is measured.
DIE_SIZE         ?= 240.84 151.74
CORE_UTILIZATION ?= 0.62
CORE_ASPECT      ?= 1.6
CORE_MARGIN      ?= 1.08
WEST_SHARE       ?= 0.245
WEST_COLUMN      ?= stack
ADC_HALO         ?= 4
TAPS             ?= 20

# Scan
SCAN_CHAINS     ?= 24
SCAN_MAX_LENGTH ?= 800

# Placement
PLACE_DENSITY ?= 0.70

# Clock tree
CTS_MAX_SKEW ?= 25
CTS_BUFFERS  ?= BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R
CTS_ROOT     ?= BUFx16f_ASAP7_75t_R
# Leaf clusters: empty keeps the tree builder's own. Clusters of 24 sinks
# within 40 um gave fewer buffers but 1,000 late endpoints after the tree.
CTS_CLUSTER_SIZE     ?=
CTS_CLUSTER_DIAMETER ?= 40

# Repair
HOLD_MARGIN  ?= 5
HOLD_DELAY_CELLS ?= HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
SETUP_MARGIN ?= 0

# ECO on the routed layout
# The sign-off must find every hold path at least SIGNOFF_HOLD_MARGIN inside
# its limit. The flow's timer read hold up to HOLD_TIMER_ALLOWANCE better than
# the sign-off at the worst endpoints (make hold-compare), so the ECO repairs
# hold to the sum of both. The plan derives the two figures.
SIGNOFF_HOLD_MARGIN  ?= 5
HOLD_TIMER_ALLOWANCE ?= 2.5
ECO_HOLD_MARGIN ?= $(shell $(FLOW_PYTHON) -c 'print($(SIGNOFF_HOLD_MARGIN) + $(HOLD_TIMER_ALLOWANCE))')
ECO_ROUNDS ?= 5
ECO_RECOVER_SLACKS ?= 80 40 20
ECO_RECOVER_MARGIN ?= 5
ECO_DELAY_CELLS ?= BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R

export FLOW_DIR PNR_NETLIST FLOW_SDC FLOW_SHIFT_SDC ADC_LEF ADC_LIB_SLOW ADC_LIB_FAST ADC_LIB_TYPICAL PNR_DIR
export SCAN_CHAINS SCAN_MAX_LENGTH PLACE_DENSITY CTS_MAX_SKEW CTS_BUFFERS CTS_ROOT CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER
export HOLD_MARGIN HOLD_DELAY_CELLS SETUP_MARGIN ECO_HOLD_MARGIN ECO_ROUNDS ECO_DELAY_CELLS ECO_RECOVER_SLACKS ECO_RECOVER_MARGIN

PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
             $(PLATFORM_DIR)/lef/fakeram7_64x256.lef

# A stage reruns when the content of one of its inputs changes, not its date:
# each input has a checksum file that is rewritten only when the sum differs.
PNR_HASH = $(PNR_DIR)/hash
hashes = $(patsubst %,$(PNR_HASH)/%.md5,$(1))

$(PNR_HASH)/%.md5: % FORCE
	@mkdir -p $(@D)
	@md5sum $* | cmp -s - $@ || md5sum $* > $@

FORCE:

.PHONY: floorplan place cts route eco gds final floorplan-refuses-other check-floorplan check-layout gate-report layout-gate layout-gate-cases scan-shift pin-map
.PHONY: layout-picture ir-estimate hold-compare FORCE

COMMON_INPUTS = $(FLOW_DIR)/flow.mk $(FLOW_DIR)/libs.tcl $(ADC_LEF) $(ADC_LIB_SLOW) $(ADC_LIB_FAST)

# The configuration's outline settings, rewritten only when they change
FLOORPLAN_SETTINGS = die=$(strip $(DIE_SIZE)) utilization=$(CORE_UTILIZATION) aspect=$(CORE_ASPECT) \
  margin=$(CORE_MARGIN) west_share=$(WEST_SHARE) west_column=$(WEST_COLUMN) adc_halo=$(ADC_HALO) taps=$(TAPS)

$(PNR_DIR)/floorplan.settings: FORCE
	@mkdir -p $(@D)
	@echo '$(FLOORPLAN_SETTINGS)' | cmp -s - $@ || echo '$(FLOORPLAN_SETTINGS)' > $@

FLOORPLAN_INPUTS = $(COMMON_INPUTS) $(PNR_DIR)/floorplan.settings $(PNR_NETLIST) $(FLOW_SDC) $(FLOW_DIR)/floorplan.py \
  $(FLOW_DIR)/floorplan.tcl $(FLOW_DIR)/macros.tcl $(FLOW_DIR)/pdn.tcl $(FLOW_DIR)/scan.tcl \
  $(FLOW_DIR)/bumps.py

# $(1): taps, $(2): folder for the outline, pins and summary
FLOORPLAN_OUTLINE = $(FLOW_PYTHON) $(FLOW_DIR)/floorplan.py --netlist $(PNR_NETLIST) \
  --lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  --lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  --lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(patsubst %,--lef %,$(MACRO_LEFS) $(ADC_LEF)) \
  --utilization $(CORE_UTILIZATION) $(if $(strip $(DIE_SIZE)),--die $(DIE_SIZE)) --aspect $(CORE_ASPECT) \
  --margin $(CORE_MARGIN) --west-share $(WEST_SHARE) --west-column $(WEST_COLUMN) --adc-halo $(ADC_HALO) \
  --taps $(1) --outline $(2)/outline.tcl --pins $(2)/pins.tcl --json $(2)/floorplan.json

$(PNR_DIR)/1_floorplan.odb: $(call hashes,$(FLOORPLAN_INPUTS))
	@mkdir -p $(PNR_DIR)/logs
	$(call FLOORPLAN_OUTLINE,$(TAPS),$(PNR_DIR))
	$(PNR) -log $(PNR_DIR)/logs/1_floorplan.log $(FLOW_DIR)/floorplan.tcl
	$(FLOW_PYTHON) $(FLOW_DIR)/bumps.py --def $(PNR_DIR)/1_floorplan.def --adc-lef $(ADC_LEF) \
	  --out $(PNR_DIR)/power_sources.toml

PLACE_INPUTS = $(COMMON_INPUTS) $(FLOW_SDC) $(PNR_DIR)/1_floorplan.odb $(FLOW_DIR)/place.tcl $(FLOW_DIR)/scan.tcl \
  $(FLOW_DIR)/spares.tcl

$(PNR_DIR)/2_place.odb: $(call hashes,$(PLACE_INPUTS))
	$(PNR) -log $(PNR_DIR)/logs/2_place.log $(FLOW_DIR)/place.tcl

CTS_INPUTS = $(COMMON_INPUTS) $(FLOW_SDC) $(FLOW_SHIFT_SDC) $(FLOW_DIR)/modes.tcl $(PNR_DIR)/2_place.odb \
  $(FLOW_DIR)/cts.tcl

$(PNR_DIR)/3_cts.odb: $(call hashes,$(CTS_INPUTS))
	$(PNR) -log $(PNR_DIR)/logs/3_cts.log $(FLOW_DIR)/cts.tcl

ROUTE_INPUTS = $(COMMON_INPUTS) $(FLOW_SDC) $(FLOW_SHIFT_SDC) $(FLOW_DIR)/modes.tcl $(PNR_DIR)/3_cts.odb \
  $(FLOW_DIR)/route.tcl

# The routing stage's SPEF is kept apart, because the ECO writes final.spef again.
$(PNR_DIR)/4_route.odb: $(call hashes,$(ROUTE_INPUTS))
	$(PNR) -log $(PNR_DIR)/logs/4_route.log $(FLOW_DIR)/route.tcl
	cp $(PNR_DIR)/final.spef $(PNR_DIR)/4_route.spef

ECO_INPUTS = $(COMMON_INPUTS) $(FLOW_SDC) $(FLOW_SHIFT_SDC) $(FLOW_DIR)/modes.tcl $(PNR_DIR)/4_route.odb \
  $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/extract.tcl $(ADC_LIB_TYPICAL) $(PNR_HOOKS)

# The routing stage writes final.def and final.v too. They are removed first,
# so that a failed ECO leaves no final view or summary for a later step.
$(PNR_DIR)/5_eco.odb: $(call hashes,$(ECO_INPUTS))
	rm -f $(PNR_DIR)/final.def $(PNR_DIR)/final.v $(LAYOUT_SUMMARY)
	$(PNR) -log $(PNR_DIR)/logs/5_eco.log $(FLOW_DIR)/eco.tcl

LAYOUT_SUMMARY = $(PNR_DIR)/reports/5_eco.summary

$(LAYOUT_SUMMARY): $(PNR_DIR)/5_eco.odb

GDS_INPUTS = $(PNR_DIR)/final.def $(FLOW_DIR)/gds.py $(ADC_LEF)

$(PNR_DIR)/final.def: $(PNR_DIR)/5_eco.odb

$(PNR_DIR)/final.gds: $(call hashes,$(GDS_INPUTS))
	QT_QPA_PLATFORM=offscreen $(KLAYOUT) -zz -r $(FLOW_DIR)/gds.py \
	  -rd def_file=$(PNR_DIR)/final.def -rd out=$@ -rd adc_lef=$(ADC_LEF) \
	  -rd platform=$(PLATFORM_DIR) > $(PNR_DIR)/logs/5_gds.log 2>&1 || { tail -20 $(PNR_DIR)/logs/5_gds.log; exit 1; }

$(PNR_DIR)/edge_pins.csv: $(PNR_DIR)/final.def scripts/pinmap.py
	$(FLOW_PYTHON) scripts/pinmap.py --def $(PNR_DIR)/final.def --out $@

# Static IR estimate on the routed layout at the typical corner, with a flat
# activity and the specification's macro powers, before the workload exists.
# IR_DEF and IR_DIR let it run on a trial layout, and IR_BUMPS_OPTIONS passes
# other bump sites to the source writer.
IR_ACTIVITY ?= 0.1
IR_DEF ?= $(PNR_DIR)/final.def
IR_DIR ?= $(PNR_DIR)/ir
IR_BUMPS_OPTIONS ?=

$(IR_DIR)/summary.txt: $(IR_DEF) $(FLOW_DIR)/ir_estimate.tcl $(FLOW_DIR)/bumps.py $(ADC_LIB_TYPICAL)
	@mkdir -p $(@D)
	$(FLOW_PYTHON) $(FLOW_DIR)/bumps.py --def $(IR_DEF) --adc-lef $(ADC_LEF) $(IR_BUMPS_OPTIONS) \
	  --out $(@D)/power_sources.toml --vsrc $(@D)/vsrc_
	IR_DEF=$(IR_DEF) IR_DIR=$(@D) IR_ACTIVITY=$(IR_ACTIVITY) IR_CLOCK_TREE=1 \
	  $(PNR) -log $(@D)/ir.log $(FLOW_DIR)/ir_estimate.tcl
	grep -A 9 '^Net ' $(@D)/ir.log > $@

LAYOUT_PICTURE ?= runs/layout.png

$(LAYOUT_PICTURE): $(PNR_DIR)/final.def scripts/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PNR_DIR)/final.def ADC_LEF=$(ADC_LEF) PICTURE_PNG=$@ \
	  PICTURE_WIDTH=900 openroad -exit -no_splash scripts/layout_picture.tcl > $(PNR_DIR)/logs/picture.log 2>&1

floorplan: $(PNR_DIR)/1_floorplan.odb
place: $(PNR_DIR)/2_place.odb
cts: $(PNR_DIR)/3_cts.odb
route: $(PNR_DIR)/4_route.odb
eco: $(PNR_DIR)/5_eco.odb
gds: $(PNR_DIR)/final.gds
pin-map: $(PNR_DIR)/edge_pins.csv
layout-picture: $(LAYOUT_PICTURE)
ir-estimate: $(IR_DIR)/summary.txt
final: $(PNR_DIR)/final.gds $(PNR_DIR)/edge_pins.csv

# Hold of the flow's timer against the sign-off's
# The worst hold endpoints of a sign-off run of this layout, at each corner in
# both modes, timed again on the final database and SPEF. The flow may read
# hold no more than HOLD_TIMER_ALLOWANCE better than the sign-off.
HOLD_COMPARE_RUN     ?= build/signoff/$(CONFIG)
HOLD_COMPARE_DIR     ?= $(PNR_DIR)/hold_compare
HOLD_COMPARE_SPEF    ?= $(PNR_DIR)/final.spef
HOLD_COMPARE_CORNERS ?= SS TT FF
HOLD_COMPARE = $(FLOW_PYTHON) scripts/hold_compare.py --signoff $(HOLD_COMPARE_RUN) --def $(PNR_DIR)/final.def \
  --corners $(HOLD_COMPARE_CORNERS)

hold-compare: $(PNR_DIR)/5_eco.odb
	@mkdir -p $(HOLD_COMPARE_DIR)
	$(HOLD_COMPARE) --ends $(HOLD_COMPARE_DIR)/ends.txt
	COMPARE_DB=$(PNR_DIR)/5_eco.odb COMPARE_SPEF=$(HOLD_COMPARE_SPEF) COMPARE_ENDS=$(HOLD_COMPARE_DIR)/ends.txt \
	  COMPARE_OUT=$(HOLD_COMPARE_DIR)/flow.txt $(PNR) -log $(HOLD_COMPARE_DIR)/timer.log $(FLOW_DIR)/hold_compare.tcl
	$(HOLD_COMPARE) --flow $(HOLD_COMPARE_DIR)/flow.txt --allowance $(HOLD_TIMER_ALLOWANCE) \
	  --out $(HOLD_COMPARE_DIR)/report.txt

# The early sign-off reads the placed design, with its chains stitched
PLACED_DEF := $(PNR_DIR)/2_place.def
OWN_CHECKS += check-layout scan-shift

# Project checks on the placed design and the flow's settings, and on the
# routed design for the layers and the ADC's keep-out
CHECK_FLOORPLAN = $(FLOW_PYTHON) scripts/check_floorplan.py \
  --floorplan $(PNR_DIR)/floorplan.json --chains $(PNR_DIR)/scan_chains.txt \
  --pdn $(FLOW_DIR)/pdn.tcl --route $(FLOW_DIR)/route.tcl \
  --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(patsubst %,--lef %,$(MACRO_LEFS) $(ADC_LEF)) \
  --utilization $(CORE_UTILIZATION) $(if $(strip $(DIE_SIZE)),--die $(DIE_SIZE)) --aspect $(CORE_ASPECT) \
  --adc-halo $(ADC_HALO) --taps $(TAPS) \
  --chains-expected $(SCAN_CHAINS) --max-chain $(SCAN_MAX_LENGTH)

# The floorplan step must refuse this netlist as the other configuration's
OTHER_TAPS = $(if $(filter 16,$(TAPS)),20,16)

floorplan-refuses-other: $(PNR_NETLIST)
	@mkdir -p $(PNR_DIR)/other
	@if $(call FLOORPLAN_OUTLINE,$(OTHER_TAPS),$(PNR_DIR)/other) > $(PNR_DIR)/other/floorplan.log 2>&1; then \
	  echo "floorplan-refuses-other: a $(TAPS)-tap netlist passed as $(OTHER_TAPS) taps"; exit 1; fi
	@grep -q 'context macros\|fakeregfile_32x46 in the netlist' $(PNR_DIR)/other/floorplan.log || \
	  { echo "floorplan-refuses-other: refused for another reason"; cat $(PNR_DIR)/other/floorplan.log; exit 1; }
	@echo "floorplan-refuses-other: $$(cat $(PNR_DIR)/other/floorplan.log)"

check-floorplan: $(PNR_DIR)/2_place.odb
	$(CHECK_FLOORPLAN) --def $(PNR_DIR)/2_place.def

# Clock gates: the registers behind each and their distance to it
gate-report: $(PNR_DIR)/5_eco.odb
	$(FLOW_PYTHON) scripts/gate_report.py --netlist $(PNR_DIR)/final.v --def $(PNR_DIR)/final.def \
	  --out $(PNR_DIR)/reports/gates.tsv

check-layout: $(PNR_DIR)/5_eco.odb
	$(CHECK_FLOORPLAN) --def $(PNR_DIR)/final.def --routed

# Layout gate on the ECO stage's summary: router markers, unrouted nets,
# wiring faults, and setup and hold in both modes at both corners. A miss
# passes only where signoff/pending lists it.
LAYOUT_GATE = $(FLOW_PYTHON) scripts/layout_gate.py
OWN_CHECKS += layout-gate

layout-gate: $(LAYOUT_SUMMARY)
	$(LAYOUT_GATE) --summary $(LAYOUT_SUMMARY) --pending signoff/pending $(if $(PENDING_PREFIX),--prefix $(PENDING_PREFIX))

# The gate on written cases: each accept_* must pass, each refuse_* and a
# missing summary must fail. A case's own pending rows sit beside it.
LAYOUT_GATE_CASES = tests/cases/layout_gate

layout-gate-cases:
	@failed=0; \
	for summary in $(LAYOUT_GATE_CASES)/*.summary $(LAYOUT_GATE_CASES)/refuse_absent_file.summary; do \
	  name=$$(basename $$summary .summary); \
	  pending=$(LAYOUT_GATE_CASES)/$$name.pending; \
	  [ -f $$pending ] || pending=/dev/null; \
	  echo "== $$name"; \
	  if $(LAYOUT_GATE) --summary $$summary --pending $$pending; then verdict=accepted; else verdict=refused; fi; \
	  case $$name in accept_*) expected=accepted;; *) expected=refused;; esac; \
	  if [ $$verdict = $$expected ]; then echo "-- $$name: $$verdict, as expected"; \
	  else echo "-- $$name: $$verdict, where it should be $$expected"; failed=$$((failed+1)); fi; \
	done; \
	[ $$failed -eq 0 ]

# Scan shift through every chain of the routed netlist
scan-shift: $(PNR_DIR)/5_eco.odb
	$(FLOW_PYTHON) scripts/scan_shift.py --netlist $(PNR_DIR)/final.v --chains $(PNR_DIR)/scan_chains.txt \
	  $(foreach model,fakeregfile_32x46 fakeregfile_128x64 fakeram7_64x256 rx_adc,--models models/$(model).sv) \
	  --cells $(PLATFORM_DIR)/verilog/stdcell --work $(PNR_DIR)/scan_shift --simulator "$(SCAN_SIM)"
