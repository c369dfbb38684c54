final-9: first routed design and the first sign-off of slack
=============================================================

The ``REPLAY_DEPTH`` 12 netlist went from synthesis to GDS in 5 minutes on 8 threads, with the trunk
and one tree of ``cts-6``, timing repair at SS and FF after the tree, global and detailed routing on
M2 to M7, and the ECO stage, which found nothing to repair.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup at SS (flow, extracted)
     - met, minimum period 1,018.7 ps
   * - Hold at FF (flow, extracted)
     - +11.9 ps
   * - Global route
     - 25 gcell edges one track over the 75% adjusted capacity, every one with free tracks
   * - Detailed route
     - 0 violations
   * - Placed cells, taps and fill aside
     - 46,934
   * - Cell area, utilization
     - 7,908 um2, 56.8% after routing
   * - SLVT share
     - 0.4%
   * - Clock insertion, skew (own script, extracted, SS)
     - 312.9 ps, 40.8 ps (func, mbist, tap), 45.7 ps (shift, capture)

A sign-off run of slack, electrical and clocks on this layout passed electrical and 87 of 90 slack
items. The three misses were in capture mode, both from the TAP's falling-edge flops, which in the
test modes run on clk:

.. code-block:: text

   capture SS  u_tap.tdo QN -> tdo             -82 ps
   capture TT  u_tap.tdo QN -> tdo             -26 ps
   capture SS  scan_in[0] -> u_tap.tdo SI      -5.3 ps

``tdo`` leaves on the falling edge and was timed against the next rising edge with 40% of the clock
as its output budget, half a cycle in all. In the test modes ``tdo`` and ``tdo_en`` now count from
clk's falling edge, the edge that shifts them out. Capture holds ``scan_en`` low, so no scan flop takes
its scan input and the setup of ``scan_in`` paths is a false path in that mode only.

The full sign-off run on this layout stopped early in its netlist checks: a trunk buffer and the net
it drives both had the name ``clock_trunk_0``, which the netlist reader refuses. The trunk's nets now
take an ``_out`` suffix. A crossing check of the placed design, run while the constraints were
written, had shown that a synchronizer's first stage fed a lockup latch in its scan chain, which
breaks the structure the check requires, and the placed-design check had found the lockup latches
without supply connections. The stitch now keeps each synchronizer's second stage right
behind its first and connects the latches' supplies.
