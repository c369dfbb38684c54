final-10: first full sign-off run
=================================

The layout of ``final-9`` was built again with the synchronizers kept whole in the scan chains, the
lockup latches tied to the supplies, the trunk nets renamed, and ``tdo`` timed from clk's falling
edge in the test modes (commit 0d78175). The full sign-off run then ran every check in every mode.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, bench, coverage, mutants, gatesim
     - pass (coverage 99.9% of lines, 99.2% of branches; mutants 27 of 30 and 19 of 20)
   * - size, equiv, rtl, crossings
     - pass (crossings 16 of 16)
   * - structure
     - fail: 104 unread inputs, the reserved ``uop_data`` bits 127 to 51 and ``rp_wdata`` 31 to 5,
       which the interface leaves unused; listed under ``[[allow]]`` since
   * - placement, macros, grid, routing, drc, lvs
     - pass (drc: no marker outside the rules that stock blocks break too)
   * - parasitics, corners, electrical, slack
     - pass (slack 90 of 90 items over five modes and three corners)
   * - power, ir
     - pass: static drop 1.39% on VDD and 2.21% on VSS against 2.4%
   * - clocks, sdc, constrained, exceptions
     - pass (clocks 43 of 43, sdc 49 of 49, constrained 40 of 40, exceptions 3 of 3)
   * - goals
     - pass (4.0 elements per cycle, 7 cycles of load latency)
   * - record
     - fail: no ``runs/signoff.csv`` yet, since the run was made without ``--record``

The verdict was SIGNOFF FAIL with 27 checks passed and structure and record failed. The power of the
workload's window came to 44.4 mW, 26 mW of it the SRAMs. The timing audits behind clocks, sdc,
constrained and exceptions took about 70 minutes of the run's 111.

The drop on VSS is the larger one because VSS has eight bumps over the die against VDD's twelve, and
the top row of VSS pads is cut by the core edge. The IR figures rest on the SRAM power of the
specification, 2.5 mW a bank and 1.5 mW a return buffer, with the views' own internal power and
leakage taken out, so they are estimates.
