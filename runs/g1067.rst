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

Fixes tried
-----------

The trial left no class failing, so each fix was judged by what it gained over the trial at global
route, with the same path-class report.

.. list-table::
   :header-rows: 1

   * - Fix
     - Run
     - Result after global route
     - Kept
   * - Synthesis at the grade's period (the patched RTL built against the TAP constraints at 937.5
       ps, high effort): 39,042 cells against 38,861, clock met by 0 ps on synthesis's own estimate
     - ``g1067-synth937`` (``excerpts/g1067-synth937-classes.txt``)
     - worst +10.3 ps (``uop_valid`` into the micro-op queue's ready register), arbitration loop
       +11.1 ps, register port counters +27.8 ps (123 endpoints within 10%), against +13.9, +16.2
       and +92.7 ps in the trial
     - no: every class but the address generators came out worse, and the counters' increment
       chains came out 65 ps slower than the placement repair makes them from release 1.2's netlist
   * - Placement regions for the arbitration loop, useful skew, SLVT on the failing paths
     - not run
     - not needed: no class failed after global route, and sign-off met setup by +29.8 ps
     - no

So the grade's layout is the trial's settings carried through routing: release 1.2's netlist, release
1.1's floorplan, placement, tree and repair, release 1.2's pins, and the grade's constraints
(``flow/config_1067.mk``). Repair may not add SLVT cells, as in release 1.1, and the path classes
need no more.

Layout and sign-off
-------------------

Run ``g1067-1`` is ``make g1067-final`` (8 threads) and ``make g1067-signoff SIGNOFF_CORES=12`` on
the development build. Global route had the same result as the trial; detailed routing ended with no
violation. The routed stage timed all five modes on extracted wires: setup +21.8 ps at SS in func,
mbist, tap and capture, hold +13.0 ps at FF in func, mbist and tap and +8.3 ps in shift and capture,
below the stage's 12 ps in hand. It put in 11 hold buffers and routed 22 nets again, after which hold
read +13.0 ps in every mode and setup was unchanged.

.. list-table:: Sign-off of ``g1067-1``, worst slack by mode (``scripts/timing_summary.py``)
   :header-rows: 1

   * - Mode
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - func, mbist, tap
     - +29.8
     - +12.8
   * - shift
     - +863.3
     - +12.8
   * - capture
     - +29.8
     - +12.8

The worst setup paths at sign-off run from a lane's replay head (``u_replay.due_q``) through the
arbiter and the request crossbar into the banks' data registers (512 endpoints within 10% of the
period, worst +29.8 ps), then into the lanes' address generators (+36.0 ps) and within the lanes
(+36.4 ps). The register port counters are not within 10% of the period.
