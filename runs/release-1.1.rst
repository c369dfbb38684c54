release-1.1: the shared bump array, a timing model right on every port, and spare cells
=======================================================================================

Release 1.0 (commit e9a4002, run ``final-12``) had three faults that the cluster top could not
accept: its drop analysis fed the rails from twice the bumps that the shared 50 um array gives, its
timing model was optimistic on two micro-op inputs, and it had no spare cells. All three change the
layout or its views, so the frozen RTL was rebuilt once on the frozen outline. Run ``final-13`` is
that rebuild, ``make signoff`` with ``SIGNOFF_CORES=8`` from a clean checkout of commit ec2b8bb with
an empty build folder; ``make handoff`` passed on its build.

The release build, run ``release-1.1``, repeated the rebuild on another machine: ``make signoff
SIGNOFF_CORES=12`` from a clean checkout of commit 2c2153d with an empty build folder, then ``make
handoff``, then ``signoff run signoff/vlsu.toml -j 12 --release --out build/signoff/release``, all
on the same build. The commits between ec2b8bb and 2c2153d change the sign-off configuration's feed
points (to the even checkerboard assignment), the bump map script and documents, not the layout: the
routed DEF of ``release-1.1`` equals that of ``final-13`` byte for byte (sha256 beginning 9acec364),
and the sign-off figures written to ``runs/signoff.csv`` came out unchanged. The flow took 7 minutes
and the sign-off run 5,080 s at 12 jobs; the own checks passed 9 of 9.

The drop on the shared bump array
---------------------------------

The array over the 136.08 x 204.12 um die has 12 sites at (25 + 50i, 25 + 50j) um, six a rail when
the rails alternate like a checkerboard. The 1.0 layout had one 4.0 um M9 strap a rail under each of
its own bump columns (VDD at x = 25, 75 and 125 um, VSS at 50 and 100 um), so half of the pads of the
shared array lie over no strap of their own rail. Measured on the 1.0 layout with the shared array
(``signoff run --only ir`` with the feed points that ``scripts/bump_sources.py`` writes, runs
``ir-1.0-even`` and ``ir-1.0-odd``), those pads were fed on the M8 straps of their rail under them,
and VSS failed the limit with both assignments.

The M9 straps now cover the whole core: 2.96 um straps 4.16 um apart, two of VDD and then two of
VSS, the group repeated every 50/3 um, so every pad sits over two straps of its own rail wherever it
falls on the array. The rule deck flags M9 wider than 4 um, so the metal is split into many straps.
The M8 straps went from 1.6 um to 2.0 um, the kit's widest. The specification's drop budget, redone
for six bumps a rail, sized M9 for the row pattern (77 um of core beyond a rail's last bump row) and
kept two cuts a level in the M5 to M8 via stacks. A first trial with groups every 25 um would have
given a rail 35 um of M9. The sign-off configuration feeds the worse checkerboard assignment.
``make ir-patterns`` runs the other assignment and the row pattern, each a sign-off run of its own
with ``--only ir``, and ``own-bump-sources`` checks that the configuration's feed points are those
of the layout's straps.

.. list-table:: Static drop at the peak window, worst point of each rail
   :header-rows: 1

   * - Layout and bumps
     - VDD
     - VSS
     - Source
   * - 1.0, two 50 um grids (20 bumps), as signed off in 1.0
     - 1.16%
     - 2.13%
     - ``final-12``
   * - 1.0, shared array, VDD where i + j is even
     - 1.65%
     - **2.76%**
     - ``ir-1.0-even`` (``excerpts/ir-1.0-even.txt``)
   * - 1.0, shared array, VDD where i + j is odd
     - 2.03%
     - **2.61%**
     - ``ir-1.0-odd`` (``excerpts/ir-1.0-odd.txt``)
   * - 1.1, shared array, VDD where i + j is even
     - 1.48% (10.35 mV)
     - 1.65% (11.57 mV)
     - ``make ir-patterns`` (``excerpts/ir-final-13-even.txt``), release run
   * - 1.1, shared array, VDD where i + j is odd
     - 1.50% (10.53 mV)
     - 1.65% (11.55 mV)
     - ``final-13`` sign-off ``ir``
   * - 1.1, rows, VDD at y = 25 and 125 um
     - 1.54% (10.81 mV)
     - 1.63% (11.38 mV)
     - ``make ir-patterns`` (``excerpts/ir-final-13-rows.txt``)

.. list-table:: Straps a rail
   :header-rows: 1

   * - Layer
     - Release 1.0
     - Release 1.1
   * - M9
     - one 4.0 um strap under each own bump column: VDD 12 um, VSS 8 um
     - 2.96 um straps in groups of four: VDD 15 straps (44 um), VSS 16 (47 um)
   * - M8
     - 1.6 um every 10.8 um
     - 2.0 um every 10.8 um
   * - M5 to M8 stacks
     - two cuts a level
     - two cuts a level

``final-13`` signed off the odd assignment, which was the worse one on the trial layout (1.38%
against 1.35% on VSS). On the final layout the even one is worse by 0.015 mV, so the configuration
was switched to it after ``final-13``, and the release run signs it off. The worst drop of every
pattern lies at the same cells near the middle of the die, between the bumps, which shows that the
local grid, not the bump pattern, now sets it. The analysed power is 45.0 mW (44.5 mW in 1.0), 10.7 mA
a bump.

The timing model
----------------

The 1.0 model check compared 36 ports. Over every port with an arc (1,766 ports, 7,058 figures a
corner) the 1.0 layout failed as below. The setup of ``uop_data[0]`` and ``uop_data[3]`` passes a
full adder's ``CON`` to ``SN`` arc, which the model writer does not follow. The 16 checks that only
the model had come from exceptions with ``-to``, which the writer drops. The rebuild bars the full
adder in synthesis and repair (39,476 cells after synthesis against 39,134), and the views'
constraints restate the two exceptions in forms that the writer keeps, applied only while they drop exactly the same paths.

On the trial layout three ``scan_in`` inputs were then up to 2.96 ps off (2.53 ps optimistic on one
hold figure). Their first cells stood up to 80 um from their pins, where the timing-driven placement
and its repair had moved them, and the model takes a port as an ideal ramp into a lumped pin load, so
the port wire is timed in the block and not in the model. Ports whose first cell stood within 10 um
agreed within 0.21 ps. A hook before the placement repair (``flow/port_buffers.tcl``) now moves
every input's first buffer or inverter to its pin (871 ports) and keeps repair off the port net.

.. list-table:: Model check, every port with an arc
   :header-rows: 1

   * - Layout
     - SS: failed of 7,058
     - SS: largest difference
     - FF: failed of 7,058
     - FF: largest difference
   * - 1.0
     - 29 (13 outside 2 ps or 2%, 16 only in the model)
     - ``uop_data[0]`` setup, 29.7 ps optimistic
     - 20 (4 outside, 16 only in the model)
     - ``uop_data[0]`` setup, 11.2 ps optimistic
   * - trial, full adder barred, exceptions restated
     - 6 (three ``scan_in`` ports)
     - 2.96 ps
     - 0
     - 1.63 ps
   * - 1.1 (``final-13``)
     - 0
     - 1.74 ps
     - 0
     - 1.13 ps

Spare cells
-----------

``flow/spares.tcl`` adds 448 spare cells and 64 tie cells after the timing-driven global placement,
in clusters over the placed cells of 22 unit regions: 28 in each of the four lanes, the arbiter, the
request and response crossbars, the sequencer, the line port and the register port, and 14 in each
bank and return buffer. They are flops (64), NAND2, NOR2 and inverters (64 each), AO21 and AO22 (42
each), mux pairs of an AO22 and an inverter (32) and buffers (44), all RVT, with every input tied low
and every output open, dont_touch and named ``spare_<unit>_<kind>_<n>``. They are 0.91% of the 49,170
placed cells (1.04% with the tie cells). The structure and equivalence checks pass with them, and
the chain checks leave out the spare flops, with a bad input that holds an ordinary flop outside
every chain.

Layout
------

.. image:: ../doc/images/vlsu_routed_1_1.png
   :alt: Routed layout of run final-13
   :width: 60%

The routed layout of ``final-13``, drawn by ``make -f tools/flow.mk flow-final`` into
``build/flow/vlsu_routed.png`` and scaled to 900 px wide with ImageMagick's ``convert`` for this
record. Detailed routing left no violation, and global routing ended with 47 gcell edges over the 75%
planning capacity, every one with free tracks.

Figures kept
------------

.. list-table:: Worst slack of each mode at sign-off, ps (``scripts/timing_summary.py``)
   :header-rows: 1

   * - Mode
     - Setup at SS, 1.0
     - Setup at SS, 1.1
     - Hold at FF, 1.0
     - Hold at FF, 1.1
   * - func
     - +65.9
     - +27.0
     - +10.4
     - +10.7
   * - mbist
     - +65.9
     - +27.0
     - +10.4
     - +10.7
   * - tap
     - +65.9
     - +27.0
     - +10.4
     - +10.7
   * - shift
     - +871.7
     - +867.9
     - +12.1
     - +10.7
   * - capture
     - +65.9
     - +27.0
     - +12.1
     - +10.8

.. list-table:: Release 1.0 and 1.1 at sign-off
   :header-rows: 1

   * - Figure
     - 1.0 (``final-12``)
     - 1.1 (``final-13``)
   * - Power
     - 44.5 mW
     - 44.98 mW
   * - Clock insertion, skew (own script)
     - 300.4 ps, 39.2 ps
     - 306.9 ps; 37.8 ps (func, mbist, tap), 44.6 ps (shift, capture)
   * - Placed cells after routing
     - 46,994
     - 49,170 (448 spares and 64 tie cells)
   * - Global route edges over 75% of capacity
     - 175, all with free tracks
     - 47, all with free tracks
   * - Detailed route, DRC, LVS
     - clean, pass, pass
     - clean, pass, pass
   * - Scan chains
     - 16 of 672 to 673 flops, 92 lockups
     - 16 of 672 to 673 flops, 94 lockups
   * - MBIST on the final netlist
     - 2,852 cycles
     - 2,852 cycles, planted fault named
   * - Coverage, mutants
     - 99.9% and 99.2%, 28 of 30 and 19 of 20
     - 99.9% and 99.2%, 28 of 30 and 19 of 20
   * - Die area as sign-off reads it
     - 27,776.6 um2
     - 27,776.6 um2

Setup lost 39 ps. The worst family is now the register port's 32-bit conflict counters (45 ends
within 10% of the period, worst +27.0 ps), none of which was within 10% of the period in release
1.0. The arbitration loop follows at +41.3 ps. Every mode still meets setup, and hold stays above
the 5 ps asked for at FF.

Where the setup margin went
---------------------------

Run ``stage-1`` timed the counters' own paths (from their clock pins to their data pins) at every
stage from global placement to the clock tree, in both flows, with ``make stage-timing``
(``scripts/stage_timing.tcl``: SS, wires estimated from the placement, ideal clocks before the tree
and propagated after it). The 1.1 figures are from the ``release-1.1`` build; the 1.0 figures from
the flow rebuilt at commit e9a4002, whose final DEF equals that of ``final-12`` byte for byte
(sha256 beginning 84709920).

.. list-table:: Worst counter-to-counter setup slack at SS, ps, and cells on that path
   :header-rows: 1

   * - Stage
     - 1.0
     - 1.1
   * - Global placement (ideal clock)
     - +108.9, 27 cells
     - +123.6, 32 cells
   * - Detailed placement (ideal clock)
     - +104.8, 27 cells
     - +121.3, 32 cells
   * - Placement repair (ideal clock)
     - +83.0, 18 cells
     - +51.9, 30 cells
   * - Clock tree and its repair (propagated)
     - +171.9, 18 cells
     - +16.5, 30 cells
   * - Sign-off (extracted, own SDC)
     - not within 10% of the period
     - +27.0

Without the full adder the increment chains came out of synthesis five cells deeper, but no slower:
after placement they had more slack than in 1.0. The margin went in the placement repair, which
rebuilds cones of logic around the paths it works on. In 1.0 it rebuilt 516 cones, the counters'
among them, and cut their chains from 27 to 18 cells; in 1.1 it rebuilt 148, and the chains kept 30
cells. Its worst endpoint differed from the start: in 1.1 the ``ev_valid`` output at +2.5 ps (ideal
clock), in 1.0 a scan lockup at +71.4 ps. After the tree, the repair in 1.0 moved the short chains
to LVT cells (+171.9 ps); the long chains of 1.1, already mostly LVT, kept +16.5 ps in the flow and
+27.0 ps at sign-off. The cost is the placement repair's choice of what to rebuild, not the barred
cell as such. The layout of release 1.1 keeps it, since every mode meets setup.

Verdicts
--------

The release run, ``signoff run signoff/vlsu.toml -j 12 --release``, at commit 2c2153d on the
build of ``release-1.1``, 6,187 s, ended in SIGNOFF PASS with 29 checks passed and the record
compared 25 of 25. Its verdict lines, and those of ``make signoff`` and ``make handoff`` on the
same build, are in ``excerpts/release-1.1-signoff.txt``:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 59 s
   PASS  size         2 of 2 items passed, 74 s
   PASS  design       14 of 14 items passed, 79 s
   PASS  structure    7 of 7 items passed, 82 s
   PASS  grid         7 of 7 items passed, 84 s
   PASS  lvs          7 of 7 items passed, 417 s
   PASS  crossings    16 of 16 items passed, 554 s
   PASS  equiv        6 of 6 items passed, 560 s
   PASS  macros       11 of 11 items passed, 560 s
   PASS  rtl          6 of 6 items passed, 561 s
   PASS  coverage     3 of 3 items passed, 1022 s
   PASS  bench        16 of 16 items passed, 1077 s
   PASS  parasitics   3 of 3 items passed, 1186 s
   PASS  electrical   31 of 31 items passed, 1188 s
   PASS  routing      6 of 6 items passed, 1196 s
   PASS  corners      20 of 20 items passed, 1201 s
   PASS  slack        90 of 90 items passed, 1204 s
   PASS  gatesim      22 of 22 items passed, 1373 s
   PASS  drc          3 of 3 items passed, 1455 s
   PASS  mutants      2 of 2 items passed, 1552 s
   PASS  power        5 of 5 items passed, 1655 s
   PASS  ir           2 of 2 items passed, 1803 s
   PASS  exceptions   3 of 3 items passed, 6176 s
   PASS  clocks       43 of 43 items passed, 6178 s
   PASS  constrained  40 of 40 items passed, 6178 s
   PASS  sdc          49 of 49 items passed, 6187 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS vlsu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Not run or not checked
----------------------

- The release run signs off the even checkerboard assignment, and ``final-13`` the odd one; the
  other of each is covered by ``make ir-patterns`` on the same layout.
- ``make ir-patterns``, ``make netlist-record`` and ``make power-phases`` ran on the working build,
  whose DEF is byte-identical to ``final-13``'s (sha256 beginning 9acec364), not in the clean
  checkout's build folder.
- ``stage-1`` times the counters with wires estimated from the placement, not extracted, so its
  figures compare the two flows stage by stage and are not sign-off figures.
- The frozen check of a metal-only change that uses the spares was not run, since no such change
  has been made.
