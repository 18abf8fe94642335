# Synthesis of nahanni_adp with gatesyn
#
# Words after the script: the RTL files, package first. Settings come from the
# environment, as tools/tools.mk sets them.

set top        $env(SYNTH_TOP)
set out_dir    $env(SYNTH_DIR)
set lib_dir    $env(FLOW_HOME)/platforms/asap7/lib/NLDM

# Libraries, slow corner
# RVT comes first: it sets the units and gives the flops and clock gates.
# LVT and SLVT add only combinational cells.
foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_RVT_SS_nldm_*.lib.gz]
}
read_liberty $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
    }
}
foreach lib $env(SYNTH_MACRO_LIBS) {
    read_liberty $lib
}

# Cells kept out
# DFFHQx4 has no scan twin, scan flops are swapped in by the layout, and the
# small xp cells are barred as the layout flow bars them.
set_dont_use {
    DFFHQx4_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_* DHL* DLL* SDF*
    *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
}

set_thread_count $env(SYNTH_THREADS)

# Design
read_slang -top $top {*}$argv
foreach box $env(SYNTH_BLACKBOXES) {
    read_rtl -blackbox $box
}

# Registers stay as written, by name and polarity, so that the netlist can be
# proved against the RTL register by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

link_design $top

# Instantiated clock gates stay, also those that are always enabled.
set_dont_touch [get_cells -hierarchical *u_icg]

read_sdc -read_dir /opt/signoff -read_dir [file dirname $env(SYNTH_SDC)] $env(SYNTH_SDC)

# Port budgets count from the mean clock arrival at the registers, so the tree's
# delay cancels at the ports. Counting it there made every east output look out
# of reach, and the tool then relaxed the whole clock (FLOW-042).
set_layout_estimate -figures {latency 0}

# Clock gates for register banks that load under an enable, with their test
# enable moved onto scan_en by the layout's scan step
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits $env(SYNTH_GATE_MIN_BITS) -max_bits $env(SYNTH_GATE_MAX_BITS)

file mkdir $out_dir/reports
synthesize -stages $out_dir/stages

report_results > $out_dir/reports/results.txt
report_cell_usage > $out_dir/reports/cell_usage.txt
report_estimate -path_count 4 > $out_dir/reports/estimate.txt
foreach clock {clk axi_clk apb_clk} {
    report_checks -to [all_registers -clock $clock] -group_count 5 > $out_dir/reports/paths_$clock.txt
}
report_checks -path_delay min -group_count 5 > $out_dir/reports/hold.txt
report_wns > $out_dir/reports/wns.txt
report_tns > $out_dir/reports/tns.txt

write_netlist $out_dir/$top.v
