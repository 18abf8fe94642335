# Router invocation for the layout flow (flow/flow.mk)
PNR ?= taskset -c $(PNR_CPUS) laypnr -exit -no_splash -threads $(PNR_THREADS)

# Procs that the layout scripts call for the router's own commands
PNR_HOOKS ?= tools/pnr_hooks.tcl
export PNR_HOOKS

# Simulator for the scan shift through every chain (scripts/scan_shift.py)
SCAN_SIM ?= taskset -c $(PNR_CPUS) poppy sim -nospecify --threads 2
