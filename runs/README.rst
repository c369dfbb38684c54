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

.. _place-1: place-1.rst
.. _depth: depth.rst
.. _clock tree: clock-tree.rst
.. _final-9: final-9.rst
.. _final-10: final-10.rst
.. _final-11: final-11.rst
.. _final-12: final-12.rst
.. _scan-bist: scan-bist.rst
.. _release-1.0: release-1.0.rst
