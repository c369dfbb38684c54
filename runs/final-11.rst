final-11: the frozen outline
============================

``REPLAY_DEPTH`` 12 had left placement at 55.0% on the die sized at depth 8. The die grew to
136.08 x 204.12 um, still 3:2 and a whole number of rows, which puts the placed cells, taps and
macros at 53.2% of the core (commit 148c84c). The flow ran from synthesis to GDS unchanged otherwise,
and the full sign-off run was started on it with ``--record``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``final-10`` (133.92 x 200.88 um)
     - ``final-11`` (136.08 x 204.12 um)
   * - Utilization at placement
     - 55.0%
     - 53.2%
   * - Setup slack of clk, func, SS (sign-off)
     - met
     - +65.9 ps
   * - Least hold slack, FF (sign-off)
     - met
     - +0.5 ps (shift, capture), +3.5 ps (func)
   * - Static IR drop, VDD and VSS
     - 1.39%, 2.21%
     - 1.16%, 2.13%
   * - Clock insertion, skew (own script)
     - not measured
     - 300.4 ps, 39.2 ps in every mode
   * - Global route
     - 25 edges over 75%
     - 175 edges over 75%, every one with free tracks
   * - Detailed route violations
     - 0
     - 0
   * - Placed cells after routing
     - 46,934
     - 46,982

The worst setup path of clk is the arbitration loop, from a lane's registered replay-due flag
through the arbiter's grant and the request crossbar into a bank's write register (+65.9 ps at SS).
The excerpt is in ``excerpts/final-11-worst-setup.txt`` and the checks' verdict lines in
``excerpts/final-11-signoff.txt``.

The project's own checks passed on this layout: the scan shift through all 16 chains, the four
reset starts of the netlist with no unknown control output, MBIST through the TAP in 2,852 cycles
and a planted fault in return buffer 2 named as such, the SLVT share, the outline, the chain lengths
and the clock insertion and skew in all five modes.

The timing audits of the sign-off run (clocks, sdc, constrained, exceptions) take about 40 minutes
a mode on one core, and had not finished when this record was written.
