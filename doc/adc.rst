ADC views
=========

The read-channel ADC (``rx_adc``, instance ``u_adc``) is a black box from the
analog team. The project has no layout or netlist of it, only the figures in
the specification's ADC section, so the project writes its LEF, its Liberty at
three corners and a behavioural model. Everything below that the specification
does not state is an assumption of this project, and is marked as one.

All four views come from ``views/rx_adc_views.py``. Run it from the repository
root as ``python3 views/rx_adc_views.py``, which rewrites ``views/rx_adc.lef``,
``views/rx_adc_ss.lib``, ``views/rx_adc_tt.lib`` and ``views/rx_adc_ff.lib``.
Change a figure in the script and regenerate; never edit the views by hand.
The model is ``models/rx_adc.sv``.

Pins
----

.. list-table::
   :header-rows: 1

   * - Pin
     - Direction
     - Edge, layer
     - Function
   * - ``CLK``
     - input
     - east, M4
     - sample clock, the block's ``clk``
   * - ``DOUT[27:0]``
     - output
     - east, M4
     - two 7-bit samples per reader, in the order of ``eq_x``
   * - ``TRIM[15:0]``
     - input
     - east, M4
     - trim word from ``clk`` registers
   * - ``AIN_P[1:0]``, ``AIN_N[1:0]``
     - input (analog)
     - west, M4
     - differential inputs, one pair per reader, wired straight to ``ain_p`` and ``ain_n``
   * - ``VDDA``
     - supply
     - M8 straps
     - analog supply, never joined to ``VDD``
   * - ``VDD``, ``VSS``
     - supply
     - M8 straps
     - digital supply and the shared ground

``DOUT`` keeps the bit order of ``eq_x``: bits 6:0 are reader 0 lane 0, 13:7
reader 0 lane 1, 20:14 reader 1 lane 0 and 27:21 reader 1 lane 1, each a 7-bit
two's-complement sample.

Abstract
--------

The macro is 48 x 36 um (specification), ``CLASS BLOCK``, with the origin at
its lower-left corner. The digital pins face the core on the east edge, so the
macro is placed at R0 on the block's west edge.

The signal pins are 0.024 um wide and 0.240 um deep, on M4, centred on the
kit's M4 tracks (0.012 um plus a multiple of 0.048 um above the origin). They
land on the routing tracks when the macro's origin is placed on a multiple of
0.048 um in y. An MX placement would put them half a pitch off track, which is
why the placement should stay R0. Going up from the south, the east edge has
``DOUT[0]`` to ``DOUT[27]``, ``CLK`` and ``TRIM[0]`` to ``TRIM[15]``, 0.384 um
apart (eight tracks), with one empty slot on each side of ``CLK``. The column
runs from y = 8.988 um to y = 26.652 um. On the west edge the two analog pairs
lie around the middle (``AIN_P[0]`` at 16.092 um, ``AIN_N[0]`` at 16.476 um,
``AIN_P[1]`` at 19.932 um, ``AIN_N[1]`` at 20.316 um).

Obstructions cover M1 to M7 over the whole macro, pins included, as in the
kit's own memory abstracts. Together with the 4 um halo that the floorplan
keeps free of cells, this keeps every signal wire off the ADC.

The supplies are nine M8 straps, 2 um wide on a 4 um pitch, running across the
whole width. Going up from the south edge they are VDDA, VSS, VDD, repeated three
times, so each net has three straps and every power strap has a VSS strap next
to it. 2 um is the widest M8 wire that the technology LEF allows, and the 2 um
gaps meet its 1 um spacing for wide wires. M8 between the straps is not
obstructed, but the top must not run its own M8 across the macro: the block's
M9 straps land on these pins through V8 arrays.

Timing
------

The ``CLK`` to ``DOUT`` arc includes the ADC's internal clock insertion
(120 ps at SS), so ``CLK`` is balanced as a plain sink with the capture
registers and no clock latency is declared for it. Each corner carries one
delay for every input slew and every load up to the pin's maximum, and OpenSTA
uses it for both setup and hold at that corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - SS (0.63 V, 100 C)
     - TT (0.70 V, 25 C)
     - FF (0.77 V, 0 C)
     - Source
   * - ``CLK`` to ``DOUT``
     - 260 ps
     - 175 ps
     - 70 ps
     - specification at SS and FF, TT assumed
   * - ``DOUT`` transition, 0.72 fF to 46.08 fF
     - 25 to 90 ps
     - 18 to 65 ps
     - 12 to 45 ps
     - assumed
   * - ``TRIM`` setup to ``CLK`` rising
     - 80 ps
     - 80 ps
     - 80 ps
     - specification, same at every corner
   * - ``TRIM`` hold after ``CLK`` rising
     - 20 ps
     - 20 ps
     - 20 ps
     - specification, same at every corner

The specification gives the arc as a maximum at SS and a minimum at FF. At TT the view
scales the SS figure by the kit flip-flop's TT to SS ratio (``DFFHQNx1``, clock
to output at 20 ps slew and 2.88 fF: 59.7 ps against 89.0 ps, 0.67), which gives
175 ps. Note that hold at SS is therefore checked against 260 ps. The FF view's
70 ps is the bound that matters for hold into the capture registers.

Loads and limits
----------------

These are assumptions, chosen to be ordinary for a macro input on this kit.

.. list-table::
   :header-rows: 1

   * - Pin
     - Capacitance
     - Limit
   * - ``CLK``
     - 1.5 fF
     - 320 ps maximum transition
   * - ``TRIM``
     - 0.5 fF each
     - 320 ps maximum transition
   * - ``AIN_P``, ``AIN_N``
     - 10 fF each
     - none, no timing
   * - ``DOUT``
     - output
     - 46.08 fF maximum load (the largest load in the kit's flip-flop tables)

Power
-----

The ADC draws 35 mW from VDDA and 5 mW from VDD (specification). The views
carry this as leakage with ``related_pg_pin`` on each supply, at every corner,
so that it is counted whatever the clock activity in a workload. VDDA has the
same nominal voltage as VDD, and each view maps it to that corner's supply
voltage. The sign-off tool counts a macro's whole power on every supply net
that it touches, so its IR analysis draws the full 40 mW at the ADC on VDD and
VSS as well as on VDDA.

Model
-----

On every rising edge of ``CLK`` the model's ``DOUT`` takes the value of
``rx_adc_stim::sample``, a variable in a package in the model's own file. The
testbench writes the next sample there, either away from the rising edge or with
a nonblocking assignment on it, to avoid a race with the model's register.
``TRIM`` and the analog inputs are ignored. The model has no delay.

Checks
------

OpenROAD reads the LEF after the kit's technology LEF and reports the 48 x 36 um
block with its 52 pins and the M1 to M7 obstructions. OpenSTA reads the three
Liberty files. A small netlist with the ADC, a capture flip-flop on ``DOUT`` and
a trim flip-flop on ``TRIM``, timed at each corner, showed the arcs and checks in
the table above and 40 mW of leakage on the macro. In a scratch layout the ADC
was placed at R0 with its origin on a multiple of 0.048 um, next to 44 flip-flops
on its digital pins, and routed on M2 to M7. The router found an access point on
every ADC pin, routed all 49 nets with no violation left, and put no wire inside
the macro. That layout had no power grid, so the supply straps were not tried.
