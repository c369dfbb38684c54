clock tree: trunk with region taps against trunk with one tree
==============================================================

The plan asks for a buffered trunk from the clock pin at the southwest corner to the centre of the
register mass, then the tree, with insertion at most 350 ps and skew at most 80 ps over every clk sink
in every mode. Six runs in a scratch folder tried the two ways to hang the tree on the trunk.

.. list-table::
   :header-rows: 1

   * - Run
     - Structure
     - Insertion (ps)
     - Skew (ps)
     - Hold buffers
   * - 2
     - trunk of three BUFx16f, six hand-placed region taps
     - 368
     - 180
     - 3,724
   * - 3
     - as 2, with delay buffers ahead of the early taps
     - 300
     - 65 (gated 257 to 284, free 235 to 266 within a tap)
     - 2,655
   * - 4
     - as 3, with gates moved up the tree
     - 384
     - about 170
     - 3,511
   * - 5
     - trunk, then one tree from its end, macro clock pins hung on leaves afterwards
     - 307
     - 49
     - 2,875
   * - 6
     - trunk, then one tree, macro clock pins on the clock while the tree is built
     - 299
     - 37
     - 2,761

The tree builder balances the clock gates of one tree against its free registers, but not several
hand-placed taps against each other, and delay buffers ahead of a tap come in lumps of about 35 ps. So
the trunk ends in one tree. Taking the macros' clock pins off during the build, as is usual for the
stock tree, left the return buffers 23 ps late, so they stay on the clock and land on the register
tree. Run 6 was kept. On the routed ``final-9`` layout with extracted wires, the project's clock
script measures 312.9 ps of insertion and 40.8 ps of skew in func, mbist and tap, and 45.7 ps in shift
and capture, over 10,766 sinks (flops, lockup latches and the 16 macro clock pins). The trunk runs
142 um on M7 and M6 with double width and spacing.
