place-1: first placement
========================

The first netlist (``REPLAY_DEPTH`` 8, 38,399 cells, 10,290 flops) was placed on a 133.92 x 200.88 um
die, sized so that the placed cells, taps and macros fill 53% of the core. The clock was 937.5 MHz
from the start, with scan flops, clock gates, 5% derates and 28 ps of uncertainty.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Placed cells (taps aside)
     - 42,912
   * - Cell and tap area, macro area
     - 7,226 um2, 6,554 um2
   * - Utilization
     - 54.1%
   * - Setup WNS of clk (ideal clocks)
     - +149 ps
   * - Setup WNS of all groups
     - -363 ps
   * - Scan chains
     - 16 of 643 to 644 flops, 60 lockup latches

The worst clk paths were the replay-full stall from one lane's queue count into another lane's address
generator (+149 ps), the arbitration loop from a replay head's due flag through the arbiter and the
request crossbar into a bank's write register (+149 ps), and the store element extraction (+162 ps).
No RTL path needed fixing at this point.

The -363 ps came from ``scan_in[0]`` into the scan input of the TAP's falling-edge ``tdo`` flop, which
the constraints then timed as a path from clk to tck in the functional modes. Scan chains hop clocks
only in shift mode, so the constraints now bound such hops like any other crossing.
