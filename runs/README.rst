Runs
====

Each row is one run of the flow or of sign-off that decided something. The stage is the last one the
run reached. Setup and hold slack are the flow's own figures at SS (setup, 0.63 V, 100 C) and FF
(hold) with the flow's constraints, unless the row says sign-off. Cells count placed standard cells
without taps and fill. Runs 1 to 8 of the clock tree and routing work ran in a scratch folder with the
flow as it then stood; their scripts landed in the commit named.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2, with taps)
     - Cells
     - Decided
   * - ``synth-1``
     - 8da928e
     - synthesis
     -
     -
     -
     -
     -
     -
     - 38,399
     - first netlist at ``REPLAY_DEPTH`` 8, 10,290 flops
   * - ``place-1``
     - 0e786c0
     - placement
     - +149 (clk), -363 (all)
     - -363
     - +19
     -
     -
     - 7,184
     - 42,912
     - clk met with ideal clocks; the one miss was a scan path, a constraint matter (`place-1`_)
   * - ``depth``
     - c764ea5
     - synthesis
     -
     -
     -
     -
     -
     -
     - 37,245 / 37,263 / 38,603
     - depth 4, 8 and 12; depth 12 comes nearest 50,000 placed cells (`depth`_)
   * - ``cts-2``
     - (scratch)
     - clock tree
     - met
     -
     - +15
     -
     -
     -
     - about 50,500
     - six hand-placed trunk taps gave 180 ps of skew (`clock tree`_)
   * - ``cts-6``
     - (scratch)
     - clock tree
     - +28
     - 0
     - +15
     -
     -
     - 7,583
     - 43,410
     - trunk plus one tree, macro clock pins on the tree: 37 ps of skew, kept
   * - ``route-7``
     - (scratch)
     - detailed route
     - 0
     - 0
     - +15
     - 25 edges one track over 75%
     - 0
     - 7,908
     - 47,000
     - routing is clean; go on to the ECO and GDS
   * - ``final-9``
     - de70c70
     - GDS
     - +48
     - 0
     - +11.9
     - none
     - 0
     - 7,908
     - 46,934
     - the flow closes in 5 minutes from synthesis; sign-off slack fails only capture-mode TAP paths (`final-9`_)
   * - ``final-10``
     - 0d78175
     - sign-off
     - +73 (flow, extracted); sign-off met in every mode (`final-10`_)
     - 0
     - no violation (flow)
     - 25 edges one track over 75%
     - 0
     - 7,860
     - 46,934
     - synchronizers kept whole in the chains, tdo timed from clk's fall in the test modes; sign-off slack 90 of 90
   * - ``final-11``
     - 148c84c
     - sign-off
     - +60 (flow, extracted); +65.9 at sign-off (`final-11`_)
     - 0
     - +0.5 (sign-off, FF)
     - 175 edges over 75%, all with free tracks
     - 0
     - 7,444 at placement
     - 46,982
     - outline resized to 53.2% at placement for ``REPLAY_DEPTH`` 12: 136.08 x 204.12 um

   * - ``final-12``
     - 4aabf9e
     - sign-off, SIGNOFF PASS
     - +60.1 (flow, extracted); +65.9 at sign-off (`final-12`_)
     - 0
     - +13.5 (flow); +10.4 (sign-off, FF, every mode at least that)
     - 175 edges over 75%, all with free tracks
     - 0
     - 7,725 (sign-off's cell area)
     - 46,994
     - ECO stage repairs hold in all five modes' own constraints (12 buffers); ``make signoff`` from a clean checkout passes, record written
   * - ``scan-bist``
     - ec2b8bb
     - netlist simulations
     -
     -
     -
     -
     -
     -
     -
     - scan shift, reset and MBIST on the ``final-13`` netlist, each with a bad input that fails (`scan-bist`_)
   * - ``release-1.0``
     - c90a9db
     - sign-off with ``--release``, SIGNOFF PASS
     - +65.9 at sign-off
     - 0
     - +10.4 (sign-off, FF)
     - as ``final-12``
     - 0
     - as ``final-12``
     - 46,994
     - the release run passes on the ``final-12`` layout, record compared 25 of 25 (`release-1.0`_)

   * - ``ir-1.0-even``, ``ir-1.0-odd``
     - e9a4002 (layout), feed points of be37559
     - sign-off ``--only ir``, FAIL
     -
     -
     -
     - as ``final-12``
     -
     - as ``final-12``
     - 46,994
     - the 1.0 layout on the shared 50 um bump array: VSS 2.76% and 2.61% with the two checkerboard assignments, over 2.4% (`release-1.1`_)
   * - ``grid-1``
     - be37559
     - routed, sign-off ``--only ir``, ``drc``, ``routing``, ``grid``
     - +29.7 (flow, extracted)
     - 0
     - +12.8 (flow)
     -
     - 0
     -
     -
     - trial of the new grid with the full adder barred, no spares: drop 1.35% and 1.38% (odd), 1.33% and 1.35% (even), 1.40% and 1.56% (rows) on VDD and VSS; DRC clean with the new M8 and M9; model check then found three ``scan_in`` ports off (`release-1.1`_)
   * - ``final-13``
     - ec2b8bb
     - sign-off, SIGNOFF PASS
     - +20.2 (flow, extracted); +27.0 at sign-off
     - 0
     - +13.0 (flow); +10.7 (sign-off, FF, every mode at least that)
     - 47 edges over 75%, all with free tracks
     - 0
     - 7,926 (sign-off's cell area)
     - 49,170
     - release 1.1 layout: shared-array grid, full adder barred, 448 spares, port buffers at their pins; ``make signoff`` from a clean checkout passes, own checks 9 of 9, ``make handoff`` passes (`release-1.1`_)
   * - ``release-1.1``
     - 2c2153d
     - ``make signoff`` from a clean checkout, SIGNOFF PASS; ``make handoff``, pass; sign-off with ``--release``, SIGNOFF PASS
     - +27.0 at sign-off
     - 0
     - +10.7 (sign-off, FF)
     - as ``final-13``
     - 0
     - as ``final-13``
     - 49,170
     - the release build on another machine, ``SIGNOFF_CORES=12``: the routed DEF equals ``final-13``'s byte for byte, ``runs/signoff.csv`` unchanged, own checks 9 of 9, the even checkerboard assignment signed off; the release run on that build compared the record 25 of 25 (`release-1.1`_)
   * - ``stage-1``
     - layouts of 2c2153d (1.1) and e9a4002 (1.0)
     - timing of each placement stage (``make stage-timing``)
     - counters +51.9 (1.1), +83.0 (1.0) after placement repair, ideal clock
     -
     -
     -
     -
     -
     -
     - the setup lost in 1.1 comes from the placement repair rebuilding the counters' increment chains to 30 cells in 1.1 against 18 in 1.0 (`release-1.1`_)
   * - ``eco-1``
     - 423e8f8
     - ECO 1 on the release 1.1 build, ``make eco-signoff``, stopped after 27 minutes
     - +19.7 (flow), +31.5 into ``ready_q``
     -
     - +13.0 (flow)
     - as ``final-13``
     - 0
     - unchanged
     - 49,170
     - 30 nets routed, no cell added or moved, 12 masks; ``gatesim`` failed the serialize run from one random start on a bench precondition, fixed in 1a78d0d (`eco-1`_)
   * - ``release-1.2``
     - 1a78d0d
     - sign-off of release 1.1, then of ECO 1 (``make signoff``), ``make handoff``, the release run
     - +26.5 (sign-off)
     - 0
     - +10.6 (sign-off)
     - as ``final-13``
     - 0
     - unchanged
     - 49,170
     - the release build: release 1.1 rebuilt byte for byte and signed off, the ECO layout equal to ``eco-1``'s and signed off with ``signoff/vlsu_eco1.toml``, own checks 9 of 9 on both, the release run SIGNOFF PASS with the record compared 27 of 27 (`eco-1`_)
   * - ``g1067-trial``
     - 6308a13
     - global route, 937.5 ps
     - +13.9 (estimate, every mode)
     - 0
     - +15.0
     - 27 edges, free tracks
     -
     - 8,050 (flow, macros left out)
     -
     - release 1.2's netlist on release 1.1's settings and release 1.2's pins: no class fails; path classes recorded before any fix (`g1067`_)
   * - ``g1067-synth937``
     - 6308a13
     - global route, 937.5 ps
     - +10.3 (estimate)
     - 0
     - +15.1
     -
     -
     - 7,930 (flow, macros left out)
     -
     - the patched RTL synthesized at 937.5 ps, high effort: worse than the trial in every class but one, not kept (`g1067`_)
   * - ``g1067-1``
     - 2704fd0
     - sign-off of the 1066.7 MHz grade
     - +29.8 (sign-off)
     - 0
     - +12.8 (sign-off)
     - as ``g1067-trial``
     - 0
     -
     -
     - the grade's layout, the trial's settings carried through routing; every check that finished passed, and the run was cut off by a machine restart before its timing audits ended, so it wrote no report and no record (`g1067`_)
   * - ``release-2.0``
     - 29677fb
     - release build of both grades
     - +29.8 (sign-off, grade); +26.5 (sign-off, release 1.2)
     - 0
     - +12.8 (grade); +10.6 (release 1.2)
     - as ``g1067-trial``
     - 0
     - 7,921.6 (grade, sign-off)
     - 49,148 (grade)
     - release 1.1 and 1.2 rebuilt byte for byte; the grade's layout equal to ``g1067-1``'s and signed off with ``signoff/vlsu_1067.toml`` (SIGNOFF PASS, record written), own checks 9 of 9 on the grade once its bench read the grade's serialize register, release 1.2 signed off again, the grade's hand-off checked, the release run of the grade (`g1067`_)
   * - ``narrow-trial``
     - 827ec87
     - global route, narrow outline
     - +23.3 on the arbitration loop (estimate, every mode; +0.0 on a lockup latch that borrows)
     - 0
     - +15.1
     - 2 edges, free tracks
     -
     - 8,047 (flow, macros left out)
     - 49,017
     - the planned floorplan, pins and grid through global route: no class fails, the middle at 54.9%, the store image buffers in the north field; no fix needed before routing (`narrow`_)
   * - ``narrow-1``
     - b70f35e (layout), 91d2366 (configuration)
     - sign-off of the narrow outline
     - +36.1 (sign-off)
     - 0
     - +11.0 (sign-off)
     - as ``narrow-trial``
     - 0
     - 7,937.6 (sign-off)
     - 49,035
     - the trial's settings with the review's grid fix carried through routing: SIGNOFF PASS with the record written, own checks 9 of 9, pin check on placed and routed design, hand-off checked, drop of five patterns (`narrow`_)
   * - ``release-3.0``
     - ad21336
     - release build of the three designs
     - +36.1 (sign-off, narrow); +29.8 (release 2.0); +26.5 (release 1.2)
     - 0
     - +11.0 (narrow); +12.8 (release 2.0); +10.6 (release 1.2)
     - as ``narrow-trial``
     - 0
     - 7,937.6 (narrow, sign-off)
     - 49,035 (narrow)
     - release 1.1, 1.2 and 2.0 rebuilt byte for byte, and the narrow outline equal to ``narrow-1``; the three designs signed off with their records unchanged, own checks 9 of 9 on each, the narrow outline's hand-off and drop patterns, its release run SIGNOFF PASS with the record compared 27 of 27 (`narrow`_)
   * - ``power-1``
     - ff92277 (layout)
     - sign-off of the power revision
     - +29.8 (sign-off)
     - 0
     - +13.1 (sign-off)
     - not recorded
     - 0
     - 7,622.8 (sign-off)
     - not recorded
     - inferred gating on the revision's RTL patch, delay cells for hold, recovery and a sized trunk: SIGNOFF PASS at 39.43 mW, own checks 9 of 9; the SS timing model missed one figure by 0.19 ps over its limit (`power`_)
   * - ``power-2``
     - 1f9f6ca (layout)
     - sign-off of the power revision
     - +24.2 (sign-off)
     - 0
     - +14.1 (sign-off)
     - 27 gcell edges over the planning capacity, free tracks on all
     - 0
     - 7,604.5 (sign-off)
     - 45,591
     - every input's first cell at its pin: both timing models 7,058 of 7,058; SIGNOFF PASS at 39.41 mW, own checks 9 of 9 (`power`_)
   * - ``release-4.0``
     - 63722f4
     - release build of the four designs
     - +24.2 (sign-off, power revision); +26.5 (release 1.2)
     - 0
     - +14.1 (power revision); +10.6 (release 1.2)
     - as ``power-2``
     - 0
     - 7,604.5 (power revision, sign-off)
     - 45,591 (power revision)
     - release 1.1, 1.2, 2.0 and 3.0 rebuilt byte for byte and the revision equal to ``power-2``; the revision and release 1.2 signed off, own checks 9 of 9 on each; the release run SIGNOFF PASS with the record compared 27 of 27 and nothing pending; hand-off, drop patterns and lockstep passed (`power`_)
   * - ``power-3``
     - 1e842fa (RTL), 5fadaa9 (build)
     - sign-off of the mended revision (release 4.1)
     - +44.8 (sign-off setup report)
     - 0
     - +14.7 (sign-off)
     - not recorded
     - 0
     - 7,627.5 (sign-off)
     - 45,654
     - the four mends with their tests: SIGNOFF PASS at 39.48 mW, own checks 9 of 9, both timing models 7,058 of 7,058 (`power`_)
   * - ``release-4.1``
     - 5fadaa9
     - release build of the mended revision
     - +44.8 (power revision)
     - 0
     - +14.7 (power revision)
     - as ``power-3``
     - 0
     - 7,627.5 (power revision, sign-off)
     - 45,654 (power revision)
     - release 1.1 and 1.2 rebuilt byte for byte, the revision signed off with its record and own checks 9 of 9; the release run SIGNOFF PASS with the record compared 27 of 27 and nothing pending; hand-off, drop patterns, lockstep 12 of 12 and the mends' tests with their bad input passed (`power`_)
   * - ``mended-1``
     - ea88d8b
     - ECO 2 on releases 1.2, 2.0 and 3.0, sign-off of releases 1.3, 2.1 and 3.1
     - +26.4, +29.8, +36.1 (sign-off setup report)
     - 0
     - +10.0, +12.8, +10.7 (sign-off)
     - none (metal-only change)
     - 0
     - as the start layouts
     - 49,170, 49,148, 49,035
     - four spares each, 16 nets whose pins changed; SIGNOFF PASS on all three with the record written, own checks 9 of 9 (release 1.3 after the chain report fix), TAP bench passed (`eco-2`_)
   * - ``release-mended``
     - 78ea83c
     - release build of releases 1.3, 2.1 and 3.1
     - as ``mended-1``
     - 0
     - as ``mended-1``
     - none
     - 0
     - as the start layouts
     - as ``mended-1``
     - the four start layouts rebuilt byte for byte and the three ECO layouts equal to ``mended-1``'s; three release runs SIGNOFF PASS with the record compared 27 of 27 and nothing pending; own checks 9 of 9 and the TAP bench on each; hand-offs with timing models 7,058 of 7,058 each, abstracts and pin order equal to the starts, 12 masks each; mends' tests pass, and fail on release 1.2's sources (`eco-2`_)

.. _eco-2: eco-2.rst
.. _place-1: place-1.rst
.. _depth: depth.rst
.. _clock tree: clock-tree.rst
.. _final-9: final-9.rst
.. _final-10: final-10.rst
.. _final-11: final-11.rst
.. _final-12: final-12.rst
.. _scan-bist: scan-bist.rst
.. _release-1.0: release-1.0.rst
.. _release-1.1: release-1.1.rst
.. _eco-1: eco-1.rst
.. _g1067: g1067.rst
.. _narrow: narrow.rst
.. _power: power.rst
