narrow: the narrow outline
==========================

The derivative lays out release 1.2's logic at 937.5 MHz on a 117.99 x 235.98 um outline. Its plan
is ``doc/plan_narrow.rst`` and its targets are in the specification, section "The narrow outline".
Each run below names its make target; the layout variant is ``narrow`` and the trial's is
``narrow_trial``.

Trial
-----

Run ``narrow-trial`` (``make narrow-trial``, 8 threads, commit 827ec87) laid out release 1.2's
netlist on the planned floorplan, pins and grid through global route, with timing reported after
global route and no gate. It took about five minutes from the netlist. The placed pins pass the pin
check (edge, order, name and layer of all 1,874 pins against release 1.2's table), and the floorplan
check passes on the placed design with the aspect ratio 2.

Timing
~~~~~~

``make narrow-trial-paths`` timed the globally routed database in each mode in a session of its
own, at SS with OCV and uncertainty, on wires estimated from the global routes, and sorted the setup
endpoints within 10% of the period (106.7 ps) by cause (``excerpts/narrow-trial-classes.txt``). No
endpoint fails in any mode. Release 1.1's global route, timed the same way, is beside it
(``excerpts/release-1.1-grt-classes.txt``).

.. list-table:: Trial after global route, func mode (mbist, tap and capture list the same paths)
   :header-rows: 1

   * - Class
     - Endpoints within 106.7 ps
     - Worst slack (ps)
     - Release 1.1, worst slack (ps)
   * - TAP output enable into the first lockup latch (time borrowed)
     - 1
     - +0.0
     - +0.0
   * - Arbitration loop
     - 800
     - +23.3
     - +22.5
   * - Sequencer to sequencer
     - 13
     - +23.6
     - +43.4
   * - Register port counters
     - 70
     - +31.0
     - +14.7
   * - Lane, within one lane
     - 264
     - +31.0
     - +34.3
   * - SRAM read and write (sequencer into a return buffer's read enable)
     - 3
     - +31.4
     - +81.4
   * - Address generators
     - 37
     - +44.6
     - +42.2
   * - Register port, its counters apart
     - 6
     - +48.2
     - over 106.7
   * - Lane to micro-op queue
     - 1
     - +49.3
     - +55.1
   * - Response crossbar, within itself
     - 12
     - +50.6
     - +102.9
   * - Bank to bank (a read-modify-write flag into another bank's data)
     - 1
     - +73.9
     - over 106.7
   * - Lane to sequencer, sequencer to lane, micro-op queue to sequencer
     - 6
     - +83.3
     - +52.6
   * - Sequencer to return buffer bookkeeping
     - 4
     - +103.0
     - over 106.7

The arbitration loop, the one single-cycle loop, keeps release 1.1's margin. The classes that lost
margin are those whose ends moved apart: the return buffers now stand at the west edge, 10 um from
it, while the sequencer that drives their read enables stays in the middle (+31.4 ps against
+81.4 ps), and the response crossbar's selects and data registers spread along the taller middle.
The 8-cycle load path has no stage within 10% of the period. Hold after global route is +15.1 ps,
the repair's 15 ps margin.

Density, congestion and clock
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make narrow-region-density`` measured cell area by region in release 1.1's placed design, in the
narrow floorplan's rows and in the trial's placed design (``excerpts/narrow-trial-regions.txt``):

.. list-table:: Cells by region, um2 (density of the region's rows)
   :header-rows: 1

   * - Region
     - Release 1.1 placed
     - Narrow rows
     - Trial placed
   * - West column
     - 1,713 (44.4%)
     - 1,862
     - 696 (37.4%)
   * - Middle
     - 3,967 (56.2%)
     - 5,472
     - 3,003 (54.9%)
   * - Bank columns (strips between the bank rows)
     - 1 (0.3%)
     - 436
     - 186 (42.7%)
   * - Shared channel
     - 1,794 (47.0%)
     - 3,901
     - 1,985 (50.9%)
   * - North field
     - 72 (7.8%)
     - 3,478
     - 1,646 (47.3%)
   * - All regions
     - 7,549 (47.0%)
     - 15,211
     - 7,537 (49.5%)

The placer moved about 1,650 um2 into the north field, mostly lane logic beside the store data pins
at the top of the west edge, so the middle stays at release 1.1's density. The strips between the
bank rows (1.5 um of rows, since the bank rows stand 47.52 um apart) took 186 um2 of bank logic.

Global route ended with 2 gcell edges over the planning capacity on M3 (0 edges short of tracks),
against 99 on release 1.1's global route, with 629,348 um of wire (592,077 um on release 1.1). Its
tightest area is at (75.2, 143.6) um in the shared channel, 109% of what detailed routing can fill
(``tools/excerpts/narrow-trial-grt.txt``). The congestion map (``make narrow-congestion-map``,
``scripts/congestion_map.py``, an estimate from the route guides) shows the same thing: the only
band over 70% of its tracks is the shared channel between the bank columns, where the request and
response crossbars meet the bank logic; 20 gcells, 0.02% of the die, are over 100% (114 gcells on
release 1.1's guides by the same script).

.. image:: ../doc/images/vlsu_narrow_trial_congestion.png
   :width: 30%

Congestion map of the trial after global route: the larger of horizontal and vertical track use per
0.57 um gcell, blue under 50%, green to 70%, yellow to 85%, orange to 100% and red over, macros
outlined, north up.

.. image:: ../doc/images/vlsu_narrow_trial_floorplan.png
   :width: 60%

The trunk runs from the clock pin to the register centroid at (47.8, 139.5) um, which is higher than
the plan's estimate because the lanes spread into the north field: 179 um of Manhattan length, three
buffers. The tree's latency at the tree stage is 280.4 to 306.5 ps (release 1.1: 263.8 to
289.3 ps), skew 26.1 ps.

Judgement
~~~~~~~~~

Setup is met in every mode at global route with release 1.1's margins on the loop, global route has
no overflow beyond the tracks, and the middle's density is release 1.1's. No fix was needed before
detailed routing, so the derivative's layout carries the trial's settings through routing, the ECO
stage and the final stage, with the route gate of release 1.1 in place of the trial's report.

Layout and sign-off
-------------------

Run ``narrow-1`` (``make narrow-final``, 8 threads, commit b70f35e) carried the trial's settings
through the tree, routing, the ECO stage and the final stage, with release 1.1's route gate, after the
review's grid fix (M9 groups laid VDD VDD VSS VSS from a first strap 2.76 um from the die edge, so
that every pad of the outer bump columns lies over two straps of its rail). The layout to GDS took
about ten minutes. Global route ended as in the trial (2 gcell edges over the planning capacity, 0
short of tracks), and detailed routing and the ECO stage left no violation.

The ECO stage timed every mode at SS and FF on the extracted wires, inserted 18 hold buffers,
resized 4 cells and routed 44 nets again, with setup unchanged:

.. list-table:: ECO stage of ``narrow-1``, flow figures on the extracted wires (ps)
   :header-rows: 1

   * - Mode
     - Setup SS before
     - Hold FF before
     - Setup SS after
     - Hold FF after
   * - func, mbist, tap
     - +29.5
     - +7.9
     - +29.5
     - +12.4
   * - shift
     - +862.6
     - +6.5
     - +862.6
     - +12.4
   * - capture
     - +29.5
     - +6.5
     - +29.5
     - +12.4

The first sign-off attempt was stopped after a few minutes: the configuration still held the feed
points of the trial's grid, which the own check ``own-bump-sources`` caught on the routed layout.
The feed points were written again from the routed DEF. Drop runs of both checkerboards at (9, 18)
um then gave 1.793% (VSS, VDD on even sites) and 1.795% (VDD, VDD on odd sites), so the odd
assignment, the worse by 0.002 points, is the one signed off.

``signoff run signoff/vlsu_narrow.toml -j 12 --record`` then ended in **SIGNOFF PASS**: 29 checks
passed, ``frozen`` 2 of 2 (ports and pin order against release 1.2's routed DEF), ``goals`` 9 of 9
(die area 27,843.3 um2, width and height among them), 25 figures written to ``runs/signoff.csv``
under ``vlsu_narrow``, in 2,762 s (``excerpts/narrow-1-signoff.txt``). The three mutants that
survive are release 1.2's, each traced as unable to change a port.

``make narrow-own-checks`` passed 9 of 9 on the routed layout, and the pin check passed on the placed
and the routed design (``excerpts/narrow-1-own-checks.txt``); ``make narrow-bad-inputs`` rejected
all nine bad inputs, the pin check's among them. ``make narrow-handoff`` passed: the timing model
agrees with the block on all 7,058 figures at SS (largest difference 1.93 ps) and at FF (1.00 ps),
the pin order equals ``doc/pin_order_narrow.csv``, and the pin check passes on the final DEF
(``excerpts/narrow-1-handoff.txt``).

Final figures
~~~~~~~~~~~~~

.. list-table:: Run ``narrow-1`` beside release 1.2 (run ``release-1.2``, and ``release-2.0`` for the
   path classes and power split)
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Narrow outline
   * - Setup at SS, func, mbist, tap, capture (sign-off)
     - +26.5 ps
     - +36.1 ps, on the arbitration loop into a bank's data register
   * - Setup at SS, shift
     - +865.6 ps
     - +863.7 ps
   * - Hold at FF (sign-off)
     - +10.6 ps (func, mbist, tap), +11.2 ps (shift, capture)
     - +11.2 ps (func, mbist, tap), +11.0 ps (shift, capture)
   * - Hold at SS
     - (not recorded)
     - +30.9 ps in every mode
   * - Clock insertion, every mode
     - 306.9 ps
     - 330.2 ps
   * - Clock skew
     - 37.8 ps; 44.5 ps in shift and capture
     - 36.0 ps; 44.2 ps in shift and capture
   * - SLVT share
     - 0.21% (105 cells)
     - 0.14% (69 of 49,032 cells; 1,437 LVT)
   * - Power at the power window
     - 44.98 mW
     - 45.34 mW (cells 10.19 internal, 9.14 switching, 0.010 leakage; SRAMs 26.0 and their pins 1.05)
   * - Drop, signed-off checkerboard
     - VDD 1.48%, VSS 1.65% at (25, 25) um
     - VDD 1.80%, VSS 1.73% at (9, 18) um, VDD on odd sites
   * - Drop, other checkerboard
     - 1.51% and 1.65%
     - 1.68% and 1.79%
   * - Drop, rows
     - 1.54% and 1.63%
     - 1.67% and 1.85%
   * - Drop, four-row offset (9, 36) um, both checkerboards
     - (no such offset)
     - 1.82% and 1.75%; 1.78% and 1.82%
   * - Setup classes within 10% of the period (laypnr on sign-off's SS wires)
     - arbitration loop 660 ends (+39.1 ps), register port counters 48 (+25.2 ps), lanes 234 (+54.1 ps)
     - arbitration loop 688 ends (+30.0 ps), register port counters 55 (+39.9 ps), lanes 210 (+52.3 ps)
       (``excerpts/narrow-1-final-classes.txt``)
   * - Global route overflow
     - 99 gcell edges over the planning capacity, free tracks on all
     - 2, free tracks on all
   * - Wire length (sign-off)
     - 480,953 um
     - 519,631 um
   * - Cell area (sign-off)
     - 7,925.7 um2
     - 7,937.6 um2
   * - Cells and spares
     - 49,170 placed cells, 448 spares and 64 ties, 10 spares used by ECO 1
     - 49,035 placed cells, 448 spares and 64 ties, all unused
   * - Scan chains
     - 16 of 672 to 673 flops, 94 lockup latches
     - 16 of 672 to 673 flops, 87 lockup latches
   * - MBIST
     - 2,852 cycles to the done status, a planted fault names ``g_retbuf[2]``
     - 2,852 cycles, a planted fault names ``g_retbuf[2]``
   * - Timing model, largest difference
     - 1.74 ps (SS), 1.13 ps (FF)
     - 1.93 ps (SS), 1.00 ps (FF)

The setup margin is 9.6 ps better than release 1.2's on the same netlist, because the register port
counters, release 1.2's worst class, came out of placement repair with more slack here, and the
arbitration loop keeps about release 1.1's margin. The trunk's third buffer costs 23 ps of
insertion, which still leaves 19.8 ps under the cap. The drop is higher than release 1.2's, since
the die is narrower than three bump columns' reach and the east edge lies 9 um beyond the last
column's centre, but every pattern keeps 0.55 points under the limit.

.. image:: ../doc/images/vlsu_narrow_routed.png
   :width: 40%

The routed layout of ``narrow-1``, drawn by the flow into ``build/flow/vlsu_narrow_routed.png`` and
scaled to 600 px wide with ImageMagick's ``convert``. The floorplan picture is in the integration
notes (``make narrow-trial-picture`` draws it for any variant).

Release build
-------------

Run ``release-3.0`` is the release build of the three designs: a clean checkout of commit ad21336
with an empty build folder. A first attempt, at commit d1473a6, stopped at its first sign-off: the
sign-off targets of the make includes named the SRAM power views as prerequisites before the
Makefile had set them, so a clean build made no views and every timing and power check stopped on
the missing files. The Makefile now sets them ahead of the includes (commit a29c8f2); the build
folder was emptied and the build started again.

``make eco-layout g1067-final narrow-final`` (8 threads, about 13 minutes) rebuilt all four routed
DEFs byte for byte: release 1.1 (sha256 beginning 9acec364), release 1.2 (fb8c8840), release 2.0
(95a25bbb) and the narrow outline (b50ff167, equal to ``narrow-1``'s). Then, side by side:

- ``make narrow-signoff SIGNOFF_CORES=7``: **SIGNOFF PASS**, 29 checks passed, the record written
  equal to ``narrow-1``'s; own checks 9 of 9 and the pin check on the placed and routed design
  (``excerpts/release-3.0-signoff.txt``).
- ``make g1067-signoff SIGNOFF_CORES=6``: release 2.0 signed off again, **SIGNOFF PASS**, 29 checks
  passed, its record unchanged, own checks 9 of 9 (``excerpts/release-3.0-g1067-signoff.txt``).
- ``make narrow-handoff``: every check passed, and the LEF and both timing models are byte for byte
  those of ``narrow-1`` (``excerpts/release-3.0-handoff.txt``).
- ``make narrow-ir-patterns``: the four other patterns gave ``narrow-1``'s figures
  (``excerpts/release-3.0-ir-patterns.txt``).
- ``make eco-signoff SIGNOFF_CORES=6``, started once the first two were in their timing audits:
  release 1.2 signed off again with ``signoff/vlsu_eco1.toml``, **SIGNOFF PASS**, 29 checks passed,
  its record unchanged, own checks 9 of 9 (``excerpts/release-3.0-eco1-signoff.txt``).
- The release run, ``signoff run signoff/vlsu_narrow.toml -j 7 --release``, started after
  ``make narrow-signoff`` had written the record: **SIGNOFF PASS**, 30 checks passed, the record
  compared 27 of 27, nothing pending, 3,560 s (``excerpts/release-3.0-release.txt``).

The build's ``runs/signoff.csv`` came out unchanged for all three configurations. CI (``.ci/run``)
passed 13 of 13 steps in a fresh clone of commit df83e79 with an empty home folder, in 700 s while
the release build's layouts ran beside it; its two new steps, the narrow outline's lock, design and
bench checks and its placement with the floorplan and pin checks, took 37 s and 62 s.
