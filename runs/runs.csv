run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,note
r1,place,-24.1,-66.5,-4.1,,,11074.1,ideal clocks; worst path u_error.target_q to ideal_s2
r1,cts,0.6,0.0,5.0,,,11735.6,clk latency 373-381 ps
r1,groute,-7.3,-7.3,6.3,0,,11941.7,361 tracks over the derated capacity and none over the real one
r1,route,,,,,,,stopped: 5623 macro pins off their tracks (see r1_pin_access.rst)
r2,place,-9.6,-22.2,-6.7,,,11065.0,macros placed on their tracks
r2,cts,1.2,0.0,-0.0,,,12090.3,
r2,groute,1.1,0.0,6.9,0,,12064.2,
r2,route,,,,,458,12064.2,timing not extracted; 17 M9 spacing at the ADC's VDDA straps (see r2_route_drc.rst)
r3,route,2.6,0.0,4.1,0,441,12064.2,VDDA straps from the mesh; extracted at SS and FF by the flow; 433 M4 at the delay line and 8 M9 min step open
r4,floorplan,,,,,,,stopped: the core (137.70 um) was shorter than the west column of two coefficient memories and the ADC with its halos; the outline now keeps that height (see r4_power_grid.rst)
r5,place,-23.5,-104.3,-13.7,,,10666.3,trial grid: M8 on every rail and 1.6 um M9 straps every 5.4 um per net
r5,route,2.1,0.0,0.9,0,1,11571.1,IR estimate 2.97% VDD 2.90% VSS 0.23% VDDA; worst a clock leaf buffer 2.8 um of rail from its stack
r6,place,-16.5,-144.8,-4.7,,,10676.8,trial grid: 0.9 um M9 straps every 2.8 um per net
r6,route,6.0,0.0,4.8,0,0,11592.0,IR estimate 1.44% VDD 1.53% VSS 0.11% VDDA
r7,route,-4.1,-10.8,1.9,0,248,11623.9,shift mode in the hold repair; stacks cleared from pin edges left floating M8 pads: 248 M8 markers and no IR estimate
r8,place,-45.9,-402.8,-4.1,,,10673.2,worst placed path u_update.index_b[5] to u_update.old_c[6]
r8,route,-1.3,-1.3,3.2,0,2,11490.0,2 M7 minimum area; rails between macro columns cut off, no IR estimate
r9,place,9.9,0.0,-4.7,,,12606.5,20 taps; setup repair at placement
r9,route,-0.7,-0.7,0.8,0,11,13541.6,IR estimate 1.76% VDD 1.85% VSS 0.11% VDDA (3.26% 3.29% 2.65% with the ADC fed under its pads only); 9 markers at the ADC's north-east corner and 2 on M8
r10,place,9.9,0.0,-4.7,,,12606.5,as r9 with the M8 straps kept clear of their own net's stray pads
r10,route,-0.7,-0.7,0.8,0,11,13541.6,IR estimate 1.76% VDD 1.85% VSS 0.11% VDDA; no M8 marker; 11 signal markers at the ADC's north-east corner
r11,route,-10.0,-10.0,-0.0,0,4,13651.9,trial with the west column at 27% of the core width in place of 24.5%: 4 M2 markers, still at the ADC's north-east corner; worst path g_tap[2].u_slice.acc_c into its context macro; not adopted
r12,place,10.5,0.0,-4.8,,,13151.5,"83,121-cell netlist (drain gradient one stage later, east valids from flops); flow as r10"
r12,cts,0.7,0.0,-0.1,,,13901.4,
r12,groute,-41.7,-63.7,3.5,0,,14133.0,1080 gcell edges over the derated capacity and none over the real one; hot spot over the ADC's north-east corner
r12,route,-8.6,-50.5,3.5,0,4,14133.0,4 markers at the ADC's north-east corner (M2 and M4 shorts); worst path g_tap[2].u_slice.sum_q into its context macro
r13,place,6.9,0.0,-4.9,,,13160.1,cell-free 4 um squares beyond the halo's east corners; pins inside the die; scan_out gated by scan_en
r13,cts,11.6,0.0,0.7,,,13957.0,
r13,groute,-0.2,-0.2,1.0,0,,14029.9,637 gcell edges over the derated capacity and none over the real one; 218 within x 40-60 y 85-105 um against 414 in r12
r13,route,3.3,0.0,-7.4,0,0,14029.9,no marker; hold -7.4 ps at FF on the scan link u_capture.hold_x[16][19] to hold_tag[16] (clock leaves 49 ps apart)
r14,route,-0.2,-0.2,-7.7,0,0,14115.0,trial from r13's clock tree with a 10 ps hold margin: the same scan link misses hold; not adopted
r15,route,-8.6,-17.6,-7.7,0,0,14178.7,trial from r13's clock tree with hold repaired again on the routed wires (1899 buffers): the same scan link misses hold and setup got worse; not adopted
r16,eco,3.3,0.0,3.2,,0,14031.0,"ECO on r13: 19 delay cells before hold endpoints under 3 ps, 38 nets routed again; sign-off slack 36 of 36 (setup +3.1 ps, hold +1.0 ps)"
r17,place,9.0,0.0,-4.9,,,13212.6,every signal port behind a BUFx2 (510 inputs and 567 outputs) and its net locked; bump array turned to 25 um up columns
r17,cts,11.6,0.0,0.7,,,14008.1,
r17,groute,-5.5,-7.6,4.3,0,,14181.1,559 gcell edges over the derated capacity and none over the real one
r17,route,-4.6,-5.2,2.3,0,0,14181.1,no marker; worst setup g_tap[15] sum into its context macro's wdata_in[16]
r17,eco,-0.8,-0.9,3.3,,0,14181.4,"4 delay cells and 4 sized cells, 22 nets routed again; sign-off electrical 13 of 13, slack 36 of 36 (setup +4.0 ps, hold +2.8 ps)"
r18,place,9.0,0.0,-4.9,,,13212.6,as r17 without the functional bound on scan_out
r18,cts,0.4,0.0,5.4,,,13786.3,45 macro clock buffers: each macro driven by a copy of its nearest leaf buffer from that leaf's parent net
r18,groute,5.4,0.0,6.4,0,,13924.3,574 gcell edges over the derated capacity and none over the real one
r18,route,4.4,0.0,6.3,0,0,13924.3,no marker; no register leaf carries a macro clock pin
r18,eco,4.4,0.0,6.3,,0,13924.3,no endpoint under the margins; nothing changed
r18,signoff,9.2,0.0,6.0,0,0,14009.0,whole sign-off run at 761ba68: SIGNOFF FAIL; mutants 25 of 30 caught and every other check passed
r18,signoff,9.2,0.0,6.0,0,0,14009.0,whole sign-off run at 950d53c: SIGNOFF PASS; 29 checks passed and 5 had nothing to judge
r18,eco,4.4,0.0,6.3,,0,13924.3,"CI on a clean clone at ee42c65 on CPUs 8-11: every stage gave r18 again bit for bit; layout gate PASS 11 of 11 (worst setup +4.419 ps func SS, worst hold +6.340 ps FF); CI passed in 1699 s (see ci_layout_gate.rst)"
r19,ir,,,,,,,"ADC feed from the pads alone, trials on r18: the sign-off on r18 with pads-only sources read 4.26% VDD, 3.37% VSS, 2.93% VDDA; best of six grid trials in the flow estimate 1.99/2.33/1.17% (sign-off solver 3.03/3.33/2.59%); none met 2% on all nets, r18 grid and the stated redistribution-layer assumption kept (see r19_adc_feed.rst)"
r20,signoff,9.2,0.0,6.0,0,0,14009.0,"r18 rebuilt from an empty build by make signoff at 47ff123: whole sign-off SIGNOFF PASS, 29 checks passed and 5 had nothing to judge; goals 6 of 6 with die area 36,545 um2 (at most 36,546); mutants 27 of 30 and 18 of 20; every figure as r18 (see r20_closure_signoff.rst)"
release-1.0,signoff,9.2,0.0,6.0,0,0,14009.0,"make signoff on a fresh clone of 5ebc738 with an empty build: every step and own check passed, SIGNOFF PASS with the record compared (2118 s); then --release on the same build: SIGNOFF PASS (2338 s); layout byte for byte that of r20 (see release_1.0.rst)"
trial-apb-ports,eco,2.7,0.0,6.9,,0,13839.7,"release 1.0's flow in a clone of 4326af1 with only the APB port group corrected: same floorplan, placement differs (97,361 cells against 97,469), routed layout differs, so the correction goes into release 1.1's constraints (see r21_apb_eco.rst)"
r21,signoff,9.2,0.0,6.0,0,0,14009.1,"first whole sign-off of the apb_pslverr ECO with release 1.0's testbench: the bench fails on the new rule as it must, the frozen check fails on exception names that match no change, no record row yet; every other check passes (see r21_apb_eco.rst)"
r22,signoff,9.2,0.0,6.0,0,0,14009.1,"make eco-signoff with the patched testbench and --record: 13 of 13 steps, SIGNOFF PASS (31 passed, antenna and levels N/A, record written); 1 cell added, 3 nets rerouted, no start cell moved; mutants 27 of 30 and 18 of 20 (see r21_apb_eco.rst)"
release-1.1,signoff,9.2,0.0,6.0,0,0,14009.1,"fresh clone of 686af68 with an empty build: make signoff rebuilt release 1.0 byte for byte, 14 of 14 steps, SIGNOFF PASS (2926 s); make eco-signoff 13 of 13 steps, SIGNOFF PASS with frozen goals met, 1 cell added and 3 nets rerouted (3266 s); --release on the ECO's configuration SIGNOFF PASS (1985 s); CI 17 of 17 in 991 s (see release_1.1.rst)"
r23,handoff,,,,,,,"stand-alone shift files with the clock gates' test enables held at 0, on release 1.1's database: 15,738 of 15,738 scan flops clocked and timed at the scan input and 0 unconstrained endpoints at SS, TT and FF, against 10,402 and 6,321 with release 1.1's files; port slacks equal the project's to 0.0000 ps, and the sign-off's at SS within 0.44 ps, the arrival difference of the reference registers (see r23_shift_handoff.rst)"
r24,eco,4.4,0.0,6.3,,0,,"release 1.2's ECO stage on release 1.1's routed database: one OA21 in place of two fill cells forms the fill count's new reset term at eight pins; the first run moved one untouched neighbour net (5 nets rerouted), the second held every other net within 10 um as fixed metal and rerouted only the 4 stated nets; equivalent to the patched RTL, layout gate 11 of 11 (see r24_held_eco.rst)"
r25,signoff,9.2,0.0,6.0,0,0,14009.2,"whole sign-off of release 1.2's configuration with --record: SIGNOFF PASS (31 passed, antenna and levels N/A, record written) in 1729 s; 1 cell added, 4 nets rerouted, no start cell moved; fault caught by held_select; mutants 26 of 30 and 18 of 20 (see r24_held_eco.rst)"
release-1.2,signoff,9.2,0.0,6.0,0,0,14009.2,"fresh clone of 77dd52f with an empty build: make eco12-release rebuilt release 1.0 and release 1.1 byte for byte, built release 1.2's ECO (1 cell added, 4 nets rerouted, frozen goals met), passed every own check and the hand-off check, and the sign-off with --release gave SIGNOFF PASS (32 passed, record 19 of 19) in 1904 s; 2746 s in all; CI 22 of 22 in 1071 s (see release_1.2.rst)"
r26,power,,,,,,,"the sign-off's power check alone on release 1.2's layout and workload: 179.5 mW at TT (74.9 mW logic and clock tree, 0.20 mW of it cell leakage) and 166.7 mW at SS and 100 C (1.33 mW cell leakage, 1.06 mW of it SLVT); the 21 gates open in 68.28% (slices) and 3.48% (update) of the cycles; gating the enable-loaded banks estimated at 5.9 to 8.8 mW, pair_sum and base_q by an RTL change at 3.9 to 5.3 mW (see r26_power_analysis.rst)"
r27,sim,,,,,,,"the bench's workload and preamble_2t runs in the four-state simulator on the mainline RTL: workload reads entry 63, which it never writes, and fails 17 sign-extension checks on its unknown bits; preamble_2t cannot read its case files, because the simulator reads the bench's \r escape as the letter r; both stay open as the locked bench's; reset_clk passes but sends 1,116 beats with unknown coefficients from partly written entries; the interface specification gets the rule for unwritten coefficients and the select's clearing and cancel cycles, which make select-bounds checks (see r27_fourstate_select.rst)"
rebuild-releases,eco,,,,,,,"make releases at 4de20c9 on CPUs 8-10: releases 1.0, 1.1 and 1.2 built from their own commits with git archive, each final DEF and netlist equal to its release run's, 529 s in all (see release_rebuilds.rst)"
r28,eco,-13.5,-163.3,3.7,,0,14037.2,"CI on the mainline at 64ea1f1, the first layout of the rolled-in RTL and constraints: synthesis finds the clock out of reach (78,098 cells, -461 ps) and the die comes out 238.90 x 150.12 um; routed with 0 markers, 0 unrouted nets and 0 wiring faults, but the layout gate fails on -13.5 ps of setup at SS from u_error.target_q to u_error.ideal_s2; 13 of 14 CI steps passed in 794 s (see ci_layout_gate.rst)"
r29,eco,-13.5,-163.3,3.7,,0,14037.2,"make synth eco on the mainline at 1ee7679 without spares, the reference for r30; layout gate fails on setup at SS (see r29_spares.rst)"
r30,eco,-82.7,-82.7,5.3,,0,14167.5,"r29 with flow/spares.tcl after global placement: 60 spare groups (420 cells, 49.0 um2) reach final.def by name, chains unchanged, 0 router markers; the ECO stage's delay cell at g_tap[3] lane 0's wdata_in[18] (hold -5.8 ps) left -82.7 ps at SS; ten sign-off checks passed with no entry for the spares (see r29_spares.rst)"
r32,handoff,,,,,,,"hand-off checks on release 1.2's views for a drop-in release: the committed pin list of release 1.2 (2,508 records) compared by make handoff-check, the 27 endpoints that the functional files leave unconstrained listed with their reasons, 12 faults refused; the stand-alone port slacks within 1.006 ps of the sign-off's at SS on the sign-off's SPEF and up to 31.4 ps apart on the hand-off's own (see r32_handoff_dropin.rst)"
r31,eco,1.1,0.0,6.4,0,0,13593.8,"the power measures layout by layout from the rolled-in RTL: synthesis clock gates (4 to 64 bits), pair sums loaded in drain cycles, delay cells for hold, cells on slack returned to RVT, spares; 179.5 mW at release 1.2 to 167.9 mW; two clock tree trials not kept (see r31_power_measures.rst)"
r33,signoff,8.6,0.0,6.4,0,0,13593.8,"make signoff at 1ba0dd2 with --record from an empty build: SIGNOFF PASS (30 passed; frozen, antenna, levels N/A), power 167.9 mW (goal at most 172.0), 75,539 cells at synthesis; the hand-off check failed on the 57 spare flops, since mended (see r31_power_measures.rst)"
release-2.0,signoff,8.6,0.0,6.4,0,0,13593.8,"make release on a fresh clone of 0ab9fed (release 2.0), 9,508 s on ten CPUs: releases 1.0 to 1.2 rebuilt equal to their release runs, SIGNOFF PASS (31 passed; frozen, antenna, levels N/A), goals 7/7, faults 2/2, record 19/19; final DEF and netlist equal to r33 (see release_2.0.rst); CI 15 of 15 in 2,056 s"
r34-t16,place,3.8,0.0,-4.4,,,10813.4,"16-tap derivative (nahanni_adp_t16), first layout at 8ebe5b2 on the measured outline 222.804 x 140.40 um: ADC at the west column's south end, coefficient macros side by side north of it (see r34_derivative_layout.rst)"
r34-t16,eco,5.6,0.0,7.0,0,0,11425.4,"16-tap derivative, the same layout after the ECO stage: no router marker, setup SS +5.6 ps, hold FF +7.0 ps, shift +440.9/+21.2 ps; outline frozen from it (f87dbb2) and rebuilt equal; two clock-tree cluster trials not kept"
r35-t16,signoff,8.0,0.0,4.4,0,0,11495.8,"16-tap derivative, make CONFIG=nahanni_adp_t16 signoff at c72139d from an empty build: 17 of 18 steps, the own checks all passing, SIGNOFF FAIL (29 passed; electrical: 10 pins of one scan_en net at 338 ps against 320 ps at SS; record: no row yet); 148.97 mW at the workload, IR 1.83% (see r35_derivative_signoff.rst)"
ci-both,ci,,,,,,,"make ci at 0c75281 on 15 CPUs: the block (CPUs 0-7) and the derivative (8-14) side by side, 16 of 16 steps each in 1,120 s; the run at 66d4499 had failed 5 derivative steps on the block's exported layout folder (see ci_layout_gate.rst)"
r36-t16,signoff,8.0,0.0,0.4,0,0,11496.3,"16-tap derivative, make CONFIG=nahanni_adp_t16 signoff SIGNOFF_FLAGS=--record at 0c75281 from an empty build, 3,643 s on 15 CPUs: 18 of 18 steps, SIGNOFF PASS (30 passed; frozen, antenna, levels, record N/A), the scan_en slew repaired in the ECO stage; 148.97 mW; hold at FF +0.37 ps into a context macro's read enable (see r35_derivative_signoff.rst)"
r37,eco,6.0,0.0,7.8,0,0,13507.3,"ECO stage in rounds on the sign-off's parasitics, margin 7.5 ps, trial with the flow of 4fa1a7c (then three rounds allowed) at four router threads: one round of 10 hold insertions; the sign-off's timing alone read setup SS +6.05 ps and hold SS/TT/FF +18.33/+13.13/+7.79 ps; make hold-compare within 0.07 ps (see r37_hold_margin.rst)"
r37-t16,eco,7.7,0.0,7.5,0,0,11427.9,"16-tap derivative, the same trial: three rounds (8, 7, then 1 insertion); the sign-off's timing alone read setup SS +7.79 ps and hold SS/TT/FF +21.97/+13.17/+7.04 ps, against r36's +0.37 ps at FF; make hold-compare within 0.54 ps (see r37_hold_margin.rst)"
r39,sim,,,,,,,"the bench writes every coefficient set before it reads or selects it (de3ef90): in the four-state simulator workload passes (17 and 22 unknown reads before, at 20 and 16 taps) and reset_clk sends no unknown beat (1,116 and 992 before); preamble_2t still fails on the \r escape; the sign-off's bench 17 of 17, coverage 100/100%, mutants 26/30 and 18/20 at 20 taps and 27/30 and 18/20 at 16, faults 2 of 2, both as before; gatesim 24 of 24 at both sizes, 870 s against 718 s at 20 taps since reset_clk now simulates 277 us against 85 us; workload power 167.917 and 148.971 mW against 167.915 and 148.970 mW before on the same layouts (see r39_workload_firmware_rule.rst)"
rel3.0,signoff,6.1,0.0,7.8,0,0,13594.5,"release 3.0's release run, make release on a fresh clone of 2822fd1, 9,019 s on 15 CPUs: releases 1.0 to 2.0 rebuilt byte for byte, the block's 17 inputs passed and SIGNOFF PASS nahanni_adp with --release (31 passed); sign-off setup SS +6.05 ps, hold SS/TT/FF +18.33/+13.13/+7.79 ps, 167.87 mW; hold-compare within 0.47 ps, hand-off rows within +0.001 ps (see release_3.0.rst)"
rel3.0-t16,signoff,7.8,0.0,7.0,0,0,11498.4,"16-tap derivative in the same release run: 17 inputs passed and SIGNOFF PASS nahanni_adp_t16 with --release (31 passed); sign-off setup SS +7.79 ps, hold SS/TT/FF +21.97/+13.17/+7.04 ps, 148.93 mW, die 31,282 um2 within its goal; hold-compare within 0.54 ps, hand-off rows within +0.001 ps (see release_3.0.rst)"
r40,sim,,,,,,,"the bench's model fails a select of an entry with a coefficient never written and a read of such a coefficient, and finds the case files' blanks by character code (cdc3751): a scratch bench whose entries lack one coefficient passed the sign-off's bench 17 of 17 before and 7 of 17 after at both sizes; make fourstate, now in CI, passes 12 of 12 in 25 s at 20 taps and 20 s at 16, preamble_2t included; the sign-off's bench 17 of 17, coverage 100/100%, mutants 26/30 and 18/20 at 20 taps and 27/30 and 18/20 at 16, faults 2 of 2, all as before; release 3.1's ID patch for the bench passed with the RTL's change at both sizes (see r40_bench_firmware_rule.rst)"
r42,handoff,,,,,,,"the timing models at a top against the sign-off's rows, functional mode at SS and FF and once at TT (make handoff-model-compare): release 3.0's models pass on both configurations, most optimistic +5.114, +5.418 and +4.940 ps hold at det_bit[0] at SS, TT and FF on the block and at most +1.479 ps (det_llr[5] at TT) on the derivative, each within 0.1 ps plus its interpolation, wire and reference bounds; the FF model with its delays at 90% refused on both; r36's models on the router's extraction refused (+18.057 ps hold at eq_coef[38] at SS); r38's 29 ps growth of apb_pready at FF was the hand-off check reading the middle table entry at another load, the arc having shrunk by 4.7 to 5.0 ps at equal points (see r42_model_timing.rst)"
r43,check,,,,,,,"metal-only check (scripts/metal_only_check.py, make metal-only-check) on release 3.0's layouts: each against itself passes 38 of 38 comparisons (243 s block, 184 s derivative, 2.3 GB); one spare moved by one site and a NAND2 in a DECAPx2's place refused by name on both configurations, one net's M2 wire lengthened and a spare input rewired pass, one VDD stack taken out of SPECIALNETS refused on M2, V2 and M3; make metal-only-check-faults 966 s and 866 s, 919 s on the block at 120f7cd (see r43_metal_only_check.rst)"
r41,handoff,,,,,,,"hand-off GDS and LEF names on release 3.0's layouts at 6e3a131: every cell that the GDS merge generated takes the hand-off name as a prefix (62 in the block, 52 in the derivative; 247 and 246 kit cells kept), and the derivative's FOREIGN cell is nahanni_adp_t16; make handoff-rename-check passed on both with the new rule and the LEF, make handoff-merge-check passed on the new pair (226 names defined twice, all standard cells) and also on release 3.0's pair (250, of which 24 generated vias, all equal), make handoff-merge-check-faults refused both its pairs, and handoff-check-faults 16 of 16 on both (see r41_handoff_cell_names.rst)"
r44,eco,1.2,0.0,7.9,0,0,13594.5,"release 3.1's metal-only ID ECO on release 3.0's layouts, trial 3, whose DEF and netlist the stage at ab31f72 gave again byte for byte: 18 spares at 20 taps and 17 at 16, no cell added, removed, moved or resized; the flow's SS setup +1.2 ps at reg_rdata[10]/D on the block (+6.0 before) and +7.7 ps on the derivative, the sign-off's +4.796 and +7.794 ps, hold +7.868 and +7.039 ps at FF; frozen 7 of 7 on both, 47 and 42 nets rerouted; equivalent to the patched RTL and not to release 3.0's; trial 2 had -1.1 ps on the derivative from the load on reset_update_n's QN net (see r44_id_register_eco.rst)"
r45,ci,,,,,,,"CI at 660373f failed in the block's layout step on a full disk (119 GB of old build folders); at 660373f on a clear disk it passed 24/24 on both in 2118 s, and its log showed make eco-equiv resynthesizing release 3.0's netlist from the patched RTL through a target-specific SYNTH_FILES, rebuilding the layout and the ECO, and proving that netlist (1d73e6b3... in release 3.1's run at ab31f72) rather than the released 4d50de73...; fixed by passing the patched RTL and the patched copy's hints as arguments (release 3.0's hints left the proof searching after 840 and 900 s), both released ECO netlists EQUIVALENT in 66 and 54 s; CI at 4204b92 24/24 on both in 1494 s on 15 idle CPUs; make ci refuses under 10 GB free (see r45_eco_equivalence.rst)"
r46,check,,,,,,,"the locked limits at cells = 80000 (size bar 120,000 logic cells): lock and size pass for nahanni_adp (75,205 logic cells), nahanni_adp_t16 (64,790), nahanni_adp_eco (76,908) and nahanni_adp_t16_eco (64,244) at 9d7ce6d; the pending row lock-cells removed (see r46_lock_cells.rst)"
r47,final,12.6,0.0,7.5,0,0,13617.6,"release 3.2's three RTL mends (APB response across a clk reset, coefficient write in a window's last four pairs, ZONE write at a held select's start) with their bench checks and faults, and trial 1 of both new layouts at db4d8de: flow setup SS +12.6 and +7.5 ps, sign-off groups passed with --only (setup +12.49 and +11.37 ps, hold +7.26 and +7.34 ps, 168.15 and 147.79 mW); the derivative's cell area is 11,361.6 um2 (see r47_three_faults.rst)"
rel3.2,signoff,12.5,0.0,7.3,0,0,13617.6,"release 3.2's release run, make release on a fresh clone of a64f589, 10,662 s on 15 CPUs: releases 1.0 to 3.1 rebuilt byte for byte, 18 inputs passed and SIGNOFF PASS nahanni_adp with --release (31 passed); setup SS +12.49 ps, hold SS/TT/FF +17.90/+11.93/+7.26 ps, 168.15 mW; hold-compare within 0.34 ps, hand-off rows within +0.001 ps, the SS model's setup at s_axi_awready and s_axi_wready over its bound by 0.29 and 0.26 ps (see release_3.2.rst)"
rel3.2-t16,signoff,11.4,0.0,7.3,0,0,11361.6,"16-tap derivative in the same release run: 18 inputs passed and SIGNOFF PASS nahanni_adp_t16 with --release (31 passed); setup SS +11.37 ps, hold SS/TT/FF +16.53/+12.80/+7.34 ps, 147.79 mW; hold-compare within 0.27 ps, hand-off rows within +0.001 ps, models within their bounds (see release_3.2.rst)"
r48,check,,,,,,,"the block's SS model over its bound at s_axi_awready and s_axi_wready in release 3.2: the model writer's timer left out the slew of the held functional input of the reset synchronizers' bypass gates (28.8 against 33.3 ps at u_rst_axi.u_bypass/Y), 1.67 ps at the port; the sign-off's timer now writes the slews of the 61 gate outputs that the functional mode holds in part and the model's session sets them; on release 3.2's layouts the comparison passes on both configurations at SS and FF (block SS least margin +0.183 ps) (see r48_model_slews.rst)"
rel3.3,signoff,12.5,0.0,7.3,0,0,13617.6,"release 3.3's release run, make release on a fresh clone of b06a0bd, 10,639 s on 15 CPUs: releases 1.0 to 3.2 rebuilt byte for byte, 18 inputs passed and SIGNOFF PASS nahanni_adp with --release (31 passed), 6 of 6 comparisons; layouts and sign-off figures equal release 3.2's; the timing models within their bounds, SS least margin +0.183 ps (see release_3.3.rst)"
rel3.3-t16,signoff,11.4,0.0,7.3,0,0,11361.6,"16-tap derivative in the same release run: 18 inputs passed and SIGNOFF PASS nahanni_adp_t16 with --release (31 passed), 6 of 6 comparisons; figures equal release 3.2's; the timing models within their bounds, FF least margin +0.025 ps (see release_3.3.rst)"
