depth: replay queue depth from the cell counts
==============================================

``REPLAY_DEPTH`` sets the four load replay queues and is the parameter that moves area most. The RTL
was synthesized at the ends and the middle of the allowed range (commit c764ea5), and the placed count
of ``place-1`` gave the cells that placement and repair add (about 4,500 at depth 8).

.. list-table::
   :header-rows: 1

   * - Depth
     - Synthesis cells
     - Flops
     - Placed cells
   * - 4
     - 37,245
     - 9,913
     - not placed
   * - 8
     - 37,263
     - 10,317
     - 42,912 (``place-1``, on the earlier netlist)
   * - 12
     - 38,603
     - 10,765
     - 43,409 at placement, 46,934 after the tree and routing (``final-9``)

Every depth in the range lands below the planned 50,000 placed cells, so the largest, 12, comes
nearest and was chosen. After the clock tree, hold repair and routing the count is 46,934. The
plan's 50,000 is an estimate, and the locked ceiling of 100,000 cells is far off.
