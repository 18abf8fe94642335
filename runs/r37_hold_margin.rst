Run r37: hold at FF, its cause, and the ECO in rounds
=====================================================

At r36 the derivative passed the sign-off with +0.37 ps of hold at FF into
``g_tap[12].u_slice.g_lane[1].u_ctx.u_mem/ren_in``, and two more memory
enables were under 3 ps. r35 had +51.7 ps at the same pin on nearly the same
layout. The ECO stage's own margin was 3 ps, and its final report read
+1.6 ps there, so the stage had missed the pin twice.

Cause
-----

The two layouts differ at this pin by one cell. In r35 the delay cell
``hold10804`` (HB1xp67) drove the read enables of both lanes of the slice.
In r36 the net ``net10168`` also drives ``load_slew16525``, an HB1xp67 that
now feeds lane 0's enable. It was added by the scan controls' slew repair
(66d4499), whose ``repair_design`` lifted the case analysis and repaired
every slew in the design, not only the scan trees' (16 resized cells and 6
buffers in the log). The stage had freed the delay cells for its own hold
insertions and never barred them again, so the repair took one as a
buffer. The repair came after the last hold check, and nothing timed hold
again. The sign-off's path after the change:

.. code-block:: text

     3    2.2576    0.0226    0.0420    0.2304 ^ g_tap[12].u_slice.slot_a$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
     1    1.2308    0.0105    0.0090    0.2394 v _073861_/Y (NAND2x1_ASAP7_75t_R)
     2    8.1714    0.0665    0.0395    0.2789 v hold10804/Y (HB1xp67_ASAP7_75t_R)
                    0.0499    0.0008    0.2798 v g_tap[12].u_slice.g_lane[1].u_ctx.u_mem/ren_in (fakeregfile_32x46)
                                        0.0004   slack (MET)

The stage also read the wrong parasitics. It timed on the router's own
extraction, which held 94.5 pF of net capacitance on r36's layout, against
86.15 pF in the sign-off's. Timed again with the router's timer on each
extraction, the sign-off's 20 worst hold endpoints at FF read:

===================================================  ==========  =====================  ======================
Endpoint                                             Sign-off    Flow, sign-off's RC    Flow, router's RC
===================================================  ==========  =====================  ======================
``g_tap[12]...g_lane[1].u_ctx.u_mem/ren_in``         +0.37 ps    +0.4 ps                +1.6 ps
``g_tap[9]...g_lane[0].u_ctx.u_mem/wen_in``          +1.59 ps    +1.6 ps                +4.0 ps
``g_tap[3]...g_lane[0].u_ctx.u_mem/ren_in``          +2.17 ps    +4.5 ps                +6.5 ps
``u_apb_bridge.held_addr[3]$_DFFE_PP_/D``            +4.42 ps    +4.9 ps                +7.0 ps
largest difference over the 20, func and shift       n/a         2.33 ps                4.33 ps
===================================================  ==========  =====================  ======================

Fix
---

The ECO stage (4fa1a7c) now works in rounds. Sizing, flavour recovery and
the slew repair come first, with the delay cells barred. Hold is then timed
again at SS, TT and FF in both modes, and delay cells go in front of every
endpoint under the margin. Each round legalizes, reroutes, writes the layout
out and reads it back as the sign-off extracts it (``flow/extract.tcl``,
whose SPEF equalled the sign-off's of r36 below the header). The next round
takes what is still under the margin, for up to five rounds. The summary
counts the endpoints still under the margin, and the layout gate fails on
any. The plan (section Hold margins) derives the margin. The sign-off must
find 5 ps, and the flow's timer read hold at most 2.33 ps better than the
sign-off on the same parasitics, so the stage repairs to 5 + 2.5 = 7.5 ps.

Trials
------

Both configurations were rebuilt from the floorplan with the new stage
(four router threads, CPUs 0-7) and timed by the sign-off's timing checks
alone (``--only timing``). A first trial used a stage margin of 5.5 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - 20 taps, 5.5 ps
     - 20 taps, 7.5 ps
     - 16 taps, 5.5 ps
     - 16 taps, 7.5 ps
   * - stage rounds with insertions
     - 1 (0 endpoints)
     - 1 (10 endpoints)
     - 2 (8, then 5)
     - 3 (8, 7, then 1)
   * - sign-off setup SS
     - not read
     - +6.05 ps
     - not read
     - +7.79 ps
   * - sign-off hold SS / TT / FF
     - +18.42 / +12.57 / +6.32 ps
     - +18.33 / +13.13 / +7.79 ps
     - +21.97 / +13.17 / +5.76 ps
     - +21.97 / +13.17 / +7.04 ps
   * - ``make hold-compare``, largest
     - not run
     - 0.07 ps (FF)
     - not run
     - 0.54 ps (FF)

In the derivative each round found new endpoints under the margin. A delay
cell in front of one lane's enable takes that load off the shared driver,
so the other lane's enable arrives earlier, which is the r36 mechanism in
small. The next round sees it on the new wiring's parasitics. The layouts
of the 7.5 ps trial are the ones whose figures went into runs/signoff.csv
ahead of the release run.

``make hold-compare`` was seen to fail twice on bad inputs. Run against a
sign-off of the 5.5 ps layout after the layout had been rebuilt at 7.5 ps,
it refused with "the sign-off run timed another layout". Given the router's
own extraction of the 7.5 ps derivative (94.50 pF against 86.15 pF), it
failed 14 endpoints, the largest 3.51 ps better than the sign-off
(``u_apb_bridge.apb_prdata[16]`` in shift at SS).

Not checked
-----------

The trials ran the sign-off's timing checks only. The whole sign-off of
these layouts is the release run's.
