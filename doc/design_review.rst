Design review of the VLSU bank slice
====================================

Reviewers who had no part in the plan worked concrete cases through it against the requirements,
recomputed its budgets, and reported only faults that they could show with a failing case. The plan
was fixed for each finding (R1 to R13), and a second review of the fixed plan found five more cases
(S1 to S5). A row is closed once the run or check in its last column passes.

The run names are those of the testbench. ``make model`` runs the model checks, and flow checks are
the project's own scripts on the layout.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 32 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The throughput run alternated loads with refills, and a refill takes all eight banks for a
       cycle. Strict alternation gives 2.0 elements per cycle and one refill in eight gives 3.5,
       against a goal of 4.0. Averaging a whole stream from acceptance gives 3.93 for 100 micro-ops.
     - High
     - The workload run has two phases. The first measures back-to-back conflict-free loads over a
       steady window, which a pipeline without bubbles makes exactly 4.0. The second alternates
       loads with refills and serves as the power window.
     - workload (goal of 4.0 elements per cycle, and a bubble that lowers the figure)
   * - R2
     - Stores committed out of element order in a bank: a lane ran ahead while another bank served
       read-modify-writes (three 16-bit fields, stride 36), a second pass wrote element 0 after the
       first pass had written element 2 (six 64-bit fields, stride 48), a late image let lane 0
       commit elements 1 to 3 before lane 1 had element 0, and a younger micro-op's bytes were
       overwritten by an older one.
     - High
     - Stores move in element order across all lanes, start only with all their images buffered,
       run fields 4 to 7 right after 0 to 3 of the same element, and a store micro-op starts only
       after every element of the one before has been granted.
     - review (the four cases against the reference model), ``make model``, the per-bank commit
       order assertion
   * - R3
     - Four-field 8-bit unit-stride stores put all four lanes on one row of one bank. Each
       sub-word store held the bank for two cycles, giving 0.89 elements per cycle (0.73 with three
       fields).
     - High
     - Same-row stores are combined with their byte masks laid oldest first. A full mask writes in
       one cycle, and a same-row store granted in the reserved write cycle merges into that write.
     - workload (byte store rate), review, ``make model``
   * - R4
     - A two-entry skid buffer accepted micro-op B while A was still generating, and B's first
       element reached its return buffer at edge 11, or edge 39 behind 32 8-bit elements.
     - High
     - A one-entry micro-op queue, and ``uop_ready`` only when the lanes can start the micro-op
       within two cycles.
     - latency (back to back), the sequencer assertion
   * - R5
     - The return buffer write cannot be seen at the ports. A one-element load showed ``wb_valid``
       at edge 9, and the bank output register had used up the reserve edge.
     - High
     - The drain takes exactly two edges, and the testbench derives the latency from one-element
       loads. The bank output register is only the reserve.
     - latency (goal of at most 8), the drain assertion
   * - R6
     - The TAP could start MBIST on its own. A request register that powers up at 1 started a run
       after ``rst_n``, a ``rst_n`` pulse during a start left the request high so that the run
       started again, and the TAP state stayed unknown in four-state simulation.
     - High
     - The ``clk`` side starts only on a request seen low since its own reset and since the last
       run. Test-Logic-Reset clears the MBIST request and is reached from any state, unknown ones
       included.
     - mbist (start across ``rst_n``), gate-level runs from all ones, the four-state check after
       reset
   * - R7
     - MBIST started under traffic. Granted loads read march data, return buffers drained as
       writebacks, stores were lost and the readies stayed high during the run.
     - High
     - A start waits until the slice is idle, and every ready, ``wb_valid`` and ``uop_done`` stay
       low until the run ends. The array holds no valid line afterwards.
     - mbist (start in mid-traffic)
   * - R8
     - A registered ``rf_ready`` completed a refill on the edge at which the registers reset, and
       the line was never written. The same edge could drop a micro-op, a store image or an evict
       request.
     - Medium
     - Every ready and ``rp_ack`` fall one edge ahead of the registers, and the interface states
       what each reset drops.
     - reset, regport (``rp_rst_n``), the assertion that no port is open in reset
   * - R9
     - Replay entries carried store data that could never be used, since a store lane has at most
       one waiting element. At depth 8 that was 2,016 flops, about a fifth of all flops.
     - Medium
     - Replay entries hold loads only, and each lane has one store holding register.
     - Flops per unit in the trial synthesis record
   * - R10
     - A chain stepped between two branches of ungated ``clk``. At FF the scan flop's clock to output
       of about 40 ps against up to 80 ps of skew and 8 ps of uncertainty failed shift hold by about
       50 ps.
     - Medium
     - Each chain segment stays within one branch of the tree, and a lockup latch goes at every
       change of branch or clock. The chain check runs again after the tree.
     - Flow checks (chains after the tree), shift-mode hold at sign-off, the scan shift simulation
   * - R11
     - A tree built below a placed trunk did not balance gated against free branches (84 ps of skew
       with 72 clock gates on this kit), and skew was to be measured in ``func`` only.
     - Medium
     - About 70 ps of the 350 ps go to the trunk, gated and free branches are balanced after the
       tree, the test muxes are fed from leaf level, and insertion and skew are measured over all
       ``clk`` sinks in every mode.
     - Flow checks (insertion and skew after each tree, every mode)
   * - R12
     - The drop analysis added the specified SRAM power to the kit's Liberty clock energy of about
       2.5 mW a macro, counting 68 mW of SRAM power instead of 26 mW.
     - Medium
     - Power is analysed with run-time copies of the macro views without internal power, so the
       SRAM power is exactly 2.5 and 1.5 mW.
     - Sign-off power (26 mW of macro power) and drop
   * - R13
     - Sizing ``REPLAY_DEPTH`` to 50,000 cells at synthesis ignored the 8,500 hold, repair and tree
       cells of layout, so the placed design would land near 58,000.
     - Medium
     - The depth is sized on the placed count and checked after the tree. The cell ceiling stays at
       twice the estimate, because synthesis settings alone move the count by half.
     - Cell counts at synthesis, placement and after the tree in the run records
   * - S1
     - An older load delayed by replay overwrote a younger load's result in the same register, also
       across lanes (field 1 of a load with ``vd`` = 4 and field 0 of a load with ``vd`` = 5 both
       write v5).
     - High
     - Writebacks drain strictly in acceptance order across all lanes, from a tag ring that is
       allocated and freed in order.
     - review (in one lane and across lanes), random, ``make model``, the drain assertion
   * - S2
     - A reset of one domain changed the bank hash while the array held valid lines, which moves
       every word.
     - High
     - The hash lives in the ``clk`` domain and ``rp_rst_n`` leaves it alone. ``rst_n`` leaves no
       valid data in the array, and the cache controller must invalidate every line after it.
     - regport (``rp_rst_n`` under traffic in the hashed mode), reset
   * - S3
     - A steady stream of stores held off an evict for ever, because the evict waits until no store
       is outstanding.
     - High
     - While an evict request waits, ``uop_ready`` is held low.
     - review (evict during a store stream), ``make model`` (deadlock freedom with evicts)
   * - S4
     - The ready outputs were gated by the first synchronizer stage of the reset, which can be
       metastable.
     - Medium
     - Readies are gated from the second stage, and the other registers are reset from a third.
     - reset, the assertion that no port is open in reset, the crossing check at sign-off
   * - S5
     - With two store images a lane, one eight-field store filled the buffer and the next could not
       fill until it had been written, which halved the throughput of eight-field stores.
     - Medium
     - Four image entries a lane (2,048 more flops), and eight-field stores are measured in the
       workload run.
     - workload (eight-field store rate), review (eight-field stores back to back)

Later findings
--------------

These came from the protocol models, the testbench, the equivalence check, sign-off and a reading
of the layout scripts after the plan was fixed. None changed the architecture, so none needed a new
review.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 32 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - A stream of byte stores held a waiting refill or evict off for ever, because each new partial
       write reserved the next cycle of its bank (pipeline model).
     - High
     - No lane request is granted while a line transfer waits.
     - ``make model``, review (the evict under a byte-store stream)
   * - L2
     - A lane that presented a store field a cycle late let an older field merge into a younger
       field's reserved write, breaking the per-bank age order (arbitration model).
     - High
     - Every holding register loads the next store element in the same edge.
     - ``make model``, review (two 8-bit fields at stride 0), the per-bank commit-order assertion
   * - L3
     - An evict request was taken one edge after a store micro-op was accepted, while that store was
       outstanding (testbench).
     - Medium
     - The evict ready register clears at every edge that takes a store.
     - random, regport, reset
   * - L4
     - Back-to-back eight-field 64-bit stores ran at 2.46 elements per cycle, because a store was
       accepted only once its images fitted at that moment (testbench).
     - Medium
     - A store is accepted when its images will fit once the store being written has taken its
       elements, and ``st_ready`` counts free entries.
     - workload (``store8_elements_per_cycle`` 4.0)
   * - L5
     - At a replay depth of 12 the queue's head select read four entries that do not exist, so the
       RTL gave an unknown and the equivalence proof was inconclusive.
     - Low
     - The select codes past the last entry read zero.
     - the equivalence check of the synthesized and placed netlists
   * - L6
     - A synchronizer's first stage fed a lockup latch in its scan chain, which breaks the
       synchronizer structure that the crossing check requires.
     - Medium
     - The scan stitch keeps each synchronizer's second stage right behind its first.
     - the crossing check at sign-off, the scan shift simulation
   * - L7
     - In capture mode, ``tdo`` left the falling-edge TAP flop half a clk cycle before the next
       rising edge, 82 ps short of its budget at SS.
     - Low
     - In the test modes ``tdo`` and ``tdo_en`` count from clk's falling edge, the edge that shifts
       them out.
     - the setup check of capture mode at sign-off
   * - L8
     - Hold at FF in the shift and capture modes was 0.5 ps at sign-off (run final-11), and 3.5 ps in
       the functional modes. The post-tree repair and the ECO stage read only the flow's merged
       constraints, in which the test clock muxes select the functional clocks, so paths that exist
       only in the test modes (``rp_clk`` and ``tck`` registers on ``clk``, lockup hops, chain ends)
       were never repaired.
     - High
     - The ECO stage times all five modes at SS and FF together on the extracted wires and repairs
       hold to 12 ps wherever it is short, with setup kept met in every mode (12 buffers, 2 cells
       resized). The post-tree repair keeps the merged constraints, since its wires are estimates.
     - the slack check at sign-off in every mode (run final-12), the ECO stage's table of modes
   * - L9
     - No whole sign-off run had ended on the frozen outline. The timing audits take about 50 minutes
       a mode on one thread, and run final-11 was stopped before they ended, so the record of its
       figures was never written.
     - Medium
     - ``make signoff`` records the figures, and one run from a clean checkout (final-12) was started
       at the beginning of a working session.
     - the record check at sign-off (run final-12)
   * - L10
     - The README's layout picture showed only wires, so neither the macros nor the unit regions could
       be told apart in it.
     - Low
     - A floorplan picture is drawn from the final DEF with routing hidden, named macros, unit
       regions, the clock trunk and the pins by side.
     - ``make flow-floorplan-picture``
   * - L11
     - The arbitration loop (a lane's replay due flag, the grant and the request crossbar into a
       bank's write register) is the critical path, at +65.9 ps at SS (run final-11). A hold repair
       that buffers it would eat that margin.
     - Low
     - None to the logic. The hold repair buffers only ends short of hold, none on this loop, and the
       run record lists every setup group within 10% of the period.
     - the slack check at sign-off (run final-12)
   * - L12
     - The drop analysis of release 1.0 fed each rail from a 50 um grid of its own, offset by 25 um,
       20 bumps in all, where the shared 50 um array over the die has 12 sites, six a rail. Measured
       again on the 1.0 layout with the shared array, VSS dropped 2.76% and 2.61% with the two
       checkerboard assignments, against 2.4%, because no VSS strap lay under half of the pads
       (runs ir-1.0-even and ir-1.0-odd).
     - High
     - The M9 straps cover the core in groups of two VDD and two VSS straps, so every pad of the
       shared array sits over two straps of its own rail, and the M8 straps are 2.0 um. The sign-off
       configuration feeds the worse checkerboard assignment, written from the layout's own straps,
       and the other assignment and the row pattern have runs of their own. The integration notes
       state the array's position, pattern, orientation and current a bump as requirements on the top.
     - the ir check at sign-off (run final-13), ``make ir-patterns`` and ``own-bump-sources``
       (release 1.1 record)
   * - L13
     - The timing model gave ``uop_data[0]`` 29.7 ps less setup than the routed block needs at SS, and
       ``uop_data[3]`` was short too, because the model writer follows no path through a full adder's
       output-to-output arc. The model check sampled 36 of about 1,770 ports. Over every port it
       also found 16 checks that only the model had (reset hold and ``scan_en`` across clocks) and,
       on the rebuilt layout, three ``scan_in`` ports up to 2.96 ps off, whose first cells the placer
       had pulled up to 80 um from their pins.
     - High
     - The full adder is barred in synthesis and repair. The check compares all 7,058 figures of
       every port with an arc at SS and FF. The views' constraints restate the two exceptions in forms
       that the writer keeps, and the input port buffers stand at their pins with the port nets kept
       from repair.
     - ``make handoff`` (release 1.1 record)
   * - L14
     - The layout had no spare cells, so a functional fix after tape-out would need new base layers.
     - Medium
     - 448 spare cells (flops, NAND2, NOR2, inverters, AO21, AO22, mux pairs and buffers) with 64 tie
       cells, spread over 22 unit regions after global placement, inputs tied low, dont_touch, named
       ``spare_<unit>_<kind>_<n>``.
     - the structure and equivalence checks at sign-off (run final-13), the chain count and its
       bad input

ECO 1 review
------------

The plan of ECO 1 (``CONTROL.serialize`` and the IDCODE version, made on spare cells of release 1.1)
went to one reviewer with the requirements and the plan alone, RTL patch, spare cells, clock, scan
and timing. The reviewer read no other file and ran nothing, so findings that depend on logic outside
the patch were raised as open cases. Each row gives what was found on checking the case.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 32 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - If ``slice_idle`` reads 1 in the cycle after an acceptance, or in a gap of the micro-op's life,
       a second micro-op is taken while the first is outstanding.
     - High
     - None to the logic. ``slice_idle`` includes the entry register (``taken`` sets it in the cycle
       after the acceptance), the decode stage, the completion count, which rises with ``taken`` and
       falls only as ``uop_done`` is given, the tags, replay queues, generators, holds, store images
       and line transfers. The interface now says what idle covers in serialized mode.
     - testbench run ``serialize`` (at most one micro-op outstanding, counted by the bench itself,
       in every cycle), and its mutations that drop the idle or the ready term
   * - E2
     - The cycle in which ``serialize`` goes from 0 to 1 can take a micro-op on a ready computed
       with the old value, and one more in the next cycle.
     - High
     - None to the logic. The write waits in the register port's ``WAIT`` state, whose ``cfg_wait``
       holds ``ready_next`` low, for at least four idle cycles before it is performed, so ``ready_q``
       is low in the perform cycle and the next, and the new value governs every later ready.
     - testbench run ``serialize`` (a write under traffic, the ready rule checked from the first idle
       cycle), the assertion ``serialize_moves_when_idle``
   * - E3
     - The new assertion restates the ready equation, so it passes both cases above.
     - Medium
     - The testbench counts outstanding micro-ops from the ports, and checks the ready rule and the
       one-outstanding rule in every cycle while the bit is 1. Directed cases cover the switch under
       traffic, ``rst_n`` and ``rp_rst_n`` with the bit set, the first cycle after ``rst_n``, read-back
       and the new IDCODE.
     - testbench run ``serialize``, which fails on three mutations of the ready gating and on a
       read-back forced to 0
   * - E4
     - If ``command_data[0]``, the new flop and ``command_data[1]`` sit on different clock leaves, the
       chain crosses branches without a lockup latch and both new shift paths are hold-critical.
     - High
     - The three flops are on three leaves of one clock region, where the chains already pass from
       leaf to leaf without lockups, and the new flop takes the leaf of ``cfg_hash``. Hold on the two
       shift paths is +20.9 ps into the new flop and +16.9 ps into ``command_data[1]`` at FF.
     - ``make eco-paths``, the hold check at sign-off in the shift mode, ``own-chains`` and
       ``netlist-scan`` on the ECO layout
   * - E5
     - The chain description changes: one more shift and one more inverting output on a chain.
     - Medium
     - The ECO's chain report is the release 1.1 report with the register after ``command_data[0]``
       (chain 0 from 672 to 673 flops, written by ``scripts/eco_chains.py``), and the chain check
       follows a plain flop behind an AO22 scan mux.
     - ``own-chains`` and ``netlist-scan`` on the ECO layout
   * - E6
     - The path from ``slice_idle`` into ``ready_q`` gains two cells and about 30 um of wire, with no
       resizing possible.
     - High
     - None needed. The worst path into ``ready_q`` after the change starts at ``uop_valid`` and meets
       setup by 31.5 ps at SS in the flow's analysis, above the layout's worst path (+19.7 ps there),
       and by 41.5 ps at sign-off, where the layout's worst is +26.5 ps.
     - ``make eco-paths``, the slack check at sign-off
   * - E7
     - Routing the whole clock leaf net again moves the delay to every sink of that leaf.
     - Medium
     - A net that only gains pins keeps its wire and gets a branch; only nets that lose a pin are
       routed again whole. Eleven nets keep their wires, the clock leaf among them. Insertion and skew
       are measured again on the ECO layout.
     - ``own-clock-tree`` on the ECO layout, the clocks check at sign-off
   * - E8
     - A renamed spare flop may not pair with the resynthesized register: hierarchy, polarity and
       ``scan_en``. Nothing proves that the bit at 0 leaves the slice unchanged.
     - Medium
     - The netlists are flat, both flops are DFFHQN with D as the next state, and ``scan_en`` is held
       at 0 by the configuration. The check paired the reused flop with the register without a
       rename, so it keeps its spare name. With the bit at 0 the
       patched RTL equals the release 1.1 RTL except for ``CONTROL`` read bit 1 and the IDCODE; the
       ECO netlist is proved equal to the patched RTL. No proof against the release 1.1 netlist was
       run.
     - the equiv and rtl checks at sign-off of ``signoff/vlsu_eco1.toml``, the unchanged testbench
       runs on the patched RTL
   * - E9
     - IDCODE bit 28 and ``CONTROL`` read bit 1 depend on nets that the plan does not name.
     - Medium
     - Bit 28 captures 1 under exactly the condition that already loads 1 into bit 16 (the same two
       nets), and the read takes the decode of address 0 that bit 0's read uses, into input A2 of the
       AO32 that loads ``result[1]``. The ECO script checks each net's driver before it connects it.
     - IDCODE read through the TAP in the testbench and in ``netlist-reset`` on the ECO netlist, the
       equiv check at sign-off
   * - E10
     - The plan leaves out the interface, the sign-off configuration, the review and the tests, and
       does not say that the throughput target holds with the bit at 0 only.
     - Low
     - The interface, specification and integration notes give the bit, the new IDCODE and the
       masks; ``signoff/vlsu_eco1.toml`` signs the ECO layout off.
     - this review, ``runs/eco-1.rst``

1066.7 MHz grade review
-----------------------

The plan of the grade was reviewed twice. The first review worked cases through the draft plan
against the requirements (G1 to G5). The second went to one reviewer with the specification and the
written plan alone (``doc/plan_1067.rst``), after the trial and before the first full layout, and
gave twelve findings (P1 to P12). That reviewer read no other file and ran nothing, so its figures
are its own arithmetic. Run ``g1067-1`` is the first sign-off of the grade's layout, cut off before
its timing audits ended, and ``release-2.0`` its release build, whose runs cover each row below
(``runs/g1067.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 32 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - Port budgets cut by the clock ratio (330, 370, 414 ps) would leave the cluster 45 to 56 ps
       short on micro-op, writeback and refill, found only at its own sign-off.
     - High
     - The grade keeps 375, 420 and 470 ps, and the slice takes the whole cut of the period. The
       grade's constraints change the clk period alone.
     - sign-off ``sdc`` (49 of 49) and ``slack`` (90 of 90) in every mode on the grade's layout,
       run ``release-2.0``
   * - G2
     - A grade that had release 1.2's logic and allowed a logic patch would ship a changed design
       under the same IDCODE and bench.
     - High
     - Release 1.2's logic unchanged, closed by implementation alone. The layout takes release 1.2's
       own netlist.
     - sign-off ``equiv`` and ``rtl`` against the patched RTL, run ``release-2.0``; the trial record
       in ``runs/g1067.rst``
   * - G3
     - The 5 ps hold margin at FF stood only in the plan; a layout at +0.1 ps would have passed.
     - Medium
     - A goal on ``hold_slack_ns`` of at least 0.005 in the grade's limits.
     - sign-off ``goals`` on the grade (9 of 9, hold +12.8 ps), run ``release-2.0``
   * - G4
     - Only the die area was held, so a rotated outline would have passed.
     - Medium
     - Goals on die width and height, beside the frozen ports, pins and pin order.
     - sign-off ``goals`` (9 of 9) and ``frozen`` (4 of 4) on the grade, run ``release-2.0``
   * - G5
     - One test program for both grades, although the chains follow the placement and at-speed
       tests run at 1066.7 MHz.
     - Medium
     - Each grade has its own chains, scan patterns and at-speed frequency; the IDCODE names the
       logic revision and the cluster's identification the grade.
     - the grade's chain report (``build/handoff_1067/scan_chains.rpt``), its scan shift run through
       all 16 chains and MBIST at 1066.7 MHz (own checks, run ``release-2.0``, ``runs/g1067.rst``),
       and ``doc/integration.rst``
   * - P1
     - The trial's margin is an estimate after global route, and the gap to sign-off was not
       measured. With the logic frozen, no register can be added to the loop.
     - High
     - The path-class report on release 1.1's own globally routed database against sign-off of its
       routed layout measured the estimate 12 to 17 ps pessimistic. Detailed routing started with no
       endpoint below +13.9 ps on the estimate. The last resort is SLVT on the failing paths alone,
       then a row in ``signoff/pending`` with the best figure.
     - ``runs/g1067.rst`` (trial, estimate gap); sign-off ``slack`` in ``g1067-1`` and
       ``release-2.0`` (+29.8 ps)
   * - P2
     - Hold repair at FF and later setup fixes have no order, so each can undo the other.
     - High
     - The order is fixed by the flow: setup repair at placement and after the tree, hold after the
       tree with 15 ps in hand, then the routed stage times all five modes on extracted wires at SS
       and FF and repairs with 12 ps of hold in hand, setup kept met. No later step changes cells.
     - ``5_4_eco`` mode tables in ``runs/g1067.rst``; sign-off ``slack`` at SS and FF in every mode
   * - P3
     - The SRAM path figures rest on typical views with a 10% derate.
     - Medium
     - Every figure through an SRAM arc is marked as an estimate in the README and the run record, as
       for the 937.5 MHz grade.
     - README, "Open"
   * - P4
     - The Vt policy bars SLVT only in repair, says nothing of synthesis and LVT, and sets no leakage
       figure.
     - Medium
     - Synthesis keeps release 1.2's netlist and its Vt order (LVT and RVT mapped by delay, SLVT
       where it maps), repair may not add SLVT, and the SLVT share and leakage are reported after
       synthesis and at sign-off beside release 1.2's.
     - own SLVT check; sign-off ``power`` (leakage 0.018 mW against 0.011); ``make vt-by-unit`` and
       ``make power-split`` in ``runs/g1067.rst``
   * - P5
     - The drop budget is not redone at the grade's power, and the SRAM views might understate the
       load.
     - Medium
     - The SRAM views carry no power of their own; sign-off adds the limits' 2.85 and 1.71 mW a macro.
       The drop of both checkerboards and the row pattern is measured on the grade's layout. The grid
       is release 1.2's, so a miss would need denser M5 and M6 straps, inside the obstructions.
     - sign-off ``ir`` and ``power``; ``make g1067-ir-patterns`` (run ``release-2.0``, at most 1.76%)
   * - P6
     - Utilization and congestion at the frozen outline are not bounded.
     - Medium
     - The grade's placed design is checked against the same outline and utilization figures, and
       global-route overflow is recorded before detailed routing.
     - own outline check; ``runs/g1067.rst`` (overflow at global route)
   * - P7
     - Period-dependent values in the shared constraints might keep their 1066.7 ps figures.
     - Medium
     - Every period-dependent value in the shared constraints (clock, crossing maximum delays,
       register port share) is derived from ``clk_period``; the only literal is the 937.5 MHz grade's
       period. Synthesis was not rerun against the grade's modes, so the path-class report covers
       all five modes.
     - sign-off ``sdc`` and ``exceptions``; ``make path-classes`` in every mode
   * - P8
     - Clock insertion is capped but not matched to release 1.2, although the cluster balances its
       tree against it.
     - Medium
     - The grade's insertion and mean arrival are reported beside release 1.2's, and the timing
       models carry them; the integration notes tell the top to time each grade with its own models.
     - own clock check; ``doc/integration.rst``
   * - P9
     - The test program's differences between grades are not handed off.
     - Medium
     - Each grade's hand-off carries its own chain report, and the integration notes give the
       capture frequency and the clk to tck ratio.
     - ``make g1067-handoff``; ``doc/integration.rst``
   * - P10
     - Hand-off views and their comparisons are incomplete.
     - Medium
     - The grade's hand-off builds the full set (GDS, netlists, LEF, Liberty and SPEF at SS and FF,
       SDC by mode), checks the model on every port, and compares the LEF and pin order with release
       1.2's. The Liberty's cell and pin names are those of the same netlist ports.
     - ``make g1067-handoff``
   * - P11
     - The freeze rests on a build product, and macro placement is both free and fixed.
     - Low
     - The pin script is committed with its generator and sign-off's ``frozen`` check compares the
       grade with release 1.2's routed DEF on every run. The macros are placed by the same script as
       release 1.2 and stand where they do there.
     - sign-off ``frozen``; ``runs/g1067.rst``
   * - P12
     - MBIST is checked with one planted fault, spares are not counted, and CI does not run the
       grade.
     - Low
     - The bench's three fault runs go through sign-off's gate-level simulation on the grade's
       netlist, the own check plants one more at 1066.7 MHz and prints the cycle count; the spares
       are counted on the grade's layout; CI runs the grade's lock, design and bench checks.
     - sign-off ``gatesim``; own MBIST checks; ``.ci/run``

Narrow outline review
---------------------

Findings N1 to N4 were made on the narrow outline's architecture before its plan was written. The
written plan (``doc/plan_narrow.rst``) then went to one reviewer with the requirements, the
specification and the plan alone, after the trial's floorplan stage and before the first full
layout, who gave five more (N5 to N9). That reviewer read no other file and ran nothing, so its
figures are its own arithmetic. Run ``narrow-trial`` is the trial through global route and
``narrow-1`` the first full layout and sign-off (``runs/narrow.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 32 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - N1
     - Slices 235.98 um tall abutted in a column meet the 50 um bump array 14.02 um lower at each
       step, so every few slices get four bump rows instead of five, and an abutted slice covers the
       114 south pins of the slice below, which no top wire can then reach.
     - High
     - The slices stack on a 250 um pitch (five bump pitches), which keeps every slice at the same
       offset and leaves a 14 um channel for the south wiring; both are requirements on the top. The
       drop is signed off at the chosen offset (9, 18) um with the worse checkerboard, and the other
       checkerboard, the rows and the four-row offset are analysed.
     - sign-off ``ir`` (run ``narrow-1``), ``make narrow-ir-patterns``, ``doc/integration.rst``
   * - N2
     - At release 1.1's macro rules the middle between the return buffer halo (29.5 um) and the west
       bank column (48.5 um) is 19 um wide against 37 um, about 4,400 um2 for 4,100 to 4,700 um2 of
       cells, which would stretch the arbitration loop around the macros.
     - High
     - A region budget before the first placement. The return buffers stand at the west keep-out,
       the banks pack from the south to free a north field, and the shared channel keeps 20 um.
     - density by region, path classes and congestion map of run ``narrow-trial``
   * - N3
     - The goals on die area within 0.5% and a ratio of 1.99 to 2.01 pass 96 outlines on the site
       and row grid, 117.29 to 118.42 um wide, which would move a column of 16 slices by up to
       34.6 um and their bump offsets with them.
     - Medium
     - The outline is 117.99 x 235.98 um (437 and 874 rows), held by goals on die area, width and
       height to 0.01 um.
     - sign-off ``goals`` (run ``narrow-1``)
   * - N4
     - ``pin_order`` compares only edge and order, so a layout that moves ``uop_data[98]`` from M6
       to M4, or every west pin to M4, passes while the cluster's wiring expects the layers of
       release 1.2.
     - Medium
     - The project's pin check compares edge, order, name and layer of every pin with release 1.2's
       ``doc/pin_order.csv``, positions ignored.
     - ``make narrow-pin-check`` on the placed design in CI and on the routed layout, with its bad
       input (``uop_data[98]`` moved to M4)
   * - N5
     - The plan said the middle needs about 29 um against the 28.1 um it gets. At 0.62 density the
       middle's own 3,967 um2 need 32.8 um, and 37.5 um with the west column's overflow, so about
       1,130 um2 (20%) must leave the middle and west column, and without a fence the placer might
       move lane or arbiter cells north.
     - Medium
     - The plan gives the true figures and names the north field as the home of the store image
       buffers, beside the top of the store data pins and off the loop. The trial placed 1,036 um2
       of store buffer registers there without a fence, kept the replay queues, address
       generators and crossbars in the middle, and held the loop at +23.3 ps, so no fence was set.
     - run ``narrow-trial`` (density by region, registers by unit in the north field, path classes)
   * - N6
     - The plan and specification called 437 rows the nearest width to the required 118.16 um, where
       438 rows (118.26 um) is nearer.
     - Low
     - The reason is given as it is: 438 rows fill the core to 52.9%, below 53%, and 437 rows keep
       release 1.1's 53.2%.
     - review of the text; sign-off ``goals``
   * - N7
     - With the M9 groups offset as planned, the westmost VDD strap (centre 2.76 um) and the
       eastmost VSS strap (115.24 um) cross the core edge; pdngen drew the eastern one but not the
       western one, so VDD pads at x = 9 um fed one strap.
     - Low
     - The groups are laid as VDD VDD VSS VSS from a first strap centred 2.76 um from the die edge,
       which the grid tool draws; every pad of the three columns lies over two straps of its rail,
       all inside the die (6 feed points a pad).
     - ``own-bump-sources`` and sign-off ``ir`` (run ``narrow-1``)
   * - N8
     - The four-row case recorded was the centred offset (9, 43), the most favourable of the four-row
       offsets; (9, 36) leaves 47.8 um of core beyond the last row and about 2 mA more on its worst
       bump. The plan did not list the other checkerboard and the row pattern.
     - Low
     - The analysis takes (9, 36) with both checkerboards, and the other checkerboard and the row
       pattern at (9, 18).
     - ``make narrow-ir-patterns`` (run ``narrow-1``)
   * - N9
     - The plan fixed the netlist and then named the synthesized structure second in its order of
       fixes, so a loop that missed after floorplan fixes would have no permitted next step.
     - Low
     - Synthesis of the unchanged RTL is free, proved equal to the RTL by sign-off.
     - review of the text

Power revision review
---------------------

Findings P1 to P4 were made on the power revision's architecture and draft limits before its plan
was written. The written plan (``doc/plan_power.rst``) then went to one reviewer with the
requirements, the specification and the plan alone, before the first layout, who gave eight more
(P5 to P12). That reviewer read no other file and ran nothing, so its figures are its own
arithmetic. The runs are recorded in ``runs/power.rst``.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 32 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - About 6,700 of release 1.2's 10,766 flops already sit behind RTL gates and about 2,000 load
       on every edge with no enable, so inferred gating on the frozen RTL gives about 1 mW against
       the 2.3 mW asked.
     - High
     - A power budget by unit, kind and register feed before any layout, naming each step's
       estimate. The RTL may change for power, each change with its reason, the function at every
       port unchanged and an assertion that a register no longer loaded is not read before its next
       load.
     - the plan's budget; the power split before and after each step, inferred gating alone
       measured on release 1.2's RTL; sign-off ``power``
   * - P2
     - A goal of 42.7 mW passes 42.699 mW, 2.279 mW back instead of 2.3.
     - Medium
     - The goal is 42.67 mW, release 1.2's 44.978 mW less 2.3 mW.
     - sign-off ``goals``
   * - P3
     - A tree rebuilt with fewer, smaller buffers and new gates can move the mean clock arrival by
       15 ps within the 350 ps and 80 ps caps, which the slice's own sign-off cannot see and the
       cluster, balanced against 262.9 ps at SS and 154.2 ps at FF, would fail at setup or hold.
     - High
     - The mean arrival at the registers stays within 5 ps of release 1.2's at SS and FF in every
       mode. The project's clock script reports it and fails beyond 5 ps; the revision delivers its
       own timing model.
     - own check ``own-clock-tree`` at SS and FF with its bad input; the hand-off's model check
   * - P4
     - ``ports``, ``pins``, ``pin_order`` and ``outline`` compare ports, pin shapes, order and die,
       not the supply straps, so a changed grid script would pass while the straps under the bumps
       move.
     - Medium
     - The ``[frozen]`` table also keeps the layers M8, M9, V7 and V8 against release 1.2's routed
       DEF.
     - sign-off ``frozen``
   * - P5
     - Moving the refill registers' branch 20 to 30 ps early at FF puts them 34 to 51 ps early at
       SS, past the 30 ps rule on port registers; meant at SS, it removes only a third to a half of
       the delay their hold needs. Their paths into the banks lose the same hold. The plan's setup
       figure named the wrong budget.
     - High
     - The offset is stated per corner: 15 to 20 ps early at SS (9 to 12 ps at FF), 10 ps inside
       the rule. Step 3 is estimated at 0.3 to 0.5 mW, the paths into the banks are timed before
       the saving counts, and the mean's move (0.8 ps) is counted.
     - own clock check (port registers, mean arrival); sign-off ``clocks`` and ``slack``
   * - P6
     - A writeback register that holds while its valid is low shows the last beat again at the
       pins, where release 1.2 shows whatever the stage took; the bench looks only under
       ``wb_valid``, so nothing checks the pins in idle cycles.
     - Medium
     - A project check runs release 1.2 and the revision side by side on every bench run and
       compares every output bit at every edge, masking only bits that the interface description
       calls undefined in words.
     - ``make power-lockstep`` and its bad input
   * - P7
     - Synthesis judges an enable with ideal clocks, but after the tree a gate's clock leads its
       registers' by its branch, more than the arbitration loop's 26.5 ps. The replay heads stay
       busy, so their gate would save nothing.
     - Medium
     - Groups that stay busy in the window (replay heads, the address generators' per-element
       fields) get no gate. Synthesis counts the tree behind each gate; the gating checks are read
       at global route, and a late gate goes on the synthesis script's list of groups without one.
     - gating slack per mode and corner at global route and sign-off ``slack``
   * - P8
     - 300 to 400 new branches need at least as many lockup latches, 0.55 to 0.74 mW if each took
       every edge, which the budget did not count.
     - Medium
     - Chains are stitched branch by branch, and each latch is clocked from the branch it leaves,
       so latches on gated branches idle with their gate; only about ten leave the free tree. The
       budget counts them.
     - lockup count by clock source in the run record; the power split
   * - P9
     - A mutant that makes an enable unconditional gives back release 1.2's function, which the
       unchanged bench passes.
     - Medium
     - Each changed group has an assertion that it holds while its enable is low, which fails on
       such a mutant in the bench's runs. Sign-off's mutant runs use a netlist without the RTL's
       assertions, so there a mutant that only opens a gate is traced and listed instead.
     - the bad inputs of the assertions (an opened enable fires its hold assertion); sign-off
       ``mutants`` with its survivors traced
   * - P10
     - Step 1 laid out alone adds multiplexers to registers that still take every edge, and saves
       clock power only once step 2 gates them; the estimates of steps 1 and 2 did not follow from
       the plan's own figures.
     - Low
     - Steps 1 and 2 are judged together, with inferred gating on release 1.2's RTL measured alone
       as their reference; the estimates are recomputed from the register edges stopped.
     - runs ``power-gating`` and ``power-1`` in ``runs/power.rst``
   * - P11
     - If bank ``data_q`` loads only with the macro's write enable, the first cycle of a partial
       store's read-modify-write does not take the store data, and the merge writes stale bytes.
     - Low
     - The enable is a store grant of any mask, a refill or the merge cycle. The bench's four-field
       8-bit store phase exercises the read-modify-write.
     - the bench (``workload`` and random runs), ``make power-lockstep``
   * - P12
     - Sign-off has read 1.4 to 3.1 ps less hold than the ECO stage, so a hold margin lowered
       toward the 5 ps goal would fail at sign-off, and lowering it from 12 to 8.1 ps frees less than
       a buffer an endpoint.
     - Low
     - The ECO stage's hold margin stays at 8.1 ps or more, and step 4 rests on setup buffers
       with slack.
     - sign-off ``slack`` and ``goals`` (hold at FF)
   * - P13
     - Found by the hand-off's model check on run ``power-1``, after sign-off had passed, not in
       the review: with the delay cells let in, port buffers become ``HB1xp67``, which the port
       buffer script did not take for port buffers, so 608 stayed up to 92 um from their pins and
       ``rf_valid`` began in a hold delay cell 83 um in; the SS model missed the block by 2.19 ps.
     - Medium
     - The delay cells count as port buffers in the revision's flow and are moved to their pins, and
       a data input that feeds one register alone gets a buffer at its pin first.
     - ``make power-handoff`` (both models 7,058 of 7,058 on run ``power-2``)
   * - P14
     - Found by testing the delivered designs from their documents, not in the review: ``rst_n``
       during a register access reset the ``clk`` side's handshake, so ``rp_ack`` fell while
       ``rp_req`` was high, the access was performed again, and the requester's next access could
       take a stray ``rp_ack`` (every release up to 4.0).
     - High
     - Release 4.1: the handshake stays in its acknowledge state through the reset while the
       request is high. Releases 1.3, 2.1 and 3.1 make the same change in metal (ECO 2). With the
       releases that keep the fault, the interface tells you to keep ``rst_n`` high during a
       register access.
     - ``regport_reset``, with the sign-off run ``+test=regport`` (``make mend-tests``,
       ``make mended-tests``)
   * - P15
     - Found the same way: done and busy cross into ``tck`` in separate synchronizers, so one poll
       at the end of a run could capture ``0x0007`` and fail a good part (every release up to 4.0).
     - Medium
     - Releases 4.1, 1.3, 2.1 and 3.1 capture busy only while the synchronized done is low. The
       integration notes tell you to poll again on that word with the releases that keep the fault.
     - ``tests/tap/`` unit bench on the simulator (``make mend-tests``, ``make mended-tests``, and
       each mended design's sign-off target)
   * - P16
     - Found the same way: ``writeback_data_follows_read`` fired after power-up from random state,
       because ``wb_data`` has no reset and loads only after a macro read (release 4.0).
     - Low (assertion only)
     - Release 4.1 checks from the first macro read after reset.
     - ``power_up`` from eight random starts (``make mend-tests``)
   * - P17
     - Found the same way: ``stores_commit_in_age_order`` fired once a bank's last store was 128 or
       more store micro-ops old, since the age's 8-bit count wrapped (every release up to 4.0).
     - Low (assertion only)
     - Releases 4.1, 1.3, 2.1 and 3.1 use a 32-bit count that is asserted never to wrap, and
       compare unsigned.
     - ``store_age``, with the sign-off run ``+test=review``
