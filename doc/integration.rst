Integration notes of the VLSU bank slice
========================================

The slice (top module ``vlsu``) is one flat ASAP7 block of 136.08 x 204.12 um, clocked by ``clk`` at
937.5 MHz, with 12 SRAM macros and about 49,000 placed cells. Vector issue and the register file
meet it on the west edge, the cache controller on the east edge, and the register port, the TAP and
the scan ports on the south edge. ``clk`` and ``rst_n`` enter at the southwest corner, where the
cluster clock spine ends. Signals use M1 to M7, and M8 and M9 carry the power grid. This page tells
you what you need to place the slice in the cluster top: its clock, port budgets, power, supply
bumps, resets and test access. The ports and protocols themselves are in *Interface of the VLSU bank
slice*.

Every figure below names the run that made it, as listed in *Runs*. The layout is that of release
1.1, built by run ``final-13``, ``make signoff`` from a clean checkout of commit ec2b8bb on the
frozen outline. Its sign-off timing, power and IR drop outputs are the source unless a table says
otherwise. Release 1.2 changes only the metal of that layout (`Release 1.2`_); its sign-off figures,
from run ``release-1.2``, differ from these by at most 0.5 ps of slack.

Floorplan
---------

.. image:: images/vlsu_floorplan.png
   :alt: Floorplan of the slice with the SRAM macros, the unit regions, the pins by edge and the clock trunk
   :width: 100%

The data flows from west to east. The four return buffers stand in a column near the west edge, the
lanes, arbiter and crossbars fill the middle, and the eight banks stand in two mirrored columns on
the east with their pins facing a shared channel. The clock trunk runs from the ``clk`` pin to the
centre of the register mass. Every macro keeps 10 um from the die edge.

.. list-table:: Macro placement, run ``final-13`` (lower left corner from the die origin)
   :header-rows: 1

   * - Instance
     - Macro
     - Size (um)
     - x (um)
     - y (um)
     - Orientation
   * - ``g_bank[0,2,4,6].u_bank.u_ram.u_macro``
     - ``fakeram_256x64``
     - 16.72 x 42.00
     - 68.58
     - 12.96, 58.32, 103.68, 149.04
     - MY
   * - ``g_bank[1,3,5,7].u_bank.u_ram.u_macro``
     - ``fakeram_256x64``
     - 16.72 x 42.00
     - 109.35
     - 12.96, 58.32, 103.68, 149.04
     - R0
   * - ``g_retbuf[0..3].u_retbuf.u_ram.u_macro``
     - ``fakeregfile_64x64``
     - 8.36 x 28.00
     - 19.17
     - 19.44, 64.80, 110.16, 155.52
     - R0

Clock
-----

The ``clk`` pin is on M5 at the south edge, 6.01 um from the southwest corner (pin centre at x =
6.012 um, y = 0), and ``rst_n`` is beside it at x = 7.020 um. Both are fixed by the pin placement
script. A buffered trunk of ``BUFx16f_ASAP7_75t_L`` cells on M6 and M7, with double width and
spacing, carries the clock to the centre of the register mass, and one tree is built from its end.
The macro clock pins hang on that tree, so the macros are balanced with the registers.

You balance the slice against the register file and the cache controller by its mean clock arrival
at the registers, because every port budget counts from that arrival. Treat the slice's ``clk`` pin
as a clock sink with the insertion delay below, and arrange your tree so that the edge reaches the
``clk`` pin that much earlier than your own registers.

.. list-table:: Clock arrival of ``clk`` at the registers, from the ``clk`` pin, run ``final-13``
   :header-rows: 1

   * - Figure
     - SS (0.63 V, 100 C)
     - FF
     - Source
   * - Mean arrival (insertion delay)
     - 262.9 ps (262.8 in shift and capture)
     - 154.2 ps
     - sign-off timing, every mode
   * - Earliest and latest register
     - 245.2 to 277.5 ps
     - 141.0 to 167.2 ps
     - sign-off timing, every mode
   * - Skew over the register clock pins
     - 32.3 ps
     - 26.1 ps
     - sign-off timing, every mode
   * - Port registers, largest distance from the mean
     - 16.5 ps
     - 12.0 ps
     - sign-off timing audit, func, mbist and tap
   * - Latest sink with the macros' clock pins and the 5% late derate
     - 306.9 ps
     -
     - project's clock script, every mode
   * - Skew with the macros' clock pins and the 5% late derate
     - 44.6 ps in shift and capture, 37.8 ps in func, mbist and tap
     -
     - project's clock script, every mode

The sign-off figures cover the 10,751 register and latch clock pins of the functional modes and the
10,859 of shift and capture, where ``clk`` also clocks the ``rp_clk`` and ``tck`` registers through
the test clock muxes. The project's clock script adds the 16 macro clock pins and counts late
arrivals, which is why its figures are the larger. The specification's limits are 350 ps of
insertion and 80 ps of skew, and registers on port paths must be clocked within 30 ps of the mean.
Over all five modes and every corner, the largest distance of a port register from the mean is
16.5 ps (sign-off figure ``port_skew_ns``, run ``final-13``).

The two slow clocks reach fewer than 60 registers each. Their mean arrivals are the references of
the register port and TAP budgets.

.. list-table:: Mean arrival of the slow clocks, run ``final-13``, sign-off timing
   :header-rows: 1

   * - Clock
     - Pin
     - SS
     - FF
   * - ``rp_clk`` (100 MHz)
     - M5, south edge, x = 5.052 um
     - 121.2 ps
     - 64.5 ps
   * - ``tck`` (25 MHz)
     - M5, south edge, x = 5.148 um
     - 134.1 ps
     - 70.4 ps

Port budgets
------------

Each port budget is an input or output delay of the constraints, and counts from the mean clock
arrival at the slice's registers, not from the clock pin. At SS the reference is the register whose
clock arrives nearest the mean, 262.9 ps after the edge at the ``clk`` pin in run ``final-13``. An
input budget of 375 ps therefore means that your data must reach the pin no later than 637.9 ps
after the edge at the ``clk`` pin, and an output budget of 375 ps leaves your logic 375 ps before the
next edge at that same reference. The minimum delays are 0, so your inputs must not change before
the edge at the reference, and the slice's outputs do not change before it. Every data port has a
register with no logic between it and the pin, except the gate that holds readies and valids low in
reset.

.. list-table:: Port budgets of the constraints
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Input delay, max and min
     - Output delay, max and min
     - Modes
   * - Micro-op in
     - ``uop_valid``, ``uop_data``, ``uop_ready``, ``uop_done``, ``uop_done_id``
     - ``clk``
     - 375 ps, 0
     - 375 ps, 0
     - func, mbist, tap, capture
   * - Writeback out
     - ``wb_*``
     - ``clk``
     -
     - 420 ps, 0
     - func, mbist, tap, capture
   * - Store data in
     - ``st_valid``, ``st_data``, ``st_ready``
     - ``clk``
     - 420 ps, 0
     - 420 ps, 0
     - func, mbist, tap, capture
   * - Refill in, evict out
     - ``rf_*``, ``ev_*``
     - ``clk``
     - 470 ps, 0
     - 470 ps, 0
     - func, mbist, tap, capture
   * - Register port
     - ``rp_*``
     - ``rp_clk``
     - 4.0 ns (40% of 10 ns), 0
     - 4.0 ns, 0
     - func, mbist, tap
   * - TAP
     - ``tms``, ``tdi``, ``tdo``, ``tdo_en``
     - ``tck``
     - 16 ns (40% of 40 ns), 0
     - 16 ns, 0
     - func, mbist, tap
   * - Scan and test
     - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - ``clk``
     - 40% of the ``clk`` period, 0
     - 40% of the ``clk`` period, 0
     - all
   * - Every ``clk`` data port in shift
     - ``uop_*``, ``wb_*``, ``st_*``, ``rf_*``, ``ev_*``
     - ``clk`` at 10 ns
     - 4.0 ns, 0
     - 4.0 ns, 0
     - shift
   * - Register port and TAP in test
     - ``rp_*``, ``tms``, ``tdi``, and ``tdo``, ``tdo_en`` from the falling edge
     - ``clk``
     - 40% of the ``clk`` period, 0
     - 40% of the ``clk`` period, 0
     - shift, capture

Forty percent of the ``clk`` period is 426.7 ps in capture and 4.0 ns in shift. Data inputs are
timed as driven by a ``BUFx2_ASAP7_75t_R`` and clocks by a ``BUFx4_ASAP7_75t_R``, and every output
drives 10 fF. Your drivers must be at least that strong and your loads no larger.

``rst_n`` and ``rp_rst_n`` are asynchronous. Each must reach the first stage of its three-stage
synchronizer within one period of its clock (1.0667 ns for ``rst_n``, 10 ns for ``rp_rst_n``, which
takes the ``clk`` period in the test modes), and neither has a hold check.

Power
-----

The table gives the power of each phase of the testbench's workload run, analysed on the routed
layout of ``final-13`` at the typical corner (0.7 V, 25 C). The activity comes from the workload run
on the routed netlist in the simulator, dumped whole and windowed on each phase. Parasitics are
extracted from the routed wires. Register, clock and logic power are OpenROAD's Sequential, Clock
and Combinational groups. The SRAM column is the specification's figure for this analysis, 2.5 mW
for each bank and 1.5 mW for each return buffer (26 mW in all), the same in every phase. The kit's
SRAM views are used with their internal power and leakage removed, so that the specified figure is
not counted twice. What remains of the macros (the Macro group) is the switching of their read data
nets, in its own column.

``make power-phases`` builds the table (``scripts/power_phases.tcl``, with ``POWER_DEF`` naming the
layout). The script takes its windows from the phase lines of the workload run's log. The peak
window is the testbench's power window, 1,500 cycles of loads on all four lanes alternating with
refills, which is the one that the sign-off power and IR drop checks use.

.. list-table:: Power by phase, run ``final-13``, typical corner (generated by ``make power-phases``)
   :header-rows: 1

   * - Phase
     - Window (ns)
     - Cycles
     - Registers (mW)
     - Clock (mW)
     - Logic (mW)
     - SRAM outputs (mW)
     - SRAMs, specified (mW)
     - Total (mW)
   * - Refill of all 256 lines
     - 292.1 to 843.2
     - 517
     - 5.48
     - 3.20
     - 3.74
     - 0.00
     - 26.00
     - 38.42
   * - Loads back to back (four-field, short and mixed, with bubbles)
     - 843.2 to 1753.6
     - 854
     - 6.23
     - 3.18
     - 5.04
     - 0.74
     - 26.00
     - 41.19
   * - Loads alternating with refills (the peak power window)
     - 1860.2 to 3459.2
     - 1500
     - 6.80
     - 3.19
     - 8.17
     - 1.19
     - 26.00
     - 45.35
   * - Eight-field 64-bit stores
     - 3533.8 to 3758.7
     - 211
     - 7.73
     - 3.28
     - 8.05
     - 0.69
     - 26.00
     - 45.74
   * - Four-field 8-bit stores
     - 3758.7 to 4593.4
     - 783
     - 6.00
     - 3.16
     - 4.63
     - 0.09
     - 26.00
     - 39.89
   * - Evicts of the stored lines
     - 4593.4 to 5287.4
     - 651
     - 5.56
     - 3.25
     - 2.30
     - 0.37
     - 26.00
     - 37.49
   * - Whole run after reset
     - 292.1 to 5287.4
     - 4686
     - 6.23
     - 3.20
     - 5.63
     - 0.65
     - 26.00
     - 41.71

The peak window comes to 45.35 mW. The sign-off power check of ``final-13`` gave 45.0 mW over the
testbench's power window, with activity from a workload run of its own in another simulator. Note
that the eight-field stores draw 45.74 mW, 0.9% more than the peak window that the specification
takes for the drop analysis, well within the factor of 1.25 of the drop limit. The clock tree takes
about 3.2 mW in every phase. Glitch power is left out, because the simulation has no cell delays.
The SRAM figure is specified, not measured, so every total here is an estimate.

Power grid and bumps
--------------------

The grid has M1 and M2 rails on every row, M5 straps (0.12 um, 5.4 um pitch), M6 straps (0.288 um,
5.4 um pitch), M8 straps (2.0 um, one of each rail every 10.8 um) and M9 straps (2.96 um, 4.16 um
apart, two of VDD and then two of VSS, the group of four repeated every 50/3 um). M7 carries no
supply. The M9 straps cover the whole core, so a pad of either rail anywhere on the bump array below
lands on two straps of its own rail.

The slice is fed from one bump array on a 50 um pitch, shared by VDD and VSS. The drop was analysed,
and the slice signed off, only for the placement below, so the cluster top must meet all of it.

.. image:: images/vlsu_bump_map.png
   :alt: Bump pads of the shared array by rail, checkerboard with VDD where i + j is even, over the M9 and M8 straps
   :width: 100%

The picture (``make bump-map``) shows the signed-off assignment over the final layout's straps, with
the feed points that the drop analysis uses.

.. list-table:: Requirements on the cluster top's bumps over the slice
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Requirement
   * - Array
     - One array on a 50 um pitch, shared by VDD and VSS, pads about 20 um wide
   * - Position
     - Sites at (25 + 50i, 25 + 50j) um from the slice's die origin, that is at (25, 25) um modulo
       50 um in the slice's own frame: x = 25, 75 and 125 um, y = 25, 75, 125 and 175 um (12 sites)
   * - Pattern
     - Checkerboard, either assignment: VDD where i + j is even and VSS where it is odd, or the
       reverse. Six bumps a rail.
   * - Orientation
     - R0 only. A mirrored, rotated or shifted instance meets a different set of sites (8 to 15 on
       this die) and must be analysed again.
   * - Current a bump
     - 10.7 mA at the peak power of 45.0 mW (one rail's 64 mA over six bumps, run ``final-13``)

.. list-table:: Static IR drop at the peak window on the layout of run ``final-13``, by bump pattern
   :header-rows: 1

   * - Pattern
     - VDD
     - VSS
     - Share of the 2.4% limit, worse rail
     - Left for the levels above
     - Source
   * - Checkerboard, VDD where i + j is even
     - 10.35 mV (1.48%)
     - 11.57 mV (1.65%)
     - 69%
     - 5.2 mV (0.75%)
     - ``make ir-patterns``, and the sign-off ``ir`` check of the release run
   * - Checkerboard, VDD where i + j is odd
     - 10.53 mV (1.50%)
     - 11.55 mV (1.65%)
     - 69%
     - 5.2 mV (0.75%)
     - sign-off ``ir`` check of ``final-13``
   * - Rows, VDD at y = 25 and 125 um
     - 10.81 mV (1.54%)
     - 11.38 mV (1.63%)
     - 68%
     - 5.4 mV (0.77%)
     - ``make ir-patterns``

The specification's limit is 3% per rail at 1.25 times the peak power, which is 2.4% (16.8 mV at
0.7 V) at the peak workload. The specification gives the whole limit to the slice, since it is fed
straight from the bumps above it. In the cluster the drops of the levels add, so whatever your bumps,
package and top grid add between the supply and the slice's M9 straps must stay within the remainder
above. The analysis took the SRAM power as specified, so these drops are estimates.

A top that alternates the rails by rows (VDD on the rows at y = 25 and 125 um) also stays within the
limit, with about the same margin, because each rail's 46 um of M9 carries the 77 um of core beyond
its last bump row. The worst drop of every pattern lies at the same cells near the middle of the die,
between the bumps. Release 1.0 was analysed on a grid of 20 bumps, a 50 um array for each rail offset by
25 um, which the shared array cannot give. Measured again on the 1.0 layout with the shared array,
its VSS rail dropped 2.76% and 2.61% with the two assignments, over the limit (runs ``ir-1.0-even``
and ``ir-1.0-odd``), because no VSS strap lay under half of the pads.

Resets
------

Each clock domain has its own reset, and none depends on another. ``rst_n`` resets the ``clk``
domain and ``rp_rst_n`` the register port side, each through a three-stage synchronizer. The TAP has
no TRST pin and is reset from ``tms``. At power-up, with all three clocks running:

#. Hold ``rst_n`` and ``rp_rst_n`` low.
#. Reset the TAP: ``tms`` high for at least five rising edges of ``tck``, then low, which leaves the
   TAP in Run-Test/Idle with ``IDCODE`` selected and the MBIST request cleared.
#. Release ``rst_n``. It must have been low for at least four rising edges of ``clk``. The readies
   rise at most four ``clk`` edges after it rises.
#. Release ``rp_rst_n``, low for at least four rising edges of ``rp_clk``. ``rp_ack`` follows the
   same rule on ``rp_clk``.

This is the order that the netlist of ``final-13`` was checked in from an unknown state, with no
control output unknown afterwards. Releasing ``rst_n`` while the TAP reset is still under way was
checked from all-zero, all-one and random starts and is also safe, because the ``clk`` side starts
MBIST only on a request that it has seen low since its own reset.

Later, each reset may be used alone, also in mid-traffic. *Interface of the VLSU bank slice*,
section Resets, lists what each one drops. While ``rst_n`` is low, and from two ``clk`` edges after
it falls, every ready and ``wb_valid``, ``uop_done`` and ``ev_valid`` are low, so no port takes a
transfer while its logic is in reset.

After every ``rst_n`` reset, the cache controller must:

- treat every line of the array as invalid and refill it before use, because the array contents are
  undefined and the slice keeps no valid bit (the same holds after an MBIST run);
- drop its record of every micro-op accepted without ``uop_done``, of a refill not yet written and of
  an evict without ``ev_valid``, and issue them again if they are still wanted;
- write ``CONTROL`` and ``AGE_LIMIT`` again if it uses values other than their resets (plain
  interleaving, an age limit of 4), while no line is valid.

A register access under way across an ``rst_n`` reset completes once in releases 1.3, 2.1, 3.1 and
4.1, as the interface's Resets section states. With releases 1.0 to 1.2, 2.0, 3.0 and 4.0, keep
``rst_n`` high while a register access is under way, because there the access can be performed again
and a later ``rp_ack`` taken for the next access.

``rp_rst_n`` leaves the control registers and the array as they are, and drops only a register
access that the ``clk`` side has not yet performed. A TAP reset clears the instruction and the MBIST
request, and lets a run that has already started go on to its end.

Scan
----

Every register of the slice is a scan flop, stitched into 16 chains by location after placement.
With ``test_mode`` high, the test clock muxes feed ``clk`` to the ``rp_clk`` and ``tck`` registers,
so every register shifts and captures on ``clk``. Hold ``test_mode`` at 0 in every functional mode.

.. list-table:: Scan modes
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - ``clk``
   * - Shift
     - 1
     - 1
     - 100 MHz (10 ns)
   * - Capture
     - 1
     - 0
     - 937.5 MHz (1.0667 ns), at speed

In shift, chain ``c`` runs from ``scan_in[c]`` to ``scan_out[c]`` and moves one place on each rising
edge of ``clk``. Drive ``scan_in`` and sample ``scan_out`` within the port budgets above (4.0 ns
from the mean arrival at 100 MHz). The scan flops have an inverting output, so a chain with an odd
number of flops returns its pattern inverted. A ``DLLx1_ASAP7_75t_R`` lockup latch stands wherever a
chain changes clock-tree branch or clock, 94 in all. Chain 0 begins with the two falling-edge
registers of the TAP (``tdo``, ``tdo_en``), each of which passes a bit on in half a cycle, so its
first bit leaves after 671 shifts. The synchronizer stages stay whole in their chains, and ``rst_n``
and ``rp_rst_n`` may be at either level during shift (the netlist run held both low).

.. list-table:: Chains of run ``final-13`` (chain report of the flow, and the project's scan shift run on the netlist)
   :header-rows: 1

   * - Chain
     - Flops
     - Lockup latches
     - Shifts to the first bit out
     - Pattern at ``scan_out``
   * - 0
     - 672
     - 17
     - 671
     - upright
   * - 1
     - 673
     - 0
     - 673
     - inverted
   * - 2
     - 673
     - 2
     - 673
     - inverted
   * - 3
     - 673
     - 26
     - 673
     - inverted
   * - 4
     - 673
     - 3
     - 673
     - inverted
   * - 5
     - 672
     - 1
     - 672
     - upright
   * - 6
     - 673
     - 21
     - 673
     - inverted
   * - 7
     - 673
     - 4
     - 673
     - inverted
   * - 8
     - 673
     - 0
     - 673
     - inverted
   * - 9
     - 673
     - 5
     - 673
     - inverted
   * - 10
     - 672
     - 2
     - 672
     - upright
   * - 11 to 15
     - 673
     - 3, 2, 3, 3, 2
     - 673
     - inverted

A full load or unload takes 673 shifts, 6.73 us at 100 MHz. The chain lengths agree within 1% (672
to 673). The shift run on the ``final-13`` netlist passed every chain. Sign-off timing met shift and
capture at every corner, with the least hold slack +10.7 ps at FF.

MBIST
-----

March C- runs on all 12 macros in parallel at speed, started and read through the TAP. The TAP
follows IEEE 1149.1 without TRST. ``tms`` and ``tdi`` are sampled on the rising edge of ``tck``, so
drive them on the falling edge. ``tdo`` changes on the falling edge and is driven while ``tdo_en``
is high. Data registers shift least significant bit first.

.. list-table:: TAP instructions (4-bit instruction register, captures 0001)
   :header-rows: 1

   * - Code
     - Instruction
     - Data register
   * - 0001
     - ``IDCODE``
     - 32 bits, 0x10051001 (release 1.2), 0x00051001 (releases 1.0 and 1.1)
   * - 1000
     - ``MBIST_CTRL``
     - 1 bit, the start request. Capture-DR takes its value, Update-DR sets it.
   * - 1001
     - ``MBIST_STATUS``
     - 16 bits: bit 0 done, bit 1 pass, bit 2 busy, bit 3 zero, bits 11:4 fail bits of banks 0 to 7,
       bits 15:12 fail bits of return buffers 0 to 3
   * - 1111 and the rest
     - ``BYPASS``
     - 1 bit, captures 0

The sequence starts with the slice out of reset and the TAP in Run-Test/Idle. The ``tms`` values are
given from Run-Test/Idle back to it, one per rising edge of ``tck``.

.. list-table:: MBIST through the TAP
   :header-rows: 1

   * - Step
     - ``tms``
     - ``tdi``, first bit first
     - What you see
   * - Load ``MBIST_CTRL``
     - 1 1 0 0, then 0 0 0 1, then 1 0
     - 0 0 0 1 on the four shift edges
     - ``tdo`` gives 1 0 0 0, the captured 0001
   * - Clear the request, if it may be 1
     - 1 0 0, then 1, then 1 0
     - 0
     - ``tdo`` gives the request as it was
   * - Set the request (start)
     - 1 0 0, then 1, then 1 0
     - 1
     - ``tdo`` gives 0. The run starts within a few ``clk`` cycles of Update-DR.
   * - Load ``MBIST_STATUS``
     - 1 1 0 0, then 0 0 0 1, then 1 0
     - 1 0 0 1
     - ``tdo`` gives 1 0 0 0
   * - Poll the status
     - 1 0 0, then fifteen 0 and a 1, then 1 0
     - 16 zeros
     - 16 status bits, taken at Capture-DR. Repeat until done is 1.
   * - Read the result
     -
     -
     - done 1, busy 0, pass 1 and every fail bit 0 on a good part. With releases 1.0 to 1.2,
       2.0, 3.0 and 4.0, poll again if done and busy are both 1: for one ``tck`` cycle at the end of
       a run those releases can capture ``0x0007``.

The ``clk`` side starts a run only on a request that it has seen at 0 since its own reset and since
the last run. A TAP reset clears the request, so the first run after it needs no clearing step, and
every later run does. Once the start is seen, ``uop_ready`` stays low until the slice is idle, and
then every ready, ``wb_valid``, ``uop_done`` and ``ev_valid`` stay low until the run ends. The
register port's ``STATUS`` register shows bit 1 (MBIST busy) meanwhile. Afterwards the array and the
return buffers hold no valid data, so the cache controller must refill every line before use.
``rst_n`` ends a run without a result, and a TAP reset does not end it.

.. list-table:: MBIST cycle counts
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - Run, from the end of the TAP sequence that sets the request (the falling ``tck`` edge one
       cycle after Update-DR) to the end of the quiet ports
     - 2,558 ``clk`` cycles (2,576 for a start in mid-traffic), so about 2,596 from the falling
       edge in Update-DR
     - sign-off bench on the RTL, ``final-13``
   * - From the start to the first status read with done set, polling as above
     - 2,852 ``clk`` cycles
     - project's MBIST run on the ``final-13`` netlist
   * - Whole sequence, from the end of reset to the result
     - about 3,450 ``clk`` cycles (start at cycle 807, reset released at cycle 211)
     - project's MBIST run on the ``final-13`` netlist

A status poll takes 21 ``tck`` cycles, about 790 ``clk`` cycles, so the run's end is seen at the
fourth poll. The specification's bound is 40,000 cycles. A planted stuck cell in return buffer 2 was
reported with its fail bit on the same netlist.

Hand-off views
--------------

You build every view with ``make handoff``. It reads the final layout of the flow folder named by
``FLOW_BUILD`` (by default ``build/flow``) and writes into ``build/handoff/``. A view is written
again only when the content of its inputs changes. The target fails if the timing model disagrees
with the routed block, or if the committed pin order differs from the layout.

.. list-table:: Hand-off views under ``build/handoff/``
   :header-rows: 1

   * - View
     - File
     - Written by
   * - Merged GDS (the flow's final GDS)
     - ``vlsu.gds``
     - ``make handoff``
   * - Netlist, logic cells only
     - ``vlsu.v``
     - ``scripts/handoff_layout.tcl``
   * - Netlist with taps, fillers, decaps and supplies
     - ``vlsu_physical.v``
     - ``scripts/handoff_layout.tcl``
   * - LEF abstract: pins, obstructions on M1 to M7, VDD and VSS on the M8 and M9 grid
     - ``vlsu.lef``
     - ``scripts/handoff_layout.tcl``, ``scripts/finish_abstract.py``
   * - Timing model at SS, for setup
     - ``vlsu_ss.lib``
     - ``scripts/handoff_views.tcl``, from ``constraints/views.sdc``
   * - Timing model at FF, for hold
     - ``vlsu_ff.lib``
     - ``scripts/handoff_views.tcl``, from ``constraints/views.sdc``
   * - Parasitics at SS and FF
     - ``vlsu_ss.spef``, ``vlsu_ff.spef``
     - ``scripts/handoff_views.tcl``
   * - Constraints of each mode, plain SDC
     - ``sdc/func.sdc``, ``sdc/mbist.sdc``, ``sdc/tap.sdc``, ``sdc/shift.sdc``, ``sdc/capture.sdc``
     - ``scripts/handoff_sdc.tcl``
   * - Model check results
     - ``check/model_ss.txt``, ``check/model_ff.txt``
     - ``scripts/port_timing.tcl``, ``scripts/check_timing_model.py``

The pin order of every pin by side, with its layer and position, is committed as
``doc/pin_order.csv``. ``make pin-order`` writes it from the final DEF (``scripts/pin_order.py``).

Each timing model is written in a session that loads only its own corner's libraries, from
constraints that leave the clock ports undriven, with ``scan_en`` free so that the scan ports keep
their arcs. The model includes the slice's clock tree in its arcs: a setup or hold value counts from
the clock edge at the slice's clock port, and a clock-to-output delay runs from that edge to the
output port. ASAP7 has one extraction rule set, so the SS and FF parasitics come from the same rules.
The mode SDCs hold their port budgets as ``-reference_pin`` on a register clock pin of the slice, and
need nothing beyond the netlist to be read.

The model writer leaves out every path exception with ``-to`` or ``-through``. The views'
constraints therefore restate the slice's two such exceptions at the ports in forms that the writer
keeps, and apply each only while it drops exactly the same paths. The hold false paths of ``rst_n``
and ``rp_rst_n`` are given from the whole port, because each port's only endpoint is the first flop
of its synchronizer. The false path from ``scan_en`` to the ``rp_clk`` and ``tck`` registers is given
as disabled scan enable checks on those registers, because every such path ends on one of these
checks and nothing else reaches them. The model has no hold arc on the two resets, and checks
``scan_en`` against ``clk`` alone, as the slice's own constraints do.

The model carries the slice's derates (5%, and 10% on the SRAMs' own delays) in its setup and hold
values and nothing else of the constraints' margins, as the table shows. Your top-level timer must add its own clock uncertainty to
every check through the slice's ports, and derate the model's clock-to-output arcs like those of
any cell. Apply no further derate to the model's setup and hold values.

.. list-table:: What the timing model carries
   :header-rows: 1

   * - Figure
     - Derates carried
     - Clock uncertainty carried
     - The top adds
   * - Input setup
     - Late (1.05) on the data path from the port, early (0.95) on the capture clock path
     - None
     - Setup uncertainty
   * - Input hold
     - Early (0.95) on the data path from the port, late (1.05) on the capture clock path
     - None
     - Hold uncertainty
   * - Clock-to-output, late and early
     - None
     - None
     - Its own derates on the arcs, and its clock uncertainty at the register that captures the output

This was read from the model's arcs against the slice's own path reports. With the slice's clock
uncertainty set to zero (28 ps setup, 8 ps hold) the model is written unchanged. Without the derates on
the clock paths, the setup of ``uop_valid`` drops by 11.7 ps at SS and 6.9 ps at FF, and its hold by
12.8 ps and 7.6 ps, which is 5% of its capture clock latency. The clock-to-output delays do not change
with either.

The model check times the routed slice flat under the same convention: zero budgets on every port
against each clock that captures or launches it, no clock uncertainty, the derates kept for the
inputs and left out for the outputs. It compares every figure, setup and hold of each input against
each clock and clock-to-output late and early of each output, at both data edges and at SS and FF,
with the model within 2 ps or 2%. A figure that only one of the two holds fails, and so does a line of
the flat table that cannot be read. About 1,770 ports have arcs, which gives about 7,000 figures a
corner, and the flat timing takes two to three minutes a corner.

Spare cells
-----------

The slice holds 448 spare cells and 64 tie cells for a metal-only fix. They stand in clusters of
about seven cells over the placed logic of each main unit, and every one is named
``spare_<unit>_<kind>_<n>``, so you find them all with ``get_cells spare_*`` and those of one unit
with, for example, ``get_cells spare_lane2_*``. The kinds are ``dff``, ``nand2``, ``nor2``, ``inv``,
``ao21``, ``ao22``, ``mux`` and ``buf``. A mux spare is a pair, ``spare_<unit>_mux_<n>_ao22`` and
``spare_<unit>_mux_<n>_inv``, because the kit has no mux cell. Wire the select to the inverter's ``A``
and the AO22's ``B1``, the inverter's ``Y`` to ``A1``, and the data inputs to ``A2`` (select low) and
``B2`` (select high).

.. list-table:: Units and their spares
   :header-rows: 1

   * - ``<unit>``
     - Placed beside
     - Cells
   * - ``lane0`` to ``lane3``
     - cells named ``g_lane[i].*``
     - 28 each
   * - ``arbiter``
     - unnamed logic fed by the lanes that feeds the lanes and the banks
     - 28
   * - ``request_xbar``
     - unnamed logic fed by the lanes that feeds only the banks
     - 28
   * - ``response_xbar``
     - ``u_response_xbar.*``
     - 28
   * - ``sequencer``
     - ``u_sequencer.*`` and ``u_uop_queue.*``
     - 28
   * - ``line_port``
     - ``u_line_port.*``
     - 28
   * - ``regport``
     - ``u_regport.*``, ``u_tap.*`` and ``u_mbist.*``
     - 28
   * - ``bank0`` to ``bank7``
     - ``g_bank[i].*``
     - 14 each
   * - ``retbuf0`` to ``retbuf3``
     - ``g_retbuf[i].*``
     - 14 each

Synthesis flattens the arbiter and the request crossbar into logic without names of their own, so
their spares are placed by connectivity, with the rule that the floorplan picture uses.

Every input of a spare, the flop's ``D`` and ``CLK`` included, is tied low by its cluster's
``TIELOx1_ASAP7_75t_R`` (``spare_<unit>_tielo_<n>``, on the net ``spare_<unit>_low_<n>``). Every
output is left open. The spares, their tie cells and the tie nets are dont_touch, so repair, resizing
and buffer removal keep them as placed. The spare flops are clocked by nothing and belong to no scan
chain, and the chain checks leave out spare flops whose clock pin is still on a tie net. A flop that you connect to ``clk`` adds
one sink to the tree, so check the skew after the change.

A metal-only change takes an input off its tie net and wires it, and wires the output to its load.
The cells keep their places, so the base layers do not change, and sign-off's frozen check with
``keep = ["base_layers"]`` confirms it.

ECO 1 used ten of these cells (eight in ``regport``, two in ``sequencer``), listed in the
specification's section on ECO 1. The reused flop ``spare_regport_dff_2`` keeps its name, is
clocked by the leaf of ``u_regport.cfg_hash`` and sits in chain 0 behind the scan mux pair
``spare_regport_mux_0``. 438 spare cells remain.

Release 1.2
-----------

Release 1.2 is release 1.1 with ECO 1, a change made in the metal layers on spare cells. It adds
``CONTROL`` bit 1 (``serialize``), which lets software run micro-ops one at a time, and raises the
IDCODE version field from 0 to 1. Nothing changes with the bit at 0, cycle for cycle, so a cluster
whose software never sets it sees release 1.1's behaviour apart from the IDCODE.

.. list-table:: Metal revisions
   :header-rows: 1

   * - Release
     - Layout
     - IDCODE
     - ``CONTROL`` bit 1
   * - 1.1
     - run ``final-13``
     - ``0x00051001``
     - ignored, reads 0
   * - 1.2
     - run ``final-13`` with ECO 1 (run ``eco-1``)
     - ``0x10051001``
     - ``serialize``

The base layers, up to and including M1, are those of release 1.1, and so are the pins, the
outline, the abstract and the pin order. The change needs new masks for V1 and M2 to M7 with their
vias (V1 to V6), 12 masks in all. M8, M9 and the vias that feed them (V7, V8) are unchanged. ``make
masks`` lists them by comparing the two GDS files layer by layer, and ``make handoff`` writes the
list beside the views (``masks.txt``).

After taking release 1.2 you must re-run at the top:

- DRC and LVS of the top with the new GDS, since the signal metal changed over the register port and
  the sequencer.
- Timing of the top with the timing views and SPEF of release 1.2, written from the ECO layout. The
  abstract is unchanged, but the wires of the register port and of the micro-op port's ready
  register changed.
- Any test program that checks the IDCODE, which now reads ``0x10051001``, and the scan patterns,
  since chain 0 holds one more flop (673).
- Software that writes ``CONTROL`` must write bits 31:2 as 0, and bit 1 only to serialize.

The 1066.7 MHz grade
--------------------

A faster cluster whose fabric runs at one eighth of LPDDR5X-8533 takes the slice's second grade,
with ``clk`` at 1066.7 MHz (0.9375 ns). Its logic is release 1.2's, so the interface, the registers,
the IDCODE (``0x10051001``) and every cycle count are the same as in release 1.2. Its outline, ports,
pins, pin order, abstract and M8 and M9 grid are release 1.2's too, so the cluster's floorplan takes
either grade in the same place with the same bumps. Inside, the cells, wires and chains are its own.

.. list-table:: The two grades
   :header-rows: 1

   * - Item
     - 937.5 MHz grade (release 1.2)
     - 1066.7 MHz grade
   * - ``clk`` period
     - 1.0667 ns
     - 0.9375 ns
   * - Sign-off configuration
     - ``signoff/vlsu_eco1.toml``
     - ``signoff/vlsu_1067.toml``
   * - Constraints
     - ``constraints/*.sdc``
     - ``constraints/1067/*.sdc``, the same files with ``clk`` at 937.5 ps
   * - Layout
     - run ``final-13`` with ECO 1
     - variant ``g1067``
   * - Hand-off
     - ``make handoff``, ``build/handoff/``
     - ``make g1067-handoff``, ``build/handoff_1067/``
   * - Port budgets
     - 375, 420, 470 ps; register port 40%
     - the same
   * - Abstract and pin order
     - ``build/handoff/vlsu.lef``, ``doc/pin_order.csv``
     - equal to release 1.2's, obstructions included
   * - Scan chains
     - 16 chains of 672 to 673 flops, 94 lockup latches
     - 16 chains of 672 to 673 flops in the grade's own placement order, 87 lockup latches
       (``build/handoff_1067/scan_chains.rpt``)
   * - Timing views
     - ``vlsu_ss.lib``, ``vlsu_ff.lib``, ``vlsu_ss.spef``, ``vlsu_ff.spef``, ``sdc/*.sdc``
     - the same names in ``build/handoff_1067/``, each corner written in a session of its own; the
       same 1,891 ports and 2,646 arcs, with the grade's own values
   * - Setup and hold inside the slice
     - setup +26.5 ps at SS, hold +10.6 ps at FF
     - setup +29.8 ps at SS, hold +12.8 ps at FF, every mode
   * - Clock insertion and skew
     - 306.9 ps insertion, skew 37.8 ps (44.5 ps in shift and capture)
     - 304.6 ps insertion, skew 34.5 ps (48.5 ps in shift and capture)
   * - Power at the power window (typical corner, SRAMs as specified)
     - 44.98 mW, of which SRAM arrays 26.0 mW, leakage 0.011 mW
     - 50.97 mW, of which SRAM arrays 29.64 mW (2.85 mW a bank, 1.71 mW a return buffer), leakage
       0.018 mW
   * - Static drop at the peak window, 50 um bump array
     - 1.48% VDD, 1.65% VSS (signed-off checkerboard)
     - 1.55% VDD, 1.57% VSS (signed-off checkerboard); 1.56% and 1.59% with the other
       checkerboard; 1.61% and 1.76% with the rails alternating by rows
   * - Spare cells
     - 438 of 448 left after ECO 1
     - all 448, in release 1.1's places and kinds, for the grade's own metal ECOs

The bumps, the checkerboard and the straps are the same for both grades, so the package and the
cluster's grid need no change; the grade draws 6.0 mW more a slice, 383 mW more over 64 slices, of
which 3.6 mW a slice is the SRAMs' figure scaled by the clock. All figures are from run
``release-2.0`` (``runs/g1067.rst``); the power and drop figures rest on the specification's SRAM
power and are estimates.

Swapping grades
~~~~~~~~~~~~~~~

You swap a grade by taking the other grade's GDS, netlists, timing models, SPEF and constraints for
every slice instance; the LEF and the pin order stay. Time the top with the views of the grade that
you build, because the two grades' models differ in every arc. The port budgets are the same, so
the cluster's own paths keep their timing, and the slice takes the whole cut of the shorter period
inside. The IDCODE names the logic revision, which both grades share, so your test program must
tell the grades apart by the cluster's own identification. Each grade has its own scan patterns,
since the chains follow each layout's placement, and its own at-speed frequency for capture and
MBIST. With ``tck`` at 25 MHz, one ``tck`` cycle is 42.7 ``clk`` cycles in the faster grade against
37.5.

The narrow outline
------------------

A cluster that stacks the slices in a column beside each register file takes the narrow outline:
release 1.2's logic at 937.5 MHz on a 117.99 x 235.98 um die, twice as tall as wide. The interface,
registers, IDCODE (``0x10051001``), cycle counts, port budgets and clocks are release 1.2's. Every pin
keeps release 1.2's edge, place in the order along its edge and layer, so the cluster's wiring to the
slice only stretches; the positions are the derivative's own (``doc/pin_order_narrow.csv``). Its
figures below are from run ``narrow-1`` (``runs/narrow.rst``).

.. image:: images/vlsu_narrow_floorplan.png
   :alt: Floorplan of the narrow outline: macros, unit regions, clock trunk and pin sides
   :width: 80%

.. list-table:: Requirements on the cluster top
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Requirement
   * - Outline
     - 117.99 x 235.98 um, origin at the southwest corner, R0 only
   * - Stacking
     - Slices in a column on a 250 um pitch (five bump pitches). That leaves a 14.02 um channel
       under each slice for the cluster's wiring to its 114 south pins, and keeps every slice at the
       same offset on the bump array. Abutted slices would cover the south pins of the slice below
       and meet the array 14.02 um lower at each step, losing a bump row every few slices.
   * - Bump array
     - One array on a 50 um pitch, shared by VDD and VSS, pads about 20 um wide, at (9, 18) um modulo
       50 in the slice's frame: x = 9, 59 and 109 um, y = 18, 68, 118, 168 and 218 um (15 sites).
       The outer columns' pads reach 1 um past the slice's west and east edges; the slice's M9
       straps under them lie inside the die.
   * - Pattern
     - Checkerboard, either assignment (7 and 8 bumps a rail), or the rails alternating by rows
   * - Current a bump
     - 9.3 mA on the rail with 7 bumps at the peak power of 45.3 mW (one rail's 65 mA), 8.1 mA on
       the rail with 8
   * - Clock
     - ``clk`` at the southwest corner (x = 5.34 um on the south edge), as release 1.2

.. list-table:: The narrow outline beside release 1.2
   :header-rows: 1

   * - Item
     - Release 1.2
     - Narrow outline
   * - Outline
     - 136.08 x 204.12 um, 27,776.6 um2
     - 117.99 x 235.98 um, 27,843.3 um2
   * - Sign-off configuration
     - ``signoff/vlsu_eco1.toml``
     - ``signoff/vlsu_narrow.toml``
   * - Hand-off
     - ``make handoff``, ``build/handoff/``
     - ``make narrow-handoff``, ``build/handoff_narrow/``: GDS, netlists, LEF, Liberty and SPEF at SS
       and FF, SDC per mode, ``pin_order.csv`` and ``scan_chains.rpt``
   * - Pins
     - ``doc/pin_order.csv``
     - the same edges, order and layers; positions along the west and east edges stretched by 1.156
       and along the south edge by 0.867, snapped to the layer's tracks
   * - Port budgets
     - 375, 420, 470 ps; register port 40%
     - the same
   * - Setup and hold inside the slice
     - setup +26.5 ps at SS, hold +10.6 ps at FF
     - setup +36.1 ps at SS in func, mbist, tap and capture, hold +11.0 ps at FF (every mode at
       least that)
   * - Clock insertion and skew
     - 306.9 ps, skew 37.8 ps (44.5 ps in shift and capture)
     - 330.2 ps, skew 36.0 ps (44.2 ps in shift and capture), against 350 and 80 ps
   * - Timing model against the block
     - 7,058 of 7,058 figures a corner, largest 1.74 ps (SS), 1.13 ps (FF)
     - 7,058 of 7,058, largest 1.93 ps (SS), 1.00 ps (FF)
   * - Power at the power window (typical corner, SRAMs as specified)
     - 44.98 mW, leakage 0.011 mW
     - 45.34 mW (cells 10.19 mW internal, 9.14 mW switching, 0.010 mW leakage; SRAM arrays 26.0 mW)
   * - Scan chains
     - 16 chains of 672 to 673 flops, 94 lockup latches
     - 16 chains of 672 to 673 flops in the derivative's placement order, 87 lockup latches
   * - MBIST
     - 2,852 cycles at 937.5 MHz
     - 2,852 cycles at 937.5 MHz
   * - Spare cells
     - 438 of 448 left after ECO 1
     - all 448 with 64 tie cells, for the derivative's own metal ECOs

.. list-table:: Static IR drop of the narrow outline at the peak window, run ``narrow-1``, by bump pattern
   :header-rows: 1

   * - Pattern and offset
     - VDD
     - VSS
     - Source
   * - Checkerboard at (9, 18) um, VDD where i + j is odd (signed off)
     - 12.6 mV (1.80%)
     - 12.1 mV (1.73%)
     - sign-off ``ir``
   * - Checkerboard at (9, 18) um, VDD where i + j is even
     - 11.8 mV (1.68%)
     - 12.6 mV (1.79%)
     - ``make narrow-ir-patterns``
   * - Rows at (9, 18) um, VDD at y = 18, 118 and 218 um
     - 11.7 mV (1.67%)
     - 13.0 mV (1.85%)
     - ``make narrow-ir-patterns``
   * - Checkerboard at (9, 36) um, four rows, VDD where i + j is even
     - 12.8 mV (1.82%)
     - 12.2 mV (1.75%)
     - ``make narrow-ir-patterns``
   * - Checkerboard at (9, 36) um, four rows, VDD where i + j is odd
     - 12.4 mV (1.78%)
     - 12.7 mV (1.82%)
     - ``make narrow-ir-patterns``

Every pattern stays within the 2.4% limit, and the worst, the rows, leaves 3.8 mV (0.55%) for your
bumps, package and top grid. The worst drop of every pattern lies at the east edge, beside the
eastern bank column, where the cells are farthest from the bump columns at x = 59 and 109 um. A top
that shifts the array vertically keeps within the limit too: at (9, 36) um, the offset that leaves
four bump rows with the most core beyond the last one, the drop is 1.82%.

The insertion delay is 23 ps longer than release 1.2's because the trunk climbs to a register
centroid at 139.5 um; the top balances the slice's ``clk`` against the register file and cache
controller with the derivative's own timing models. The power and drop rest on the specification's
SRAM power and the typical-only SRAM views, so they are estimates.

The power revision
------------------

The power revision (release 4.1, with the mends of release 4.0's faults) drops into release 1.2's
place: the same function at every port, cycle for cycle outside the mended cases, the same registers, IDCODE (``0x10051001``), clocks, modes and port budgets, the
same outline, pins (shapes, edges, order of ``doc/pin_order.csv`` and layers), M8 and M9 grid and
bump array, so its LEF abstract equals release 1.2's, obstructions included. The IDCODE does not
tell the two apart; the cluster's own netlist and identification name the revision. Its figures
below are from run ``power-3`` (``runs/power.rst``), the layout signed off in the release build of
release 4.1.

.. list-table:: What the cluster takes anew and what stays
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Revision
   * - Timing models, netlist, SPEF, GDS
     - New: ``make power-handoff`` writes them to ``build/handoff_power/``. Use the revision's SS
       and FF models, not release 1.2's: its paths, gates and repair are its own. Both agree with
       the block on all 7,058 figures (largest difference 1.00 ps at SS, 0.75 ps at FF). As in
       release 1.2, the first cell of every input lies at its pin, within 32 um.
   * - Clock
     - Mean arrival at the registers 262.9 ps at SS and 154.8 ps at FF in every mode, 0 and
       0.6 ps after release 1.2's 262.9 and 154.2 ps (the specification allows 5 ps), so the
       cluster's tree stays balanced as for release 1.2. Insertion 320.8 ps, skew 53.7 ps (68.5 ps
       in shift and capture) at SS.
   * - Power
     - 39.48 mW at the power window (release 1.2: 44.978 mW), SRAMs at the specification's 26.0 mW.
   * - Drop and bumps
     - Release 1.2's array and checkerboard. About 9.4 mA a bump on six bumps a rail at 0.7 V
       (release 1.2: 10.7 mA). Drop 1.16% VDD and 1.19% VSS with the signed-off checkerboard, 1.15%
       and 1.19% with the other, 1.29% and 1.35% with the rows.
   * - Scan and MBIST
     - 16 chains of 673 to 674 flops (release 1.2: 672 to 673), so pattern files are the revision's
       own; the chain order is in ``build/handoff_power/scan_chains.rpt``. MBIST through the TAP is
       unchanged: 2,852 cycles.

Releases 1.3, 2.1 and 3.1
-------------------------

Releases 1.3, 2.1 and 3.1 are releases 1.2, 2.0 and 3.0 with ECO 2, a change made in the metal
layers on four spare cells of each layout. A register access under way across ``rst_n`` completes
once, and no ``MBIST_STATUS`` word shows done and busy together, so the two usage rules of the
earlier releases (keep ``rst_n`` high during a register access, poll again on ``0x0007``) fall away.
Everything else is the release it replaces: function cycle for cycle outside those two cases,
registers, IDCODE (``0x10051001``), clocks, modes, port budgets, outline, pins, pin order, abstract,
M8 and M9 grid, bumps and scan chains. The IDCODE does not tell a mended release from the one it
replaces; the delivery names it. Figures are from run ``mended-1`` and its hand-offs
(``runs/eco-2.rst``).

.. list-table:: What the cluster takes anew and what stays
   :header-rows: 1
   :widths: 22 26 26 26

   * - Item
     - Release 1.3 (replaces 1.2)
     - Release 2.1 (replaces 2.0)
     - Release 3.1 (replaces 3.0)
   * - Masks
     - 12 new: V1, M2 to M7, V2 to V6; base layers, M8, M9, V7 and V8 unchanged
     - the same 12
     - the same 12
   * - GDS, netlists, SPEF, timing models
     - New (``make eco2-handoff``, ``build/handoff_eco2/``); models 7,058 of 7,058 figures within
       1.74 ps (SS) and 1.13 ps (FF)
     - New (``make g1067-eco2-handoff``); 1.65 ps and 1.13 ps
     - New (``make narrow-eco2-handoff``); 1.93 ps and 1.00 ps
   * - LEF abstract, pin order
     - equal to release 1.2's
     - equal to release 2.0's
     - equal to release 3.0's
   * - Scan chains and patterns
     - release 1.2's (no register added)
     - release 2.0's
     - release 3.0's
   * - Setup at SS, hold at FF
     - +26.4 ps, +10.0 ps
     - +29.8 ps, +12.8 ps
     - +36.1 ps, +10.7 ps
   * - Power, drop
     - 44.98 mW; 1.48% VDD, 1.65% VSS
     - 50.97 mW; 1.55%, 1.57%
     - 45.34 mW; 1.80%, 1.73%

After taking one of them you must re-run at the top DRC and LVS with the new GDS, since the signal
metal changed over the register port and the TAP, and timing with its new views and SPEF. Test
programs and scan patterns stay as they are.

Known limits
------------

- **Timing model.** On the release 1.1 layout (run ``final-13``) the model check compares all 7,058
  figures of each corner within 2 ps or 2%, the largest difference 1.74 ps at SS and 1.13 ps at FF.
  The release 1.0 model was optimistic on ``uop_data[0]`` and ``uop_data[3]`` setup (29.7 ps and
  23.5 ps at SS), because the model writer follows no path through a full adder's output-to-output
  arc, and held 16 checks that the slice's constraints exclude. If you still hold the 1.0 views, add
  30 ps to the setup of those two inputs, or take the 1.1 views. Synthesis and repair now leave the
  full adder out, the views' constraints restate the two exceptions in forms that the writer keeps,
  and every input's first cell stands at its pin, because the model takes a port as an ideal ramp
  into a lumped pin load and leaves out the wire to the first cell. The 1.0 figures are in the
  release 1.1 run record.
- **Typical-only SRAM views.** The kit gives both macros a typical timing view only. Their timing is
  derated by 10%, and every timing figure through them is an estimate, the slack of the bank read
  paths and of the return buffer writes and reads among them. The SRAM power is the specification's
  figure, so the power and IR drop figures are estimates too.
- **Power.** The table is at the typical corner, from a simulation without cell delays, so glitch
  power is not counted.
- **IDCODE.** The manufacturer field of ``IDCODE`` is 0, pending its assignment by integration.
- **DRC and LVS on ASAP7.** The kit's DRC deck leaves markers in 11 rules that stock blocks break too,
  and ASAP7 has no LVS deck, so the metal was traced to the cells' pins with the macros taken as their
  LEF pins.
