Run r45: the ECO's equivalence proved another netlist, and CI ran out of disk
=============================================================================

CI at 660373f, the commit after release 3.1's release run, failed after
665 s. Its summary showed the block's layout step failing after 162 s and
the derivative stopping after its floorplan check:

.. code-block:: text

   -- synthesis passed in 11 s
   -- floorplan-refuses-other passed in 1 s
   -- layout failed in 162 s
   ...
   ci: both configurations in 661 s

The disk was full. The build folders of earlier trials and release runs
held 119 GB of the machine's share of about 133 GB, and a fresh clone of
the same commit, started on the same disk, filled it during its layout
step in the same way. Only the summary of the failed run was available, so
its own write error was not seen. With the old build folders removed, the
same commit passed CI (24 of 24 steps for each configuration, 2,118 s on
15 idle CPUs).

``make ci`` now starts by reading the free space under ``build/`` and
stops with a message below 10 GB. Both configurations' builds took 5.1 GB.
The check was seen to refuse a run with ``CI_MIN_FREE_GB=100000``.

The equivalence step rebuilt the layout
---------------------------------------

The log of the passing CI run showed the ECO's equivalence step (``make
eco-equiv``) running synthesis, the whole layout flow and the ECO stage
before its proof. The target set ``SYNTH_FILES`` to the patched RTL as a
target-specific variable, and make passes such a variable on to the
prerequisites. One prerequisite is release 3.0's synthesized netlist
(``build/syn``), whose input hash then changed, so the step

#. synthesized the patched RTL into release 3.0's netlist folder (77,212
   cells),
#. rebuilt the whole layout from it in ``build/pnr``,
#. ran the ECO stage again on that layout, and
#. proved that ECO netlist equal to the patched RTL.

In release 3.1's release run at ab31f72 the proof therefore read
``final.v`` with SHA-256 1d73e6b3... at 20 taps and 38e0ba68... at 16, not
the released 4d50de73... and 7459410d.... The next step,
``eco-equiv-refuses-old``, uses the head's RTL, so it rebuilt release 3.0's
synthesis, layout and ECO once more, equal to the first build (the ECO's
final DEF was again 0e4b7008..., as in trial r44). The hand-off views, the
metal-only check and the sign-off all read the released files, and the
sign-off's ``rtl`` and ``equiv`` checks prove the released netlist through
the patched synthesis. What the run did not give is the release's own
equivalence proof of the released ECO netlist, which the release asks for. In
CI, where no step follows that rebuilds release 3.0's layout, the steps
after the proof (the metal-only check, the early sign-off, the floorplan
check and the four-state checks of the netlists) read the layout of the
patched RTL. r44's trial proofs came from the same target and are
superseded by the proofs below.

The fix
-------

The proof now takes the patched RTL and the folder of the patched copy's
synthesis as arguments of the equivalence macro, and the target has no
target-specific ``SYNTH_FILES`` (7ebed6c, 26b1b61, dfb82c6, 4204b92). With
release 3.0's synthesis as the proof's hints, the first fix ran the proof
on the released netlist, which was still searching after 840 s of its
1,800 s budget at 20 taps and after 900 s at 16 when the run was
stopped. The patched copy's hints gave an answer within a minute:

==================================================  ====================  ====================
Proof of the released ECO netlist                   ``nahanni_adp``       ``nahanni_adp_t16``
==================================================  ====================  ====================
netlist SHA-256                                     4d50de73...           7459410d...
release 3.0's hints (stopped)                       over 840 s            over 900 s
patched copy's hints, 3 threads                     EQUIVALENT, 36 s      not run
``make eco-equiv`` at 4204b92 with its synthesis    EQUIVALENT, 66 s      EQUIVALENT, 54 s
==================================================  ====================  ====================

CI at 4204b92
-------------

A fresh clone of 4204b92, whose tree differs from the release commit
8a202bb only in the release table, which CI does not read, passed CI on 15
idle CPUs in 1,494 s, against 2,118 s at 660373f:

.. code-block:: text

   == 67 GB free for the build
   -- eco-equivalence passed in 35 s        (block; 408 s at 660373f)
   -- eco-equivalence passed in 36 s        (derivative; 439 s)
   -- xcheck-routed passed in 14 s          (derivative; 448 s)
   24 passed, 0 failed
   ci: both configurations in 1494 s

Each proof printed the released netlist's hash (4d50de73... and
7459410d...) and ended EQUIVALENT. The steps after it now read release
3.0's layout, so the four-state check of the routed netlist and the
floorplan check no longer wait for a rebuild of their inputs.

======================================  =========================  =====================
CI                                      660373f                    4204b92
======================================  =========================  =====================
steps passed, block and derivative      24 of 24, 24 of 24         24 of 24, 24 of 24
both configurations                     2,118 s                    1,494 s
netlist that the ECO proof read         ECO of the patched layout  released ECO netlist
======================================  =========================  =====================

Not checked
-----------

The CI service's own log of the failed run was not read, so its write error
is inferred from the disk's state and the repeat on the same disk.
