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

Release build
-------------

Run ``release-2.0`` is the release build: a clean checkout of commit 29677fb with an empty build
folder on a new machine, ``make eco-layout g1067-final`` (8 threads, 12 minutes), then ``make
g1067-signoff SIGNOFF_CORES=7`` and ``make eco-signoff SIGNOFF_CORES=6`` side by side, ``make
g1067-handoff``, ``make g1067-ir-patterns`` and ``make ir-patterns`` on release 1.2's layout, and
the release run ``signoff run signoff/vlsu_1067.toml -j 8 --release``. The base, ECO and grade DEFs
came out byte for byte as in the earlier builds (sha256 beginning 9acec364, fb8c8840 and 95a25bbb),
so release 1.1 and 1.2 rebuild unchanged and the grade's layout is that of run ``g1067-1``.
The path classes and the Vt table were made on this build with the report scripts of the commits
named in their excerpts.

Sign-off and own checks
~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/vlsu_1067.toml -j 7 --record`` ended in **SIGNOFF PASS** (29 checks passed,
frozen 4 of 4 (ports, pins, pin order, outline) and goals 9 of 9 among them; antenna, rebuilt, levels and faults not applicable, and
the record written, 25 figures, ``runs/signoff.csv`` under ``vlsu_1067``) in 2,877 s
(``excerpts/release-2.0-signoff.txt``).

The own checks then failed one of nine: the reset run from the unknown start state stopped with
``serialize register output QN x after reset, expected 1``. Release 1.2's netlist bench reads the
serialize register at ECO 1's spare flop ``spare_regport_dff_2``. The grade lays out the netlist of
the patched RTL, whose serialize register is the synthesized flop ``u_regport.cfg_serialize``, so
the ECO's spare flop stands unused there, with no reset, and the bench read an unused spare. The
failure was in the bench's probe, not in the design. The grade's own netlist runs now use a copy of
the bench that reads the grade's register (``g1067-netlist-bench`` in the tools' make include,
refused for a register that the netlist lacks: ``make g1067-bench-bad-input``), and release 1.2
keeps its bench. From commit ecd2fb1 on the same build the own checks passed 9 of 9: scan shift
through all 16 chains, reset from the four start states (``serialize`` 0 after each), MBIST at
1066.7 MHz, the planted fault naming ``g_retbuf[2]``, SLVT share, outline, chains, insertion and skew
in every mode, and the feed points (``excerpts/release-2.0-own-checks.txt``).

Release 1.2 on the same build: ``signoff run signoff/vlsu_eco1.toml -j 6 --record`` ended in
**SIGNOFF PASS** (29 checks passed, frozen 9 of 9 against release 1.1; its 25 recorded figures came
out unchanged in ``runs/signoff.csv``) in 4,088 s, and its own checks passed 9 of 9, MBIST in 2,852
cycles and the planted fault named ``g_retbuf[2]``.

The release run, ``signoff run signoff/vlsu_1067.toml -j 8 --release --out
build/signoff/release_1067`` on the same build, ended in **SIGNOFF PASS** (30 checks passed, the
record compared 27 of 27, nothing pending; 2,836 s, ``excerpts/release-2.0-release.txt``). It was
started beside the recording run, while that run's timing audits were going; its record check,
which runs last, compared with the 25 figures that the recording run had written by then. The
drop of the other patterns is in ``excerpts/release-2.0-ir-patterns.txt``.

Final figures beside release 1.2's
----------------------------------

Both columns come from run ``release-2.0``. Release 1.2 is timed against its own period (1066.7
ps) and the grade against 937.5 ps.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Figure
     - Release 1.2 (937.5 MHz)
     - 1066.7 MHz grade
   * - Setup at SS, func, mbist, tap, capture (sign-off ``slack``)
     - +26.5 ps (``u_regport.counter[1][31]``)
     - +29.8 ps (``g_bank[6].u_bank.data_q[24]`` from ``g_lane[1]``'s ``u_replay.due_q``)
   * - Setup at SS, shift
     - +868.8 ps
     - +863.3 ps
   * - Setup at FF (func, mbist, tap / capture)
     - +357.7 / +294.0 ps
     - +288.7 / +270.1 ps
   * - Hold at SS, every mode
     - +38.3 ps
     - +28.3 ps
   * - Hold at FF (func, mbist, tap / shift, capture)
     - +10.6 / +11.2 ps
     - +12.8 / +12.8 ps
   * - Setup endpoints within 10% of the period, by class (``excerpts/release-1.2-final-classes.txt``,
       ``excerpts/g1067-final-classes.txt``, func mode)
     - register port counters 48 (+25.2), arbitration loop 660 (+39.1), lane 234 (+54.1), address
       generators 12 (+58.0), port paths 1 (+38.8), sequencer 5 (+57.1), others 3
     - arbitration loop 852 (+28.9), lane 261 (+33.4), address generators 33 (+35.1), sequencer and
       lane to sequencer 18 (+40.8), SRAM 2 (+68.0), port paths 1 (+73.9), others 4 (+85.8 and
       up); register port counters none
   * - Clock insertion, skew (own clock script)
     - 306.9 ps; 37.8 ps in func, mbist and tap, 44.5 ps in shift and capture
     - 304.6 ps in every mode; 34.5 ps in func, mbist and tap, 48.5 ps in shift and capture
   * - SLVT share (own SLVT check; by unit in ``excerpts/release-2.0-vt-by-unit.txt``)
     - 105 cells, 0.21%: lanes and arbiter 0.49%, crossbars 0.28%, the rest 0.04% or none
     - 178 cells, 0.36%: lanes and arbiter 0.79%, crossbars 0.53%, register port 0.47%, the rest
       0.03% or none
   * - LVT share (same table)
     - 1,800 cells, 3.7%
     - 7,331 cells, 14.9% (crossbars 40.9%, lanes and arbiter 13.8%)
   * - Power at the power window (sign-off ``power``, typical corner; ``excerpts/release-2.0-power-split.txt``)
     - 44.98 mW: cells 10.18 internal, 8.79 switching, 0.011 leakage; SRAM arrays 26.0
     - 50.97 mW: cells 11.30 internal, 10.01 switching, 0.018 leakage; SRAM arrays 29.64
   * - Clock network power (tree and trunk buffers, clock gates)
     - 3.13 mW
     - 3.31 mW
   * - Static drop, signed-off checkerboard (VDD where i + j is even; sign-off ``ir``)
     - VDD 1.48%, VSS 1.65%
     - VDD 1.55%, VSS 1.57%
   * - Static drop, other checkerboard (``make ir-patterns``)
     - VDD 1.51%, VSS 1.65%
     - VDD 1.56%, VSS 1.59%
   * - Static drop, rails alternating by rows
     - VDD 1.54%, VSS 1.63%
     - VDD 1.61%, VSS 1.76%
   * - Placed cells, spares
     - 49,170 placed cells; 576 spare instances, of which ECO 1 used 10 spare cells: 438 of 448 remain, with every tie cell
     - 49,148 placed cells; the same 576 spare instances in release 1.1's places, none used: all 448 spare cells and every tie cell remain
   * - Chains and lockups (chain report)
     - 16 chains of 672 to 673 flops, 94 lockup latches
     - 16 chains, 14 of 673 and 2 of 672 flops (10,766), 87 lockup latches
   * - MBIST (own netlist run through the TAP)
     - pass, read as done 2,852 ``clk`` cycles after the request at 937.5 MHz (2,558 in the bench); a fault planted in ``g_retbuf[2]`` failed the run and named that macro
     - pass, read as done at the TAP poll 3,241 ``clk`` cycles after the request at 1066.7 MHz (polls 896 cycles apart; the March itself takes 2,556 cycles in the bench, ``bench_mbist_cycles``); a fault planted in ``g_retbuf[2]`` failed the run and named that macro
   * - Timing model against the block, every port (``make handoff``, ``make g1067-handoff``)
     - 7,058 of 7,058 a corner, largest 1.74 ps (SS), 1.13 ps (FF)
     - 7,058 of 7,058 a corner, largest 1.65 ps (SS), 1.13 ps (FF)
   * - Abstract, pin order
     - release 1.2's
     - the LEF equal to release 1.2's in size, all 1,876 pins and their shapes, the supply straps and
       the obstructions; pin order equal

The grade's cells are release 1.2's netlist placed and repaired anew at the shorter period: its
layout ends with 5,531 more LVT cells than release 1.2's (repair may not add SLVT), and the leakage
rose by 65%, from 0.011 to 0.018 mW at the typical corner (about
seven times that at SS). The drop rises by 0.07 points on VDD against release 1.2 and stays under
1.8% on every pattern, against the 2.4% limit. The worst setup paths moved from the register port
counters, which are no longer within 10% of the period in the grade's layout, to the arbitration
loop.

Pictures
--------

.. figure:: ../doc/images/vlsu_1067_floorplan.png
   :width: 640

   Floorplan of the grade's routed layout, drawn by ``scripts/floorplan_picture.py`` (``make
   flow-floorplan-picture FLOORPLAN_DEF=...``) from the ``g1067`` DEF of run ``release-2.0``
   (sha256 beginning 95a25bbb, the same in run ``g1067-1``): release 1.2's macros, pins and clock
   trunk, with the grade's own placement of the units.

.. figure:: ../doc/images/vlsu_1067_routed.png
   :width: 640

   The routed layout of the same DEF, drawn by the flow's picture step (``FLOW_ROUTED_PICTURE``,
   ``build/flow/vlsu_1067_routed.png`` of run ``release-2.0``) and scaled to 900 px wide with
   ImageMagick's ``convert`` for this record.
