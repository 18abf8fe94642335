Run r19: the ADC fed from its own bumps alone
=============================================

The ADC's drop is within 2% only under the assumption that the SoC's
redistribution layer joins each of the four bumps over the ADC to every
M9 strap of its net right above the ADC's pin straps. These trials tried
to meet 2% without it, with sources only under the 16 um pads. None met
2% on all three nets in the flow's estimate, so the grid of r18 and the
stated assumption stay. Every trial ran on r18's routed database in a
scratch folder. No layout was rebuilt and the committed sources file is
unchanged. The trials' grid edits were scripts in that scratch folder, not
in the repository, and were lost with the machine, so the trial rows below
cannot be rebuilt from the repository; rows 0 and the "before" run can, with
``make -f flow/flow.mk ir-estimate IR_BUMPS_OPTIONS=--adc-pads-only``.

Before
------

The sign-off's power and IR checks ran on r18 at 3a9cee1 with the
sources file replaced by the pads-only one (``bumps.py --adc-pads-only``
on the floorplan DEF). Power passed (179.5 mW, as in the whole run) and
IR failed:

.. code-block:: text

   FAIL  ir           0 of 3 items passed, 1114 s
           fail drop/VDD: 4.2621 % (at most 2), 29.8 mV at u_adc (25.08, 79.792)
           fail drop/VDDA: 2.9337 % (at most 2), 20.5 mV at u_adc (25.08, 71.792)
           fail drop/VSS: 3.3656 % (at most 2), 23.6 mV at u_adc (25.08, 75.792)

The flow's estimate on the same layout (``make -f flow/flow.mk
ir-estimate IR_BUMPS_OPTIONS=--adc-pads-only``, which this run added)
read 4.42%, 3.52% and 2.65%. On VDD the clock root buffer beside the
ADC's north-west corner came next at 4.36%, since the ADC's current also
pulled the mesh around it down.

Cause
-----

Each net reaches the ADC through three 2 um M8 pin straps across its
whole 48 um width, and the sign-off counts the ADC's whole 40 mW on every
net it touches, so each net carries 57 mA into those straps. Nothing can
be added on M8 over the ADC, because the kit's M8 is at most 2 um wide
and a 2 um wire needs 1 um of space, which the 2 um gaps between the pin
straps use up. So the current must run along the M9 straps, 0.9 um wide
at 0.4 ohm a square, of which each net has every third one over the ADC,
and along the pin straps themselves. A pad covers 16 um of the width and
about half the height, and the ADC's centre column (x = 20.6 to 29.6 um)
lies under no pad at all.

Solving the pads-only r18 grid with one layer made ideal showed where the
drop sits. With M8 ideal VDDA fell from 20.5 to 1.1 mV, and with M9 ideal
to 11.5 mV. The V8 arrays do not matter: each crossing of a strap with a
pin strap holds 7 x 17 cuts (0.053 ohm).

The two solvers treat the ADC differently. The sign-off's solver draws
the macro's current at the middle of its pin shapes (x = 25.08 um, where
it reports the drop) and joins them in one node. The flow's estimate
spreads the current over the pin straps and reports their worst point.
With a single 0.9 um source on r18's grid the two read:

.. list-table::
   :header-rows: 1

   * - Source on VDDA
     - Sign-off's solver
     - Flow's estimate
   * - strap over the ADC's centre (25.88, 71.79)
     - 9.9 mV
     - 47 mV
   * - strap at the ADC's west end (4.88, 71.79)
     - 110 mV
     - 109 mV

So a grid that feeds the pin straps' centres well meets the sign-off
while their ends still drop by 3%.

Attempts
--------

Each trial redrew the M9 over the ADC (x = 1.08 to 49.08 um, y = 56.79 to
94.79 um) on r18's database, with V8 arrays wherever a strap crosses a
pin strap of its net, and wrote the feed points under the pads of the
bump sites given. The flow's estimate ran on the whole layout. The
sign-off's figures for rows 0 and 1 come from its IR script run by hand
on the whole grid, which reproduced the sign-off run above exactly. The
rest come from the same script on a copy of the grid cut to x < 110 um,
with M8 and M9 alone and only the ADC drawing current. On r18 and on two
trials that copy read within 0.8 mV of the whole grid. Drops are % of
0.7 V, VDD / VSS / VDDA.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Flow's estimate
     - Sign-off's solver
     - Worst point
   * - 0
     - r18, sources under the pads alone
     - 4.42 / 3.52 / 2.65
     - 4.26 / 3.37 / 2.93
     - the ADC on every net, and the clock root buffer beside it on VDD
   * - 1
     - array sites kept unless within one bump pitch (25 um) of a cluster
       bump, and the cluster moved 0.08 um onto the array's rows, which
       keeps a VSS bump 11 um south of the ADC and a VDD bump 12 um north
     - 2.96 / 2.99 / 2.65
     - 3.36 / 3.00 / 2.93
     - the ADC alone; the clock root buffer falls to 1.82%
   * - 2
     - as 1, with both VDDA bumps on the southern sites (VDD north-west,
       VSS north-east)
     - 2.36 / 2.94 / 1.87
     - 2.86 / 3.41 / 2.42
     - the ADC
   * - 3
     - as 1, with six bumps in three rows 25 um apart: VDDA on both middle
       sites over the ADC, VDD and VSS on opposite corners of the rows
       beyond its edges; VDDA only on the straps that reach its pins
     - 1.99 / 2.33 / 1.17
     - 3.03 / 3.33 / 2.59
     - the ADC
   * - 4
     - as 2, with 3.2 um M9 straps and 1 um gaps over the ADC
     - 2.32 / 2.90 / 2.75
     - 3.51 / 4.10 / 3.77
     - the ADC
   * - 5
     - as 1, with a 3 um horizontal M9 tab over one pin strap of each net
       from the edge of its pad to the ADC's centre
     - 2.93 / 3.13 / 2.77
     - 1.42 / 1.56 / 1.03
     - the ADC
   * - 6
     - as 3, with half the straps over the ADC on VSS, a third on VDDA and
       a sixth on VDD
     - 3.90 / 1.91 / 1.41
     - 4.81 / 3.05 / 3.08
     - the ADC

The bump plan (1) mends the logic beside the ADC, which lost the two
array bumps next to the cluster to a keep-out of a pad and a half, but not
the ADC itself. Choosing the cluster's order (2) and adding bumps (3)
helps the flow's estimate, while the sign-off's solver still reads 3% or
more, because no pad covers the ADC's centre. Wide straps (4) lose more
by leaving fewer straps near each pad than they gain by filling M9 from
64% to 76%.

The tabs (5) bring each net's pad current straight to the middle of one
of its pin straps, which the sign-off's solver joins to the other two, so
it reads 1.6% at worst. The flow's estimate stays near r18's pads-only
figures, because the tabs do nothing for the pin straps' ends. Longer
tabs, across the whole pad, cut the other nets' straps and raised the
estimate to 7.8%. The tabs were not taken: they would pass the sign-off
by its way of drawing the current and not by feeding the ADC better.

Row 6 asks what the ADC draws in fact. With the estimate given 35 mW on
VDDA, 5 mW on VDD and 40 mW on VSS at the ADC, the same grid reads 1.91%
on VSS and 1.24% on VDDA, and VDD's worst point is no longer at the ADC.
So six bumps and straps weighted to VSS would carry the ADC's real
currents within 2%, but not the 57 mA that the sign-off counts on VDD.

After
-----

The grid and the sources are r18's. The flow's estimate gained
``IR_DEF``, ``IR_DIR`` and ``IR_BUMPS_OPTIONS``, so that it can run on a
trial layout and with other bump sites. The integration notes give the
pads-only figures above and the block's share of the 2%.

.. list-table::
   :header-rows: 1

   * - Sources
     - VDD
     - VSS
     - VDDA
   * - redistribution layer assumed (sign-off, whole run on r18)
     - 1.45%
     - 1.46%
     - 0.40%
   * - pads alone (sign-off, power and IR on r18)
     - 4.26%
     - 3.37%
     - 2.93%
   * - pads alone, best trial in the flow's estimate (3)
     - 1.99%
     - 2.33%
     - 1.17%

Not run: the layout flow, DRC, LVS and timing on any trial grid, and the
sign-off's checks on the trials themselves (their sign-off figures come
from its IR script run by hand). The logic power in every trial is the
estimate's flat 10% toggle rate. The ADC's current model, one node at its
pin straps' centres in the sign-off and spread over the straps in the
estimate, is the solvers' own, and the analog team's real macro may
differ from both.
