Plan of the power revision
==========================

The power revision is release 1.2's slice with 2.31 mW less power at the bench's power window, in
release 1.2's footprint. It is specified in the specification, section "The power revision". This
plan sets the power budget, the steps that meet it and how each step is judged. It was written from
release 1.2's sign-off power run before any layout of the revision, and corrected after its review
(``doc/design_review.rst``, rows P1 to P12) before the first layout.

What stays and what may change
------------------------------

Fixed, because the revision drops into release 1.2's place in the cluster:

- The function at every port, cycle for cycle, as release 1.2's bench judges it (``tb/`` with
  ``eco/tb.patch`` and ``eco/bench.json``, unchanged), with every bench figure equal to release
  1.2's. The IDCODE stays ``0x10051001``.
- The constraints of the 937.5 MHz grade (``constraints/``), the outline, every pin's shape, edge,
  order and layer, the M8 and M9 grid with its vias, and the bump array with its checkerboard. The
  LEF abstract must equal release 1.2's.
- The mean clock arrival at the registers, within 5 ps of release 1.2's 262.9 ps at SS and 154.2 ps
  at FF, because the cluster balances its tree against it and counts every port budget from it.
- The SRAM arrays' own power, the specification's 2.5 mW a bank and 1.5 mW a return buffer.

Free: RTL changes that keep the function at every port (as a patch, ``revision/rtl.patch``, on
release 1.2's RTL), synthesis and its clock gates, placement, the clock tree below the trunk's
route, repair, the Vt mix within the 28% SLVT cap, the scan order and the spare cells' places.

Where the power goes
--------------------

Release 1.2 measures 44.978 mW at the window (run ``release-3.0``, sign-off of release 1.2 in the
release build of commit ``ad21336``). The arrays take 26.000 mW, so the slice's own power is
18.978 mW and the target of 42.67 mW leaves it 16.67 mW: 2.308 mW, or 12.2%, must go. Leakage is
0.011 mW, so the cut must come from dynamic power.

The split below comes from that run's instance power, sorted by ``scripts/power_budget.py``
(``make power-budget``). Logic and repair buffers take the unit of the registers they feed, as in
the floorplan picture, and buffers that feed several units count under "rest" with the sequencer,
the queues and the line port.

.. list-table:: Release 1.2's own power at the window by unit and kind, mW
   :header-rows: 1

   * - Unit
     - Registers
     - Clock tree and gates
     - Logic
     - Hold buffers
     - Setup buffers
     - Port buffers
     - Macro pins
     - Total
   * - Banks
     - 1.572
     - 0
     - 1.519
     - 0.341
     - 0.323
     - 0.006
     - 1.086
     - 4.848
   * - Crossbars
     - 1.457
     - 0
     - 1.951
     - 0.033
     - 0.111
     - 0.005
     - 0
     - 3.556
   * - Clock tree (trunk and buffers)
     - 0
     - 3.035
     - 0
     - 0
     - 0
     - 0
     - 0
     - 3.035
   * - Sequencer, queues, line port
     - 1.146
     - 0.031
     - 0.486
     - 0.631
     - 0.042
     - 0.262
     - 0
     - 2.598
   * - Lanes and arbiter
     - 1.181
     - 0.063
     - 0.703
     - 0.007
     - 0.451
     - 0
     - 0
     - 2.406
   * - Return buffer logic
     - 1.042
     - 0
     - 0.511
     - 0.129
     - 0.025
     - 0.198
     - 0.052
     - 1.955
   * - Register port, TAP and MBIST
     - 0.456
     - 0
     - 0.097
     - 0
     - 0.028
     - 0
     - 0
     - 0.581
   * - Slice, own
     - 6.854
     - 3.130
     - 5.267
     - 1.140
     - 0.979
     - 0.471
     - 1.138
     - 18.978

Registers and the clock network together take 10.0 mW, more than half. A register whose clock pin
sees every edge costs about 1.14 uW in its own clock pin and about 0.7 uW more in the leaf buffers
that drive it, whether or not its value changes.

Register census
---------------

Each of release 1.2's 10,766 registers is counted by how its clock pin is fed: behind one of the
RTL's 84 clock gates; with an enable that synthesis kept as a feedback multiplexer, so that the
register takes every edge; or loading every edge with no enable. "Edges" is the share of window
cycles in which the clock pin sees an edge, "changes" the share in which the output changes.

.. list-table:: Registers by clock feed at the window
   :header-rows: 1

   * - Feed
     - Registers
     - mW
     - Edges
     - Main groups
   * - Behind an RTL clock gate
     - 6,707
     - 0.835
     - 0.048
     - store image buffers 4,096, replay entries 1,248, refill and evict buffers 1,040, sequencer
       tag state 272, micro-op entry 51
   * - Enable kept as a multiplexer
     - 2,451
     - 3.326
     - 1.0
     - bank data and row 576, return buffer counts 384, lane store data and request 432, register
       port counters and results 351, sequencer bookkeeping 260, address generators 204, replay
       heads 156
   * - Loads on every edge
     - 1,608
     - 2.685
     - 1.0
     - response crossbar 776, return buffer writeback 384, bank mask and control 88, SRAM wrapper
       BIST registers 180

The 62.3% of register clock pins behind a gate see 4.8% of the edges (95.2% stopped). The other
4,059 registers take 6.0 mW, and that is where the budget lies.

.. list-table:: Register groups that load without need at the window
   :header-rows: 1

   * - Group
     - Registers
     - mW
     - Changes
     - Why they load
   * - Response crossbar payload (``granted``, ``access``, ``selected``, ``selected_data``,
       ``write_*``)
     - 776
     - 1.457
     - 0.42
     - Every stage loads every edge. Its valid bits are set in half the window's cycles, because
       loads alternate with refills.
   * - Bank write data and mask (``data_q``, ``mask_q``)
     - 576
     - 1.23
     - 0.50
     - They load with every grant, read or write. Only writes (half the cycles) read them.
   * - Bank row (``row_q``)
     - 64
     - 0.136
     - 0.5
     - Loads every edge; the bank is enabled in 75% of the cycles.
   * - Return buffer writeback (``wb_data``, ``wb_be``, ``wb_reg``, ``wb_quarter`` and the
       ``beat_*`` stage)
     - 384
     - 0.532
     - 0.19
     - Load every edge; a beat is valid in half the cycles.
   * - Return buffer element counts (``remaining``)
     - 384
     - 0.437
     - 0.01
     - Sixteen 6-bit counts a lane, each loaded when its image is allocated or written.
   * - Lane store data, request and mask
     - 392
     - 0.46
     - 0.02
     - Store data loads only for stores, none of which run in the window.
   * - Address generators' per-micro-op fields (``stride_q``, ``count_q``, ``eew_q``,
       ``two_passes_q``, ``second_here_q``)
     - 96
     - 0.12
     - 0.0
     - They share the enable ``start || (emit && active)`` with the per-element fields, so they
       reload their own value with every element.
   * - Sequencer bookkeeping, replay heads, register port
     - 767
     - 0.87
     - 0.02 to 0.12
     - Enables set seldom in the window, except the replay heads.

Hold buffers on the refill port
-------------------------------

1,489 of release 1.2's 4,131 hold buffers sit between the ``rf_data`` pins and the refill data
registers (``u_line_port.refill_data_q``), about three a bit, and take 0.625 mW, because the refill
data changes with every refill, in half the window's cycles. The input budget's minimum delay is 0
from the mean arrival, and these registers sit behind an RTL clock gate whose branch ends about 5 ps
after the mean; at FF, with the 5% derate, the 8 ps uncertainty and the flow's 15 ps hold margin,
each bit needs about 35 ps of delay. Arrivals scale from FF to SS by 262.9 / 154.2 = 1.7, and these
are port registers, which must stay within 30 ps of the mean at SS. A branch that reaches them 15 to
20 ps before the mean at SS (9 to 12 ps at FF) keeps 10 ps to that rule and removes about a third
of the delay, 0.2 to 0.3 mW of these buffers. Setup from the pins keeps about 500 ps (the refill
budget of 470 ps leaves 527 ps inside the period, less the earlier edge). The registers' own paths
into the banks launch that much earlier and lose as much hold, which is timed before the saving is
counted. 512 registers moved 17 ps move the mean by 0.8 ps. The other 2,642 hold buffers take
0.52 mW.

Steps and their estimated savings
---------------------------------

The steps run in this order. Steps 1 and 2 are judged together, because an enable written in the
RTL saves clock power only once synthesis turns it into a gate, and alone it adds a multiplexer to
registers that take every edge all the same. Inferred gating on release 1.2's RTL alone is laid out
and measured too, as the reference for step 1. The estimates come from the tables above, with the
valid duties of the window, and each names what it rests on.

.. list-table:: Estimated saving of each step at the window
   :header-rows: 1

   * - Step
     - What changes
     - Estimate
     - Reason
   * - 1. RTL enables
     - Bank ``data_q`` and ``mask_q`` load only for a store grant (any mask, so that the first
       cycle of a read-modify-write takes its data), a refill or the merge cycle, and ``row_q``
       only when an access starts; the response crossbar's payload registers load only under their
       stage's valid bit; the return buffer's beat and writeback registers only under the beat's
       valid bit; the address generators' per-micro-op fields only on ``start``.
     - With step 2: 2.0 to 3.0 mW
     - 978 register edges a cycle stop (bank data and mask 576 at half, row 64 at a quarter,
       crossbar 776 and writeback 384 at half, per-micro-op fields 96 at all), 1.8 mW at 1.84 uW
       an edge. The payload held still in idle cycles makes the crossbar logic, the SRAMs' write
       data pins and the hold buffers ahead of them toggle less (0.3 to 0.5 mW of 4.6 mW).
   * - 2. Inferred clock gating
     - Synthesis turns every register group's enable into an ICG, with the test enable on
       ``scan_en``. Registers already behind an RTL gate get none, and neither do groups that
       stay busy in the window (the replay heads and the address generators' per-element fields),
       where a gate saves nothing and its enable comes from the arbitration loop.
     - Alone, on release 1.2's RTL: 0.8 to 1.2 mW
     - Registers with an enable that hold in the window (return buffer counts, lane store data,
       sequencer bookkeeping, part of the register port) take 1.6 mW in their clock pins and about
       1 mW in their leaf buffers, of which the tree above the gates keeps part. A gate's own clock
       pin costs about 1.1 uW, so 300 to 400 new gates take back 0.3 to 0.45 mW, and the register
       port's counters count by bit and get no gate.
   * - 3. Tree for power
     - The tree rebuilt for the gated design: gates beside their registers, leaf buffers sized for
       their load, the refill data registers' branch 15 to 20 ps before the mean at SS, the trunk's
       route kept.
     - 0.3 to 0.5 mW
     - 0.2 to 0.3 mW of hold buffers on ``rf_data``, and smaller leaf buffers under the new gates.
   * - 4. Recovery
     - Setup buffers and upsized cells removed or downsized where a path has slack.
     - 0.1 to 0.3 mW
     - Setup buffers take 0.98 mW, of which 0.45 mW sit on the lanes and arbiter around the
       arbitration loop and stay. Hold repair cannot go below the ECO stage's margin: sign-off has
       read 1.4 to 3.1 ps less hold than that stage, so its margin stays at 8.1 ps or more, and at
       most one buffer an endpoint could go.
   * - Sum
     -
     - 2.4 to 3.8 mW
     - Against 2.31 mW needed.

Inferred gating alone gives about 1 mW, short of the target: the RTL changes of step 1 carry the
budget. If the first layout with steps 1 and 2 measures under 2.0 mW of saving, the register groups
of the census are taken up again before the tree work, and the best figure is recorded if the target
stays out of reach.

Function at every port
----------------------

Release 1.2's bench judges the ports where it looks, mostly under their valid bits. The revision
must show release 1.2's value at every output in every cycle, data ports in idle cycles included.
A project check runs release 1.2 and the revision side by side on every run of that bench, both
built from their RTL with their modules renamed apart, and compares every output bit at every edge
of its clock (``make power-lockstep``). Only bits that the interface description calls undefined
in words may be masked, under exactly that condition. The check is shown to fail on a revision that
changes one output in an idle cycle.

Each RTL change carries two assertions: that a register it no longer loads is not read before its
next load, and that the register holds its value while its enable is low. The second fails on a
mutant that leaves the enable open, which the bench would otherwise pass, since such a mutant only
costs power.

Clock gates and scan
--------------------

Synthesis uses the RTL's own gate cell (``ICGx1_ASAP7_75t_R``) for inferred gates on groups of at
least four bits. Its estimate counts the tree behind each gate, so an enable that would come late at
the gate stays a multiplexer; the gating checks are read again at global route, and a group whose
gate misses there goes on the synthesis script's list of groups without a gate. Synthesis ties each
new gate's test enable low; the scan stage of the layout flow connects it to ``scan_en``, as the
RTL's gates are, so that every chain shifts with the gates open, and in capture the functional
enable rules.

The chains stay 16 within 1%. Chains are stitched branch by branch, so each new gate's registers
form one segment, and a lockup latch goes wherever a chain leaves a branch, clocked from the branch
it leaves. About 400 new branches add about 400 latches. A latch on a gated branch sees an edge
only when its gate opens; only latches that leave the free tree's regions, about ten, see every
edge (about 20 uW).

Clock tree and arrival
----------------------

The trunk of release 1.2 (``flow/clock_trunk.tcl``, two BUFx16f buffers on M6 and M7 from the
southwest corner to the register mass) stays, because it sets most of the insertion delay and so
the mean arrival. The tree below it is built anew for the gated design. The project's clock script
reports the mean arrival at SS and FF in every mode and fails beyond 5 ps of release 1.2's. Its
caps stay: insertion 350 ps, skew 80 ps, port registers within 30 ps of the mean.

How each step is judged
-----------------------

Each step is laid out through detailed routing in release 1.2's floorplan (the layout runs in
minutes), and its power is measured by the sign-off command's power check alone on that layout
(``signoff run --only power`` into a folder of its own, ``make power-measure``). That check runs
the bench's workload on the step's own routed netlist for its activity, so the new gates' clock nets
have theirs, and every step is measured as the sign-off measures the final design. ``scripts/power_budget.py`` then splits it by unit and kind,
counts the registers behind a gate and the gated edges stopped in the window. Timing is read at
global route first (setup at SS in every mode, hold at FF, the gating checks at both), and a step
is routed only with no overflow and setup nearly met. The run record ``runs/power.rst`` keeps the
split before and after each step.

Risks
-----

- The enables of step 1 put a gate ahead of registers on the crossbar and bank paths, and step 2
  may gate registers whose enable comes from the arbitration loop (+26.5 ps in release 1.2), such
  as the replay heads. A gate's enable must arrive before the gate's own clock edge, which
  comes earlier than its registers' edge by the delay of the branch below it. Those margins are
  read at global route, and a late enable stays a multiplexer.
- New gates deepen the tree. Gated branches must balance against free ones within the 80 ps skew
  cap and keep the mean arrival within 5 ps.
- A gate that stays open only loses power, so the bench alone would pass a mutant that opens it.
  The hold assertions catch such mutants; any that still survives is traced and listed, and the
  design is not changed to remove it.
- The SRAM views are typical only, and the arrays' power is the specification's figure, so every
  power figure is an estimate in the same way as release 1.2's.
