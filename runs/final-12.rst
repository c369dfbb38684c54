final-12: hold repair in every mode, and the full sign-off run
==============================================================

Run ``final-11`` had left hold at FF at +0.5 ps in the shift and capture modes and +3.5 ps in the
functional modes, as sign-off read them. The flow's post-tree repair and its ECO stage read only the
merged flow constraints, in which the test clock muxes select the functional clocks, so the paths
that exist only in the test modes (``rp_clk`` and ``tck`` registers on ``clk``, lockup hops, chain
ends) were never repaired, and the ECO stage repaired nothing because the merged constraints showed
no miss.

The ECO stage (``flow/eco.tcl``, with ``flow/modes.tcl``) now reads the five modes' own constraints
into one session, each timed at SS and at FF on the extracted wires, with the platform's cut
resistances set on the via layers, which the technology LEF leaves at zero. Hold is repaired in all
ten scenes together, to 12 ps wherever it is short, and setup must stay met in every scene. A first
try without ``-hold_missed_only`` padded every end under about 14 ps and added 1,077 buffers; with
it, only the 12 ends short of the margin were repaired. A second session
(``flow/mode_timing.tcl``) times the result again from its own extraction.

The whole flow then ran from a clean checkout of commit 4aabf9e with an empty build folder, by
``make signoff`` with ``SIGNOFF_CORES=8`` (8 parallel sign-off jobs on the machine's 15 cores),
followed by the project's own checks. The layout is byte-identical to the one of commit d36ae50
(DEF sha256 beginning 84709920), on which the flow's figures below were first taken.

Hold repair, before and after
-----------------------------

Worst setup at SS and hold at FF of each mode, in ps. The flow's figures are the ECO stage's own,
on its extraction (``excerpts/final-12-eco-modes.txt``); the sign-off figures are those of runs
``final-11`` (before) and ``final-12`` (after).

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup, flow, before
     - Setup, flow, after
     - Hold, flow, before
     - Hold, flow, after
     - Setup, sign-off, before
     - Setup, sign-off, after
     - Hold, sign-off, before
     - Hold, sign-off, after
   * - func
     - +60.1
     - +60.1
     - +5.9
     - +13.5
     - +65.9
     - +65.9
     - +3.5
     - +10.4
   * - mbist
     - +60.1
     - +60.1
     - +5.9
     - +13.5
     - +65.9
     - +65.9
     - +3.5
     - +10.4
   * - tap
     - +60.1
     - +60.1
     - +5.9
     - +13.5
     - +65.9
     - +65.9
     - +3.5
     - +10.4
   * - shift
     - +872.5
     - +872.5
     - +1.9
     - +13.5
     - +871.7
     - +871.7
     - +0.5
     - +12.1
   * - capture
     - +60.1
     - +60.1
     - +1.9
     - +13.5
     - +65.9
     - +65.9
     - +0.5
     - +12.1

The repair added 12 hold buffers and resized 2 cells, and 28 nets were routed again with no
violation (``tools/excerpts/final-12-eco.txt``). Sign-off reads 1.4 to 3.1 ps less hold than the
flow on the same wires. The arbitration loop keeps its +65.9 ps: no buffer went on it.

Worst paths at sign-off
-----------------------

Worst setup and hold of each mode and corner at sign-off, written by ``scripts/timing_summary.py``
from the run's timing outputs. The path reports are in ``excerpts/final-12-worst-paths.txt``.

.. code-block:: text

   =======  ======  ==========  ===========================================  ==========  =========  ========================================
   Mode     Corner  Setup (ps)  Worst setup end                              Latch (ps)  Hold (ps)  Worst hold end
   =======  ======  ==========  ===========================================  ==========  =========  ========================================
   func     SS      65.9        g_bank[2].u_bank.write_q$_DFF_P_/D           0.0         39.7       u_line_port.refill_data_q[471]$_DFF_P_/D
   func     FF      398.4       g_retbuf[1].u_retbuf.wb_data[60]$_DFF_P_/SI  0.0         10.4       u_uop_queue.entry[18]$_DFF_P_/D
   mbist    SS      65.9        g_bank[2].u_bank.write_q$_DFF_P_/D           0.0         39.7       u_line_port.refill_data_q[471]$_DFF_P_/D
   mbist    FF      398.4       g_retbuf[1].u_retbuf.wb_data[60]$_DFF_P_/SI  0.0         10.4       u_uop_queue.entry[18]$_DFF_P_/D
   tap      SS      65.9        g_bank[2].u_bank.write_q$_DFF_P_/D           0.0         39.7       u_line_port.refill_data_q[471]$_DFF_P_/D
   tap      FF      398.4       g_retbuf[1].u_retbuf.wb_data[60]$_DFF_P_/SI  0.0         10.4       u_uop_queue.entry[18]$_DFF_P_/D
   shift    SS      871.7       u_tap.tdo$_DFF_N_/SI                         0.0         39.6       u_line_port.refill_data_q[471]$_DFF_P_/D
   shift    FF      919.6       u_tap.tdo$_DFF_N_/SI                         0.0         12.1       u_uop_queue.entry[18]$_DFF_P_/D
   capture  SS      65.9        g_bank[2].u_bank.write_q$_DFF_P_/D           0.0         38.0       u_line_port.refill_data_q[471]$_DFF_P_/D
   capture  FF      396.2       u_tap.tdo$_DFF_N_/D                          0.0         12.1       u_uop_queue.entry[18]$_DFF_P_/D
   =======  ======  ==========  ===========================================  ==========  =========  ========================================

A lockup latch that borrows time shows a setup slack of 0 at its input. The time it borrows is
checked at the register after it, so the latch column is left out of the worst setup.

The worst hold end at FF is now a port path, from ``uop_data[18]`` into the micro-op queue with the
minimum input delay of 0. The worst setup path is the arbitration loop, from a lane's registered
replay-due flag through the arbiter's grant and the request crossbar into a bank's write register.

Setup groups within 10% of the period
-------------------------------------

Every setup endpoint at SS with less than 106.7 ps of slack (10% of the clk period), grouped by
register family, in every mode. All lie on the arbitration loop or on the address generators that
it feeds. No path group of ``rp_clk`` or ``tck`` and no port comes within 10%.

.. code-block:: text

   ==========================================  =======================================  ====  ==========  =========================
   Endpoint family                             Worst startpoint family                  Ends  Worst (ps)  Modes
   ==========================================  =======================================  ====  ==========  =========================
   g_bank[*].u_bank.write_q/D                  g_lane[*].u_lane.u_replay.due_q/QN       8     65.9        func, mbist, tap, capture
   g_lane[*].u_lane.u_addr_gen.base_q[*]/D     g_lane[*].u_lane.u_replay.count_q[*]/QN  6     79.3        func, mbist, tap, capture
   g_bank[*].u_bank.data_q[*]/D                g_lane[*].u_lane.u_replay.due_q/QN       64    85.6        func, mbist, tap, capture
   g_bank[*].u_bank.modify_q/D                 g_lane[*].u_lane.u_replay.due_q/QN       2     85.7        func, mbist, tap, capture
   g_lane[*].u_lane.u_addr_gen.base_q[*]/D     g_lane[*].u_lane.u_addr_gen.active/QN    2     97.5        func, mbist, tap, capture
   g_lane[*].u_lane.u_addr_gen.element_q[*]/D  g_lane[*].u_lane.u_replay.due_q/QN       2     101.4       func, mbist, tap, capture
   g_lane[*].u_lane.u_addr_gen.base_q[*]/D     g_lane[*].u_lane.u_replay.due_q/QN       3     102.4       func, mbist, tap, capture
   g_lane[*].u_lane.data_q[*]/D                g_lane[*].u_lane.u_addr_gen.eew_q[*]/QN  1     103.6       func, mbist, tap, capture
   ==========================================  =======================================  ====  ==========  =========================

Sign-off verdict
----------------

The run ended in **SIGNOFF PASS** after 5,315 s: 28 checks passed, and frozen, antenna, rebuilt,
levels, faults and record had nothing to judge (the record was written, 23 figures, and is committed
as ``signoff.csv``). The timing audits took 62 minutes of that at 8 jobs. The project's own checks
then passed, 8 of 8. The verdict lines are in ``excerpts/final-12-signoff.txt`` and the own checks'
lines in ``excerpts/final-12-own-checks.txt``:

.. code-block:: text

   PASS  slack        90 of 90 items passed, 1585 s
   PASS  mutants      2 of 2 items passed, 1582 s
   PASS  exceptions   3 of 3 items passed, 5308 s
   PASS  clocks       43 of 43 items passed, 5309 s
   PASS  constrained  40 of 40 items passed, 5309 s
   PASS  sdc          49 of 49 items passed, 5315 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       23 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS vlsu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``final-11``
     - ``final-12``
   * - Setup slack of clk at SS, sign-off
     - +65.9 ps
     - +65.9 ps
   * - Least hold slack at FF, sign-off
     - +0.5 ps (shift, capture)
     - +10.4 ps (func, mbist, tap)
   * - Power at the workload's power window
     - 44.5 mW
     - 44.5 mW (estimate, SRAM power as specified)
   * - Static IR drop, VDD and VSS
     - 1.16%, 2.13%
     - 1.16%, 2.13%
   * - Clock insertion, skew (own script, every mode)
     - 300.4 ps, 39.2 ps
     - 300.4 ps, 39.2 ps
   * - Mutants caught, all and control
     - 27 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - Placed cells after routing
     - 46,982
     - 46,994
   * - Die area (sign-off goal 27,776 to 27,777 um2)
     - 27,776.7 um2
     - 27,776.6 um2 as sign-off reads it

The mutants check ran for the first time since the intermittent-fault MBIST run was added, and the
clearing of the MBIST sticky fail bits at a start is now caught. Three survivors remain, each traced
in the RTL as unable to change a port: the arbiter's store order term for lanes whose keys are
always equal, a return buffer's output enable while MBIST owns the macros, and the completion pop
when the count is zero.

The netlist runs of the own checks gave the same figures as on ``final-11``: every chain shifts
(672 to 673 flops, 92 lockup latches), no control output is unknown after reset from four start
states, MBIST passes in 2,852 cycles, and a stuck cell planted in return buffer 2 is named as such
(``scan-bist.rst``).

Routed layout
-------------

.. image:: ../doc/images/vlsu_routed.png
   :alt: Routed layout of run final-12
   :width: 300

Detailed routing of the ECO left no violation, and global routing ended as in ``final-11``, with 175
gcell edges over the 75% planning capacity by 183 tracks, every one with free tracks.
