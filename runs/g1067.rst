g1067: the 1066.7 MHz grade
===========================

The grade lays out release 1.2's logic at a clk period of 937.5 ps on release 1.2's outline and pins.
Its plan is ``doc/plan_1067.rst`` and its targets are in the specification, section "The 1066.7 MHz
grade". Each run below names its make target; the layout variant is ``g1067`` and the trial's is
``g1067_trial``.

Trial
-----

Run ``g1067-trial`` (``make g1067-trial``, 7 threads) laid out release 1.2's netlist, as synthesized
for 1066.7 ps, with release 1.1's layout settings and release 1.2's pins against the grade's
constraints, through global route. A first attempt let the pin placer move the pins, because the
flow runs it at the placement stage whatever the floorplan did. The pins are now put back before
the timing-driven global placement, and the trial was run again. Its placed pins equal release
1.2's (``scripts/release_pins.py`` on the placed DEF gives the same file).

``make path-classes PATH_VARIANT=g1067_trial`` timed the globally routed database in each mode in a
session of its own, at SS with OCV and uncertainty, on wires estimated from the global routes, and
sorted the setup endpoints within 10% of the period (93.75 ps) by the cause of their path
(``excerpts/g1067-trial-classes.txt``):

.. list-table:: Trial after global route, func mode (mbist, tap and capture list the same paths)
   :header-rows: 1

   * - Class
     - Endpoints within 93.75 ps
     - Worst slack (ps)
   * - Address generators (a lane into its own address generator)
     - 34
     - +13.9
   * - Lane, within one lane
     - 291
     - +15.2
   * - Arbitration loop (lane or arbiter into another lane, the crossbar, a bank or a return buffer)
     - 950
     - +16.2
   * - Sequencer to sequencer, lane to sequencer
     - 13
     - +17.1
   * - SRAM read and write
     - 3
     - +22.4
   * - Sequencer to lane
     - 15
     - +26.8
   * - Line port, bank, return buffer, micro-op queue paths
     - 4
     - +48.0
   * - Register port, its counters apart
     - 9
     - +68.2
   * - Micro-op queue to sequencer
     - 4
     - +73.5
   * - Port paths (``ev_data`` outputs)
     - 2
     - +90.2
   * - Register port counters
     - 1
     - +92.7
   * - MBIST and TAP
     - 1 (``scan_lockup_0_0``, a latch that borrows, checked at the register after it)
     - 0.0

No endpoint has negative slack in any mode. Shift mode lists only the ``scan_in`` port path (+865 ps).
The tree after repair clocked the registers from 256.6 to 285.7 ps at SS, the placement repair and
the tree's repair put in 2,472 and 1,126 hold buffers, and global routing ended with 27 gcell edges
over the planning capacity, each with free tracks. The design area was 14,604 um2 (55%).

The same report on release 1.1's own globally routed database at 1066.7 ps
(``excerpts/release-1.1-grt-classes.txt``) puts the register port counters worst at +14.7 ps and the
arbitration loop at +22.5 ps. Sign-off read +27.0 ps and +39.2 ps on those classes of the routed
layout (run ``final-13``), so the estimate after global route was 12 to 17 ps pessimistic on this
design. By that measure the trial would sign off near +26 ps at 937.5 ps.
