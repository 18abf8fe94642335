Release 3.0: the release build at 2822fd1
=========================================

The release run. A fresh clone of commit ``2822fd1aff9332bff98472e5e39e90bf60ba1153``, with ``build`` linked
to an empty cache folder, ran ``make release`` on all 15 CPUs with nothing
else on the machine, from 02:15:50 to 04:46:10 UTC on 2026-12-23 (9,019 s).
Releases 1.0 to 2.0 were rebuilt from their own commits on CPUs 0-4 while
the block (CPUs 5-9) and the derivative (CPUs 10-14) built their layouts,
hand-off views and own checks. The derivative's whole sign-off then ran
with ``--release`` on every CPU, and the block's after it. Nothing was
changed during the run.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS nahanni_adp_t16: 31 passed; not applicable: frozen, antenna, levels
   hold-compare: PASS, 120 endpoints, allowance 2.50 ps
   LARGEST +0.001 ps at m_axi_wdata[5] setup (hand-off shift ff): 8727.835 ps stand-alone, 8727.834 ps in the sign-off's table
   HANDOFF SIGNOFF COMPARE PASS
   SIGNOFF PASS nahanni_adp: 31 passed; not applicable: frozen, antenna, levels
   hold-compare: PASS, 120 endpoints, allowance 2.50 ps
   LARGEST +0.001 ps at m_axi_awaddr[26] setup (hand-off shift ff): 8736.000 ps stand-alone, 8735.999 ps in the sign-off's table
   HANDOFF SIGNOFF COMPARE PASS

Releases rebuilt
----------------

``make releases`` rebuilt all four earlier releases in 908 s, each
``final.def`` and ``final.v`` equal to the hash of its release run in
``tests/cases/releases.csv``:

.. code-block:: text

   release 1.0: built in 186 s, 2 of 2 files equal
   release 1.1: built in 201 s, 2 of 2 files equal
   release 1.2: built in 218 s, 2 of 2 files equal
   release 2.0: built in 302 s, 2 of 2 files equal
   releases: PASS, 4 of 4 rebuilt with equal files, in 908 s

The layouts
-----------

===================  ===========================  ====================================================================
Configuration        File                         SHA-256
===================  ===========================  ====================================================================
``nahanni_adp``      ``build/pnr/final.def``      ``cbb52579f90578fb647a9c749f71f7a22255c78bd7de860833e51df104524ca2``
``nahanni_adp``      ``build/pnr/final.v``        ``5fac448a4762cae650902436e0893ee3cd240fdc39dbf614a6fb7af1071b00b8``
``nahanni_adp_t16``  ``build/t16/pnr/final.def``  ``b120ec5699e50eb7d7add579b8cb09ce67330904fa05adebbcda9e96cd64edf4``
``nahanni_adp_t16``  ``build/t16/pnr/final.v``    ``180faf8088cb33214b10bb1e9475c7dd8c1e34de686e0e3695dd11e39d6edb54``
===================  ===========================  ====================================================================

Both equal the layouts of trial r37, which ran at four router threads
against the release's eight, so the figures recorded from r37 before the
run (``runs/signoff.csv``) are these layouts' own. The block's layout is new
at this release, since the ECO stage works in rounds. Release 2.0's files
(``d8651dd6...`` and ``3501a780...``) are no longer what the head builds.
The ECO stage placed hold delay cells in one round on the block and three
on the derivative (8, 7 and 1 endpoints), and left no endpoint under
7.5 ps in its own timing.

Steps
-----

=========================  ==========  ==========
Step                       20 taps     16 taps
=========================  ==========  ==========
synthesis                  11 s        8 s
layout                     448 s       455 s
equivalence                23 s        19 s
handoff                    574 s       516 s
handoff-check              439 s       382 s
handoff-check-faults       618 s       555 s
views, ten other checks    67 s        57 s
sign-off command           3,336 s     2,480 s
hold-compare               19 s        16 s
handoff-signoff-compare    505 s       431 s
its capacitance fault      119 s       119 s
=========================  ==========  ==========

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Block
     - Derivative
   * - setup SS / TT / FF
     - +6.05 / +118.5 / +147.7 ps; release 2.0 +8.6 ps at SS
     - +7.79 / +154.6 / +215.9 ps
   * - hold SS / TT / FF
     - +18.33 / +13.13 / +7.79 ps (shift +18.33 / +13.13 / +7.79 ps); release 2.0 +6.4 ps at FF
     - +21.97 / +13.17 / +7.04 ps (shift +17.69 / +11.47 / +7.04 ps)
   * - scan shift
     - +487.7 ps setup; every chain shifts its length
     - +455.3 ps setup
   * - cells at synthesis, logic, placed
     - 75,539, 75,205, 91,861
     - 65,041, 64,790, 78,306
   * - die area
     - 240.84 x 151.74 um, 36,545 um\ :sup:`2` (at most 36,546)
     - 31,282 um\ :sup:`2` (at most 31,282)
   * - static IR drop, VDD / VSS / VDDA
     - 1.58% / 1.45% / 0.40%
     - 1.83% / 1.64% / 0.40%
   * - power at TT, workload
     - 167.9 mW (goal at most 172.0), of which 104.6 mW macros; release 2.0 167.9 mW
     - 148.9 mW, of which 94.1 mW macros
   * - clock slew at TT, insertion at SS, skew
     - 27.8 ps, 378 ps, 28.7 ps
     - 26.8 ps, 363 ps, 27.0 ps
   * - coverage, mutants
     - 100% and 100%; 26 of 30 and 18 of 20
     - 100% and 100%; 27 of 30 and 18 of 20
   * - LVS and routing
     - no net above M7, 0 router markers, 0 DRC violations, 0 shorts and 0 opens of 100,890 nets
     - no net above M7, 0 router markers, 0 DRC violations, 0 shorts and 0 opens of 85,096 nets
   * - the flow's hold against the sign-off's
     - at most 0.47 ps (shift_typical, ``u_rst_apb.stage1``), 120 endpoints
     - at most 0.54 ps (FF, ``u_apb_bridge.held_wdata[23]``), 120 endpoints
   * - hand-off port rows against the sign-off's
     - +0.001 ps at most, 15,295 rows at SS and FF in both modes; capacitances at 90% refused
     - +0.001 ps at most, 14,786 rows; capacitances at 90% refused

Every main figure lay within 2% of the figures recorded from r37 before the
run (the record check, 19 of 19 items each).

Not checked
-----------

The hand-off's Liberty models are checked for their pins and corners, not
timed against the sign-off's rows. The memories are timed with typical
views at every corner, and only static IR drop at TT was analysed. The
README's Status lists every open item.
