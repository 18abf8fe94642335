# Router invocation for the layout flow (flow/flow.mk)
PNR ?= taskset -c $(PNR_CPUS) laypnr -exit -no_splash -threads $(PNR_THREADS)

# Procs that the layout scripts call for the router's own commands
PNR_HOOKS ?= tools/pnr_hooks.tcl
export PNR_HOOKS

# Simulator for the scan shift through every chain (scripts/scan_shift.py)
SCAN_SIM ?= taskset -c $(PNR_CPUS) poppy sim -nospecify --threads 2

# Extraction of routed parasitics (flow/extract.tcl). OpenROAD's extractor
# stands in for the router's, which read 9.7% more net capacitance than the
# sign-off's extraction on the same layout.
EXTRACT_THREADS ?= 4
EXTRACT_CMD ?= taskset -c $(PNR_CPUS) openroad -exit -no_splash -threads $(EXTRACT_THREADS)
export EXTRACT_CMD
