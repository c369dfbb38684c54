Plan of the 1066.7 MHz grade
============================

The grade is specified in the specification, section "The 1066.7 MHz grade". This plan says how it
is laid out and judged. It was written after the trial below and before the first full layout.

What stays and what may change
------------------------------

Fixed, because the cluster's floorplan and test program must take either grade:

- The logic: release 1.2's RTL (``rtl/`` with ``eco/rtl.patch`` applied to a copy in the build
  folder), and the bench that judges it (``tb/`` with ``eco/tb.patch``, ``eco/bench.json``). No
  logic patch. The synthesized netlist is proved equal to that RTL (sign-off ``equiv`` and ``rtl``).
- The outline (136.08 x 204.12 um), the ports, every pin's layer, shape and place, and the pin order
  of ``doc/pin_order.csv``. The pins are not placed by the pin placer: ``scripts/release_pins.py``
  writes them from release 1.2's routed DEF into ``flow/release_pins.tcl``, which the floorplan
  sources. The sign-off configuration freezes ports, pins, pin order and outline against release
  1.2's routed DEF, and its goals hold the die's width and height.
- The M8 and M9 grid and the bump feed points: the grade uses the same grid script
  (``flow/pdn.tcl``), so the same straps and the same feed points in its configuration.
- The port budgets (375, 420, 470 ps and 40% of the register port's period), the uncertainty, the
  corners and the derates: the grade's constraints in ``constraints/1067/`` only set the period of
  ``clk`` to 937.5 ps and read the shared constraints.

Free: synthesis (its period and effort), placement and macro placement, the clock tree, the Vt mix
within the 28% SLVT cap, repair, and the spare cells' places.

Trial
-----

Release 1.2's netlist (synthesized at 1066.7 ps) was laid out with release 1.1's settings and release
1.2's pins against the grade's constraints, through global route (``make g1067-trial``, variant
``g1067_trial``). Timing after global route, each mode in a session of its own at SS with OCV and
uncertainty, on wires estimated from the global routes (``make path-classes``), lists the setup
endpoints within 10% of the period (93.75 ps) by cause:

.. list-table:: Trial: endpoints within 93.75 ps of the period in func (the same in mbist, tap, capture)
   :header-rows: 1

   * - Class
     - Endpoints
     - Worst slack (ps)
   * - Arbitration loop (lane or arbiter into another lane, the crossbar, a bank or a return buffer)
     - 1,044
     - +17.9
   * - Lane, within one lane
     - 180
     - +20.8
   * - SRAM read and write
     - 4 (6 in tap and capture)
     - +21.0
   * - Sequencer into a lane, the sequencer, the uop queue
     - 13
     - +26.6
   * - Address generators
     - 16
     - +35.6
   * - Bank to bank
     - 2
     - +37.8
   * - Register port (its counters among them)
     - 6
     - +75.4
   * - Port paths, MBIST, test modes
     - none within 93.75 ps but one latch end at 0.0 (time borrowed, checked at the register after it)
     -

Setup is met everywhere on the estimate. The register port counters' own paths (counter to
counter), the worst of release 1.2 at sign-off (+26.5 ps at 1066.7 ps), are not among the endpoints
within 93.75 ps: the placement repair of this run rebuilt their increment chains. What the trial
leaves open is the gap between the global-route estimate and sign-off's extracted timing, and the
hold repair that a tighter setup costs.

Fixes by class, in order
------------------------

1. Synthesis at the grade's period. The patched RTL is synthesized at 937.5 ps (the synthesis reads
   the grade's TAP constraints through the clk period) at high effort, so that the arbitration loop
   and the lanes start from a netlist built for the period rather than one repaired to it. Judged at
   global route against the trial, by the same path-class report.
2. Placement and floorplan, if a class stays within 20 ps after global route: the arbitration loop's
   lanes, grant and crossbar pulled together by placement regions, the macros kept where they are
   (their pins face the logic and the grid is built around them). The pins stay.
3. Clock: release 1.1's trunk and one tree, insertion about 295 ps and skew about 30 ps in the trial,
   under the caps of 350 and 80 ps. Useful skew only where a report shows a loop with slack on its
   far side; none is planned.
4. Vt: repair may not use SLVT (0.2% SLVT, from synthesis alone, in release 1.2). SLVT is allowed only
   where a path still misses after the steps above, by a repair pass that may swap Vt on the failing
   paths alone, with the share per unit and the leakage it costs reported. No blanket swap.
5. Hold: repaired after the tree with 15 ps of margin at FF, and again on the routed database in every
   mode at SS and FF on extracted wires (``flow/eco.tcl``, as in release 1.1), with setup kept met.
   The limit is 5 ps at FF in every mode, a goal of the grade's configuration.

A detailed route starts only when global route has no overflow beyond the tracks and setup is met
on the estimate. Sign-off judges the routed layout; a miss there is fixed by the scripted ECO stage
on the routed database.

Checks of the grade
-------------------

- ``signoff run signoff/vlsu_1067.toml``: every check, the frozen ports, pins, pin order and outline,
  the goals (throughput, latency, hold, die area, width, height), with the record written to
  ``runs/signoff.csv``.
- The project's own checks on the grade's layout: insertion and skew in every mode (the grade's
  constraints), SLVT share, outline, chains, scan shift through every chain, reset from the four
  start states, and MBIST at 1066.7 MHz through the TAP with a planted fault that names its macro.
  The netlist bench runs clk at the grade's period (``+clk_period_ns=0.9375``).
- Power at the power window, split into leakage, internal and switching, for both grades, and the
  drop of both checkerboards and the row pattern (``make ir-patterns`` for the grade).
- Hand-off views for the grade: LEF, Liberty at SS and FF each written in a session of its own, the
  model checked on every port, the LEF compared with release 1.2's except obstructions, the pin
  order compared.
- Release 1.2 rebuilds byte for byte from a clean checkout: the routed DEFs of release 1.1 and of
  ECO 1 keep their hashes.

Risks
-----

- Sign-off's extracted timing against the global-route estimate: if it is worse than the estimate by
  more than the trial's 17.9 ps, the arbitration loop fails first; the fix order above applies.
- Hold at FF in the test modes, where shift paths and lockups meet; release 1.1 has +10.7 ps.
- The bench's power window runs clk at the period of the design description. The grade's design
  description, written into the build folder from ECO 1's, sets clk to 0.9375 ns, so that the
  switching power is the grade's.
- The chains follow the placement, so the grade's chain order and scan patterns are its own.
