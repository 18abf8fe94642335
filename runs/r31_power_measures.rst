Runs r31: the power measures of release 2.0, judged layout by layout
=====================================================================

Release 1.2 draws 179.5 mW at TT on the workload (r26). Release 2.0 aims at
172.0 mW at the same workload, outline, pins and clock. The measures follow
the analysis in ``r26_power_analysis.rst``: clock gates on the register
banks that load under an enable, the pair sums that only a drain reads, the
hold cells that switch with the data, the threshold flavour of cells with
slack, and the clock tree. Each layout below ran the whole flow from its
netlist (about four minutes on eight threads) and then the sign-off's power
check alone (``signoff run ... --only power``, about four minutes), which
simulates the bench's workload on the routed netlist.

The first layout of the rolled-in RTL (r28, no measure) came out smaller
than the outline fixed at RTL freeze, since the floorplan sized the core from
the netlist, and every pin moved. The die is now the specification's
240.84 x 151.74 um whatever the netlist (``DIE_SIZE``), and the floorplan
check fails on any other outline.

Runs
----

Setup and hold are the flow's timer after the ECO stage (setup at SS, hold at
FF); power is the sign-off's check at TT.

====== ===================================================== ========== ========= ======== ===========
Run    Change                                                Setup (ps) Hold (ps) Cells    Power (mW)
====== ===================================================== ========== ========= ======== ===========
1.2    release 1.2, for reference                            4.4        6.3       97,009   179.52
r28    rolled-in RTL, old flow, die from the netlist         -13.5      3.7       95,830   not run
cg1    synthesis gates banks of 8 bits and up                3.5        7.1       94,290   175.79
cg2    cg1 with the fixed die                                3.2        5.2       92,695   175.82
cg3    cg2 with pair sums loaded in drain cycles only        4.3        3.7       92,217   174.55
p64    cg3 with at most 64 registers behind a gate           1.6        1.7       92,944   170.52
hb     p64 with the kit's delay cells for hold               11.7       5.8       90,472   168.56
L1     hb with banks of 4 bits and up                        6.3        7.5       89,039   167.22
vr     L1 with cells on slack returned to RVT                3.8        5.3       89,040   166.42
c1     committed flow, recovery in rounds, no spares         4.1        7.0       89,040   166.40
c2     c1 with the spare cells                               1.1        6.4       89,857   167.92
r33    c2 again from the committed flow, whole sign-off      1.1        6.4       89,857   167.92
====== ===================================================== ========== ========= ======== ===========

cg1 also left 293 router markers at the delay line's pin edge, where a
smaller die had moved the macros; they were gone with the fixed die (cg2).
The sign-off's timing of c2 (``--only slack,clocks,electrical``) gave
+8.6 ps of setup at SS and +6.4 ps of hold at FF in the functional mode,
7.5 ps better than the flow's timer on setup. r33 is ``make signoff`` at
1ba0dd2 with ``--record``, from an empty build: the same layout, and
``SIGNOFF PASS`` with 167.9 mW, the goal of 172.0 mW met. Its hand-off check
failed on the 57 spare flops, whose clocks are tied low, and now counts them
apart (``runs/r32_handoff_dropin.rst``).

What each measure gave
----------------------

Clock gates. Synthesis turns each enable that loads a bank into a gate of
the kit's ICGx1 (``set_clock_gating`` in the synthesis script), and the
layout's scan step moves each gate's test enable onto ``scan_en``. With at
least 8 bits and no upper bound (cg1) synthesis split the banks into 474
gates of 4 to 11 registers, and the tree builder put a buffer behind 379 of
them, so the registers saved 5.0 mW and the gates and their buffers gave
1.1 mW back. With at most 64 registers behind a gate (p64) 140 gates served
4,659 bits and the clock tree and gates drew 1.3 mW less than in cg3. The
least width follows r26's energy figures: a bank pays for an ICGx1 from one
to three bits at the load shares measured, and the floor of 4 bits keeps the
gate's area under a quarter of its bank's. In L1 the 4-bit floor gated 136
banks of 4,274 bits. Synthesis gives no gate to 408 bits whose enable it
finds late or under a timing exception (the AXI slices' main payload among
them) and to the sets under 4 bits.

Pair sums. The tap slices loaded their two 28-bit pair sums every cycle
(3.07 mW), though only a drain cycle reads them. They now load in drain
cycles only (0.9% of the workload's cycles), which synthesis gates: the
registers fell from 3.07 to 0.31 mW in cg3. The change is proved at the
slice's ports from reset against the rolled-in slice
(``make equiv-rollin``, 15 s), and the same proof refused a copy that loads
one stage early. cg3 itself gained only 1.3 mW, because its synthesis
missed the clock by 97 ps and the repairs that followed took 22% of the
cells to SLVT and sized 2,100 flops up, which cost 1.5 mW in the other
registers of the slices.

Hold cells. The memories' data and address pins need about 50 ps of hold,
which the repairs met with chains of BUFx2 and BUFx4 (9,369 in p64) that
switch with the data. The kit's delay cells (HB1 to HB4, barred from the
flow elsewhere) are freed for the hold repairs before routing: hb needed
2,472 fewer cells and its logic drew 1.93 mW less. The ECO stage now places
a hold cell at its pin rather than at its instance's corner (a macro's corner
lay 40 um from its pins) and keeps none that makes setup fail: in p64 a
BUFx2 on three delay line data pins with 1.7 ps of hold cost 25 to 45 ps of
setup.

Threshold recovery. The repairs leave many cells in LVT and SLVT where the
routed paths have slack to spare. After routing, the ECO stage takes every
LVT or SLVT cell whose worst path has 80 ps to spare (then 40, then 20) to
RVT, lets setup repair by threshold swaps alone take back what the late
paths need, and takes a round back whole if it ends under the worst slack
it started from or 5 ps. The repair's own power recovery
(``repair_timing -recover_power``) changed no cell on this layout. In c1,
16,400 cells went to RVT in two rounds and the third was taken back; SLVT
fell from 15.7% to 11.3% of the cells, and the power by 0.8 mW.

Clock tree. Two trials from L1's placement changed the tree and were not
kept. Clusters of at most 24 sinks within 40 um (T1) cut the tree from 1,207
to 890 buffers, but with its latencies 1,000 endpoints were late before the
repair and 1,621 missed hold, more than the hold repair could mend, and the
run was stopped. A tree without BUFx12
(T2) built 1,451 buffers in 12 levels and missed setup by 8.5 ps before the
ECO stage. The tree stays as the builder makes it; its power fell with the
gates, since the leaf buffers behind a closed gate stand still.

Clock tree before and after
---------------------------

The tree builder's figures come from its log in the clock tree stage; the
rest from the sign-off (r33 for release 2.0, release 1.2's release run).

=================================== ========================== ==========================
Figure                              Release 1.2                Release 2.0 (r33)
=================================== ========================== ==========================
Buffers, all three clocks           832 (550 BUFx12)           1,265 (326 BUFx12)
Buffers of ``clk``, levels          694, 9                     1,104, 9
``clk`` insertion, tree builder     375 to 386 ps              403 to 416 ps
``clk`` skew, tree builder          11.5 ps                    12.7 ps
Clock gates                         21                         157
Clock power at TT (sign-off)        12.95 mW                   11.00 mW
Insertion at SS (sign-off)          358 ps                     378 ps
Skew and slew (sign-off)            21 ps, 28.0 ps             29 ps, 27.7 ps
=================================== ========================== ==========================

The tree grew by 433 buffers, most of them behind the 136 new gates, and the
gated branches are balanced against the rest, which adds the gates' delay
to the free branches: the insertion grew by 20 ps at the sign-off. Its power
still fell by 1.95 mW, because the leaf buffers behind a closed gate stand
still.

Not done
--------

The AXI slices' main payload (804 bits, loading in 70.6% of the cycles) keeps
its multiplexers, since synthesis finds its enable late; an RTL gate there
would save about 0.3 mW. ``base_q`` in the slices, which r26 counted with the
pair sums, is read in 69% of the cycles and was left as it is. The layouts
between cg1 and vr ran from scripts outside the repository while the flow
changed; their settings are the committed ones named in each row.
