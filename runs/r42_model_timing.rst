r42: the hand-off's timing models at a top, against the sign-off
=================================================================

The hand-off carries one Liberty model a corner (``lib/NAME_ss.lib`` and so
on), written by the router on the sign-off's extraction from the functional
constraints. Up to here only their pins and their difference between corners
were checked. This run times each model at a top that holds the block alone
and sets every port's slack beside the sign-off's own row. The models serve
the functional mode only, because they are written from its constraints, so
the shift mode is not timed here (the integration notes already ask for it
to be timed flat). SS and FF were timed for both configurations, and TT
once as well.

Method
------

``scripts/model_top_netlist.py`` writes a top module with one instance of the
model cell and every pin on a top port of its name. ``flow/handoff_model_timing.tcl``
reads the kit's INVBUF Liberty of the corner (for the ``BUFx2_ASAP7_75t_R``
driving cell), the model and that netlist in OpenSTA, and then the
stand-alone functional file of the same corner, with three changes:

=========================================  ====================================================================
Lines of the stand-alone file              At the top
=========================================  ====================================================================
budgets with ``-reference_pin``            moved by that register's late arrival for ``-max`` and its early
                                           arrival for ``-min``, on inputs and outputs alike
``set_timing_derate`` on cells and nets    kept
the memories' own derate                   left out, since it names cells that the top does not hold
the four crossing bounds to APB cells      left out, since they end inside the block
=========================================  ====================================================================

Any other line that names a pin or a cell stops the session. The arrivals
come from a flat OpenROAD session on the hand-off's netlist and SPEF with
the same file (``flow/handoff_sdc_check.tcl`` with its arrival output), so
``make handoff-model-compare`` runs one flat session and one top session a
corner. The flat session also gives the arrivals at the sign-off's
registers, which were the file's own on every view below but r36's first
ones on the router's extraction.

Two first readings were wrong and show why the changes are needed. With the
output budgets moved by the early arrival for ``-max``, outputs read up to
29.1 ps less setup slack than the sign-off. The flat report of
``apb_pready`` shows that the timer takes the late arrival there::

   10088.535 ^ u_apb_bridge.held_wdata[23]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
   -4000.000 5788.536   output external delay

With the derates left out, the clock to output arcs read 30.8 to 34.4 ps
more setup slack than the sign-off on ``clk`` at SS and up to 35.0 ps on
``axi_clk``, and 15.6 to 17.9 ps on ``clk`` at FF. The writer gives those
arcs without the derate (on the block at FF the late ``apb_pready`` arc gives
193.8 ps at the top and the flat path behind the clock pin 202.4 ps, about
1.05 times as much), while its setup and hold arcs already hold it, and the
timer derates no check.

``scripts/handoff_model_compare.py`` then takes, for each input, the worst
of the sign-off's rows that start there, and for each output its own row,
from ``SIGNOFF_COMPARE_RUN/timing/func/SS/sta.tsv`` and ``FF``. A row without
an arc of the model that its check reads is a fault, since a top would leave
that path untimed. An arc without a row is counted and not judged, because
the table keeps only the worst path into each endpoint. Those are the AXI
payload inputs' setup arcs (141 ``m_axi_`` and 206 or 267 ``s_axi_``), whose
registers' worst setup path starts at the channel's valid input (for
example ``m_axi_bvalid`` into ``u_axi.u_b_in.main_data[0]``), and on the
block at SS ten ``det_llr`` setup arcs.

Allowance
---------

Each arc may read more slack than the sign-off by the sum of four terms:

* the interpolation bound of its tables, h\ :sup:`2`/8 times the second
  difference, on the table intervals that hold the top's slews (taken from
  the session at the model's pins) and load (5 fF and the pin). It is
  0.07 to 0.17 ps for a typical input and 0.74 to 1.41 ps for a typical
  output, at most 5.66 ps (the block's outputs at SS), since 5.2 fF falls in
  a wide load interval of the writer's tables;
* the Elmore delay of the port's own net and of its clock's port net, from
  the hand-off's SPEF. The top's driver sees the pin's whole capacitance as
  one load, while the model's arc already holds the wire behind the pin, so
  the wire's delay is counted twice. At ``det_bit[0]`` (block, FF) the
  driver gives 16.72 ps at 36.2 ps slew at the top and 23.16 ps at 42.3 ps on
  the routed net, the Elmore delay is 13.76 ps, and hold reads 4.94 ps more
  than the sign-off (setup 5.68 ps less);
* the difference between the file's reference registers and the sign-off's,
  late or early, which was 0 on release 3.0;
* 0.1 ps (``MODEL_COMPARE_TOLERANCE``) for the rest. Without it the largest
  excess on release 3.0 was 0.065 ps (``eq_y[11]`` setup, block, FF).

The 24 ``scan_in`` ports and the three resets are bounded by a
``set_max_delay -ignore_clock_latency`` in the file. The writer turns each
bound into a setup arc against the capture register's clock, which holds
that register's insertion, and at a top there is no latency to ignore. These
arcs read 68 to 359 ps more than the sign-off, and each must lie within its
clock's insertion in the model's own clock tree tables, derated, widened by
the tolerance.

Results on release 3.0
----------------------

On the build of release 3.0's release run, with ``make
handoff-model-compare`` and ``HANDOFF_DIR``, ``LAYOUT_DIR`` and
``SIGNOFF_COMPARE_RUN`` set to that build's folders and
``MODEL_COMPARE_DIR`` to a folder of another build:

.. code-block:: text

   mode corner  model               setup   hold  over  most optimistic (allowed)            most pessimistic             bounded  no row
   func ss      nahanni_adp           684   1041     0  +5.114 hold at det_bit[0] (14.764)   -34.148 setup at s_axi_araddr[30]   27   357
   func ff      nahanni_adp           694   1041     0  +4.940 hold at det_bit[0] (14.366)   -15.703 setup at s_axi_araddr[14]   27   347
   func ss      nahanni_adp_t16       633   1041     0  +1.266 hold at det_llr[2] (3.863)    -4.580 setup at m_axi_arready       27   408
   func ff      nahanni_adp_t16       633   1041     0  +1.378 hold at det_llr[1] (3.229)    -2.965 setup at m_axi_wready        27   408
   HANDOFF MODEL COMPARE PASS

=============  ======  =============  =============================  =============================  ===================
Configuration  Corner  Arcs compared  Most optimistic                Least margin to allowance      Bounded inputs
=============  ======  =============  =============================  =============================  ===================
block          SS      684 + 1,041    +5.114 ps hold ``det_bit[0]``  0.142 ps setup ``det_llr[2]``  +131.3 to +359.2 ps
block          FF      694 + 1,041    +4.940 ps hold ``det_bit[0]``  0.035 ps setup ``eq_y[11]``    +68.1 to +196.4 ps
derivative     SS      633 + 1,041    +1.266 ps hold ``det_llr[2]``  0.097 ps setup ``eq_y[12]``    +193.7 to +331.7 ps
derivative     FF      633 + 1,041    +1.378 ps hold ``det_llr[1]``  0.053 ps setup ``eq_y[6]``     +102.8 to +188.8 ps
=============  ======  =============  =============================  =============================  ===================

With ``MODEL_COMPARE_CORNERS="ss tt ff"`` TT passed as well, at most
+5.418 ps (hold at ``det_bit[0]``, allowed 14.472 ps, least margin 0.026 ps)
on the block and +1.479 ps (hold at ``det_llr[5]``) on the derivative.

Only inputs on long port nets (``det_bit``, ``det_valid``, ``det_llr`` and
``eq_y``) read more than 0.44 ps above the sign-off at any of the three
corners, each within its wire delay, and every output lies within -1.1 and
+0.5 ps of it. The readings furthest below the sign-off are AXI input setup
arcs (-34.1 ps at SS on the block), where the table lists the input only at
the endpoints that it dominates and the model takes its worst endpoint.

``make handoff-model-compare-faults`` scales every delay of the FF model's
arcs to 90% and must see the comparison refuse it. It did on both::

   handoff-model-compare-faults: delays at 90% refused: FAULT func ff: setup at eq_coef[53] reads +37.609 ps more than the sign-off's (265.699 against 228.090 ps, allowed 2.131)
   handoff-model-compare-faults: delays at 90% refused: FAULT func ff: setup at eq_coef[25] reads +37.067 ps more than the sign-off's (270.014 against 232.947 ps, allowed 0.367)

The ``apb_pready`` arc of run r36
---------------------------------

Run r36's layout (``final.def`` ``a6560cc8...``) is still at hand in two
builds. One holds its first views, on the router's extraction and under the
name ``nahanni_adp``, with the sign-off run of that layout, and the other
holds record r38's views on the sign-off's extraction with the slack run of
r38. The hand-off check
reads an arc as the middle entry of the first table of the pin's first
timing group. That group is the writer's early arc (the one with an
``sdf_cond``), and the writer picks each table's index points arc by arc.
For ``apb_pready`` at FF the first table had five load points on the
router's extraction and four on the sign-off's, so the middle entry moved
from 11.52 fF to 46.08 fF. Read at the same points, the arc shrank as the
others did:

==============================  ===============  ===============  ==============  ==============
Early ``apb_pready`` rise, FF   80 ps, 11.52 fF  80 ps, 46.08 fF  20 ps, 5.18 fF  The check read
==============================  ===============  ===============  ==============  ==============
r36, router's extraction        243.4 ps         277.4 ps         226.9 ps        243.4 ps
r36, sign-off's extraction      238.7 ps         272.4 ps         222.1 ps        272.4 ps
release 3.0                     238.7 ps         272.4 ps         222.1 ps        272.4 ps
==============================  ===============  ===============  ==============  ==============

The 29 ps therefore comes from the check's reading, not from the model. At
the top, against the sign-off's row of the same layout (setup 5,549.823 ps,
hold 98.737 ps), ``apb_pready`` at FF reads:

==============================  ==============  ============
Model                           Setup           Hold
==============================  ==============  ============
r36, router's extraction        -5.060 ps       +3.810 ps
r36, sign-off's extraction      -0.658 ps       +0.262 ps
release 3.0                     -0.659 ps       +0.262 ps
==============================  ==============  ============

The comparison passed on r36's views on the sign-off's extraction, as on
release 3.0 (most optimistic +1.270 ps hold at ``det_llr[2]`` at SS and
+1.383 ps at ``det_llr[1]`` at FF). It refused the router's extraction
models, whose own stand-alone files named other registers (0.87 ps apart on
``clk`` at SS)::

   FAULT func ss: hold at eq_coef[38] reads +18.057 ps more than the sign-off's (252.594 against 234.537 ps, allowed 2.372)
   FAULT func ff: hold at eq_coef[38] reads +12.995 ps more than the sign-off's (140.403 against 127.408 ps, allowed 0.949)

with 682 arcs over their allowance at SS and 457 at FF.

Not run or not checked
----------------------

* The shift mode, which the models do not serve. TT is not in the
  target's default corners.
* The arcs without a row (347 to 408 a reading) are timed but not judged.
  The clock pins' pulse width and period arcs are not compared.
* The bounded inputs are held only to the model's insertion range, which
  spans about 200 ps at SS. A top must time them as clocked inputs or flat.
* The hand-off check still reads its arc figures at the middle entry of
  the first table, which can move between builds as above.
* ``make signoff`` does not run the new targets, and CI is unchanged. Every
  run here read the release and r36 builds in place, and no view was
  written again.
