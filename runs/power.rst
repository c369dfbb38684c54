Runs power-1 to power-3: the power revision's layouts and sign-off
===================================================================

Run ``power-3`` is the layout of release 4.1, the revision with the mends of the register port
across ``rst_n``, the MBIST status read and two assertions. Run ``power-2`` is release 4.0's layout.
Run ``power-1`` before it passed sign-off, but its SS timing model missed the flat block on one
port; the cause, the fix and ``power-2``'s figures follow ``power-3``, and ``power-1``'s record
follows as it was written, with its cause corrected.

Run power-3 (release 4.1)
-------------------------

Layout ``make power-final`` on the mended RTL patch (commit 1e842fa), layout settings unchanged
since ``power-2``; routed DEF sha256 beginning af7f9242, made twice: in the working checkout and in
the release build, run ``release-4.1`` (``make release-4.1 SIGNOFF_CORES=8`` in a clean clone of
commit 5fadaa9 with an empty build folder, 08:55 to 12:17 UTC), which also rebuilt release 1.1 and
1.2 byte for byte (9acec364, fb8c8840) for the frozen check. Each layout took about 8 minutes on
this machine; the sign-off and the release run about 80 minutes each, most of it in the timing
audits.

**What changed.** Four RTL faults found by testing the delivered designs from their documents, each
mended in ``revision/rtl.patch`` and each with a test that fails on release 4.0's RTL
(``make mend-tests-bad-input``) and passes on the mended one (``make mend-tests``), listed in
``revision/README.rst``. Synthesis gave 36,767 cells against 36,790; the check-only registers of the
two assertion mends are removed as unread. The handshake's reset condition and the TAP's one AND
gate are the only logic changes.

**Sign-off** (``runs/excerpts/power-3-signoff.txt``, ``power-3-release.txt``): ``make power-signoff``
ended in **SIGNOFF PASS**, 28 checks (``lock`` not applicable in the clone, ``record`` written), and
own checks 9 of 9. The release run, ``signoff run signoff/vlsu_power.toml -j 8 --release``, ended
in **SIGNOFF PASS**, 29 checks, the record compared 27 of 27, ``signoff/pending`` empty. The bench
ran 17 of 17 items with the twelve runs of which two carry the mends' tests (``+then=``). A trial
sign-off in the working checkout before the tests had landed passed every layout check (slack,
drc, lvs, frozen, crossings, equiv, electrical, mutants) and failed the bench-fed ones because the
bench was being edited; it decided nothing beyond that.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - ``power-2`` (release 4.0)
     - ``power-3`` (release 4.1)
   * - Power at the window (sign-off ``power``)
     - 39.409 mW
     - 39.479 mW
   * - Setup at SS, least slack at a flip-flop in sign-off's setup report (func, mbist, tap, capture)
     - +24.2 ps (``u_regport.counter[7][30]``)
     - +44.8 ps (``g_bank[2].u_bank.data_q[45]``), register port counters +45.9 ps; shift +861.1 ps
   * - Hold (sign-off, every mode)
     - FF +14.1 ps, TT +21.4 ps, SS +35.0 ps
     - FF +14.7 ps, TT +24.9 ps, SS +35.4 ps
   * - Clock insertion and skew at SS (own clock script)
     - 314.3 ps; 47.3 ps, 54.4 ps in shift and capture
     - 320.8 ps; 53.7 ps, 68.5 ps in shift and capture. FF: 182.0 ps; 27.2 ps, 36.2 ps
   * - Mean arrival at the registers, SS and FF
     - 264.5 ps and 155.6 ps
     - 262.9 ps (262.8 in shift and capture) and 154.8 ps (154.7), references 262.9 and 154.2
   * - Drop, signed-off checkerboard (sign-off ``ir``)
     - VDD 1.31%, VSS 1.61%
     - VDD 1.16%, VSS 1.19%
   * - Drop, other checkerboard and rows (``make power-ir-patterns``)
     - 1.30% and 1.41%; 1.31% and 1.83%
     - 1.15% and 1.19%; 1.29% and 1.35%
   * - Timing model, largest difference (``make power-handoff``)
     - 1.10 ps (SS), 0.86 ps (FF)
     - 1.00 ps (SS), 0.75 ps (FF), 7,058 of 7,058 figures each
   * - Cell area, wire length (sign-off)
     - 7,604.5 um2, 474,062 um
     - 7,627.5 um2, 478,299 um
   * - Cells, SLVT
     - 45,591, 42 SLVT
     - 45,654, 42 SLVT (0.1%)
   * - Scan, MBIST
     - 673 to 674 flops, 315 lockups; 2,852 cycles
     - 673 to 674 flops, 315 lockups, every chain shifts; 2,852 cycles, a planted fault names
       ``g_retbuf[2]``

The abstract equals release 1.2's (16 obstruction lines of 16) and the pin order equals
``doc/pin_order.csv``. The lockstep runs (release 1.2 against the revision on release 1.2's twelve
runs) passed 12 of 12: outside the mended cases nothing at the ports changed. The mends' tests were
not run in lockstep, since their point is a difference from release 1.2 there.

Not done on this layout: the path classes and the congestion map of ``power-2`` were not made
again. Skew in shift and capture rose to 68.5 ps against the 80 ps cap, from 54.4 ps, with the
latest sink still behind an inferred gate; the cause of the 14 ps was not traced. The worst drop
points moved from a leaf clock buffer to the return buffer macros (VSS) and another leaf buffer
(VDD).

The floorplan and routed pictures further down, after the figures of ``power-2``, are of ``power-3``.

Run power-2
-----------

Layout ``make power-final`` (variant ``power``) with the layout settings of commit 1f9f6ca; routed
DEF sha256 beginning 25d9978c. The same settings under the variant name ``power_pb2`` gave the
same DEF byte for byte, and the release build (run ``release-4.0``, below) made it a third time from
a clean clone of commit 63722f4.

**Cause of power-1's model miss.** The timing model takes each input as an ideal ramp into the pin
load of the port, so the project keeps the first cell of every input at its pin
(``flow/port_buffers.tcl``, since release 1.1). With the delay cells ``HB1xp67`` to ``HB4xp67`` let
in for hold repair, 608 port buffers were already ``HB1xp67`` after global placement, and the port
buffer script, which took only ``BUF`` and ``INV`` cells for port buffers, left them where the placer
had put them, up to 92 um from their pins, with the port nets open to repair. ``rf_valid``, which
feeds one register and gets no port buffer, then took a hold delay cell 83 um from its pin. Its
port net, 83 um of wire ending at a delay cell, is not the ideal ramp at the pin that the model is
built on, and the SS model differed from the block by 2.19 ps on it. Release 1.1 and 1.2 have their
first cells within 32 um of every pin. (The first account in ``power-1``'s record, that hold repair
had resized the port buffers, was wrong: they were delay cells from global placement on.)

**Fix** (commit 1f9f6ca, ``flow/power_port_buffers.tcl`` in the revision's placement resize hook):
the delay cells count as port buffers (``PORT_BUFFER_MASTERS``; the other designs keep the old
default, and rebuilt byte for byte), and a data input that feeds one register pin alone gets a
``BUFx2`` at its pin first (``rf_valid`` alone). The first cell of every input now lies within
31.8 um of its pin. A first try that only asked the port buffering for ``BUFx2`` (trial
``power_pb``) changed nothing at the ports: 608 were ``HB1xp67`` again after global placement, and
``rf_valid`` again began in a hold delay cell 74 um in.

**Result.** Both timing models agree with the flat block on all 7,058 figures: largest difference
1.10 ps at SS and 0.86 ps at FF (release 1.2: 1.74 and 1.13 ps). Power 39.409 mW against
power-1's 39.43 mW: the port buffers take 0.030 mW more, the hold buffers 0.067 mW less. Setup at
SS is +24.2 ps (on the register port counters, the class that binds release 1.2 at +26.5 ps) against
power-1's +29.8 ps; hold at FF +14.1 ps; the mean arrival moved 1.4 ps later at SS and 0.8 ps at FF,
within 5 ps of release 1.2's.

**Sign-off.** ``make power-signoff`` at commit 88f4c65 in the working checkout, with the locked
limits beside it: ``signoff run signoff/vlsu_power.toml -j 7 --record`` ended in **SIGNOFF PASS**,
29 checks passed, ``lock`` 3 of 3, ``frozen`` 8 of 8 against release 1.2's routed DEF, ``goals`` 10 of
10 with ``power_mw`` 39.409, slack 90 of 90, bench 17 of 17 with every figure equal to release
1.2's, mutants with the same three survivors, and the record written to ``runs/signoff.csv`` under
``vlsu_power`` (``runs/excerpts/power-2-signoff.txt``). The release build (run ``release-4.0``)
signed the same DEF off again from a clean clone of commit 63722f4: SIGNOFF PASS, 28 checks (there
``lock`` is not applicable, since the clone has no copy of the locked limits beside it), and its
record equals this one row for row.

**Drop, hand-off and lockstep** (``make -k power-handoff power-ir-patterns power-lockstep`` at commit
6f3800d in the working checkout, ``runs/excerpts/power-2-handoff-ir.txt``): the other checkerboard
drops 1.30% (VDD) and 1.41% (VSS), the rows 1.31% and 1.83%, against 2.4%. The worst VSS point lies
at the same leaf clock buffer, ``clkbuf_leaf_22_clock_trunk_1_out`` at (30.1, 37.8) um, in all three
patterns, and VSS drops more than in ``power-1`` (rows 1.35%); the cause was not traced. The
hand-off writes the GDS, the LEF abstract, the SS and FF timing models, the netlists, the SPEF of
each corner, each mode's SDC, the pin order and the chain order to ``build/handoff_power/``: the
abstract equals release 1.2's in size, 1,876 pins and their shapes, supply straps and obstructions
(16 lines of 16); the pin order equals ``doc/pin_order.csv``; both models agree with the block on
all 7,058 figures. The lockstep comparison passed 12 of 12 bench runs, every output equal to
release 1.2's at every edge.

**Own checks** (``make power-own-checks`` in the release build, ``runs/excerpts/power-2-own-checks.txt``):
9 of 9. 16 chains of 673 to 674 flops shift, with 315 lockups; reset gives known outputs from the
unknown, all-ones, all-zeros and random start states, IDCODE 10051001; MBIST passes in 2,852 cycles
at 937.5 MHz and a planted fault names ``g_retbuf[2]``; SLVT 42 of 45,591 cells (0.1%); outline
1.500 at 52.9%; clock insertion, skew and mean arrival in every mode at SS and FF; the bump sources of
``signoff/vlsu_power.toml`` are this layout's; and the pin check passes on the placed and routed
design.

.. list-table:: Run ``power-2`` beside release 1.2 (run ``release-1.2``; ``release-2.0`` for release
   1.2's power split and path classes; ``power-1`` for its power budget by unit)
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Power revision (``power-2``)
   * - Power at the window (sign-off ``power``)
     - 44.978 mW; the slice's own 18.978 mW
     - **39.409 mW**; the slice's own 13.409 mW
   * - Cells' power by kind: internal, switching, leakage
     - 10.18, 8.79, 0.011 mW
     - 6.69, 6.71, 0.010 mW
   * - By cell kind: registers, clock gates, clock buffers, logic, hold, setup and port buffers,
       macro pins
     - 6.854, 0.095, 3.035, 5.267, 1.140, 0.979, 0.471, 1.138 mW
     - 4.343, 0.647, 2.402, 3.307, 0.475, 0.752, 0.400, 1.082 mW
   * - By unit: banks, crossbars, clock tree, lanes, return buffers, register port, rest, test
     - 4.848, 3.556, 3.035, 2.406, 1.955, 0.522, 2.598, 0.059 mW
     - 3.042, 2.394, 2.402, 1.339, 1.068, 0.527, 2.586, 0.050 mW
       (``runs/excerpts/power-2-budget.txt``)
   * - Register clock pins behind a gate; gated edges stopped in the window
     - 6,707 of 10,766 (62.3%); 95.2%
     - 9,710 of 10,770 (90.2%); 85.8%
   * - Setup at SS (sign-off, per mode)
     - +26.5 ps in func, mbist, tap and capture; +865.6 ps in shift
     - +24.2 ps in func, mbist, tap and capture (``u_regport.counter[7][30]``); +875.6 ps in shift.
       TT +291.6 ps, FF +373.8 ps (func, mbist, tap)
   * - Gating checks at SS (path classes on sign-off's SS wires)
     - not recorded (release 1.2 has only the RTL's few gates)
     - +46.0 ps at the worst of 73 gates within 10% of the period, in func, mbist, tap and capture
   * - Hold (sign-off, every mode, gating checks included)
     - FF +10.6 ps (func, mbist, tap), +11.2 ps (shift, capture)
     - FF +14.1 ps, TT +21.4 ps, SS +35.0 ps in every mode
   * - Clock insertion and skew at SS (own clock script)
     - 306.9 ps; 37.8 ps, 44.5 ps in shift and capture
     - 314.3 ps; 47.3 ps, 54.4 ps in shift and capture. FF: 185.4 ps; 30.1 ps, 33.7 ps
   * - Mean arrival at the registers, SS and FF
     - 262.9 ps (262.8 in shift and capture), 154.2 ps
     - 264.5 ps and 155.6 ps in every mode
   * - SLVT share
     - 0.21% (105 cells)
     - 0.1% (42 of 45,591 cells)
   * - Drop, signed-off checkerboard (sign-off ``ir``)
     - VDD 1.48%, VSS 1.65%
     - VDD 1.31% (9.19 mV), VSS 1.61% (11.3 mV)
   * - Drop, other checkerboard and rows
     - 1.51% and 1.65%; 1.54% and 1.63%
     - 1.30% and 1.41%; 1.31% and 1.83%
   * - Setup classes within 10% of the period (laypnr on sign-off's SS wires)
     - arbitration loop 660 ends (+39.1 ps), register port counters 48 (+25.2 ps), lanes 234
       (+54.1 ps)
     - register port counters 18 (+24.1 ps), sequencer to lanes 9 (+26.1 ps), address generators 11
       (+27.8 ps), sequencer 6 (+28.5 ps), arbitration loop 547 (+33.9 ps), lanes 123 (+47.0 ps),
       73 gating checks (+46.0 to +105.8 ps) (``runs/excerpts/power-2-final-classes.txt``)
   * - Global route overflow
     - 99 gcell edges over the planning capacity, free tracks on all
     - 27 gcell edges by 27 tracks, free tracks on all; 18 after the repair's incremental routes.
       Detailed routing clean (sign-off ``drc``, ``routing``)
   * - Cell area, wire length (sign-off)
     - 7,925.7 um2, 480,953 um
     - 7,604.5 um2, 474,062 um
   * - Cells and spares
     - 49,170 placed cells, 448 spares and 64 ties, 10 spares used by ECO 1
     - 45,591 placed cells, 448 spares and 64 ties, all unused
   * - Scan chains
     - 16 of 672 to 673 flops, 94 lockup latches
     - 16 of 673 to 674 flops, 315 lockup latches
   * - MBIST
     - 2,852 cycles, a planted fault names ``g_retbuf[2]``
     - 2,852 cycles, a planted fault names ``g_retbuf[2]``
   * - Timing model, largest difference
     - 1.74 ps (SS), 1.13 ps (FF)
     - 1.10 ps (SS), 0.86 ps (FF), 7,058 of 7,058 figures each

The register port counters, which bind release 1.2, bind the revision too, 2.3 ps tighter; the
arbitration loop keeps 33.9 ps. Release 1.2's clock figures come from its own records, made before
the clock script took the platform's clock wire setting (``setRC``); the release build measures
release 1.2 again with the present script: insertion 300.1 ps, skew 37.2 ps (42.6 ps in shift and
capture) at SS. Against that, the revision's insertion is 14.2 ps longer and its skew 10.1 ps
larger: its latest sink, ``g_bank[1].u_bank.data_q[61]``, sits behind the inferred gate
``clockgate$_44`` and a leaf buffer of that gate's own, and the trunk was sized for the mean
arrival, not the spread. Both stay well inside the 350 ps and 80 ps caps.

.. image:: ../doc/images/vlsu_power_floorplan.png
   :width: 60%

Floorplan of ``power-3``'s routed layout, drawn by ``scripts/floorplan_picture.py`` (``make
flow-floorplan-picture FLOORPLAN_DEF=<the revision's 6_final.def>``): release 1.2's macros, regions,
trunk and pin sides.

.. image:: ../doc/images/vlsu_power_routed.png
   :width: 40%

The routed layout of ``power-3``, drawn by the flow into ``build/flow/vlsu_power_routed.png`` and
scaled to 600 px wide with ImageMagick's ``convert``.

Run power-1
-----------

Layout ``make power-final`` (variant ``power``) at commit ff92277, on a rebuilt machine with an empty
build folder. Routed DEF sha256 beginning 65e3f0e7; a second layout of the same settings under the
variant name ``power_t2`` gave the same DEF byte for byte. Release 1.1 and 1.2 were rebuilt on the
same machine first (``make eco-layout``): routed DEFs 9acec364 and fb8c8840, byte for byte.

Sign-off: ``signoff run signoff/vlsu_power.toml -j 9 --record`` ended in **SIGNOFF PASS**: 29
checks passed, ``frozen`` 8 of 8 (ports, pins, pin order, outline, M8, M9, V7 and V8 against release
1.2's routed DEF), ``goals`` 10 of 10 with ``power_mw`` 39.43 against at most 42.67, slack 90 of 90,
bench 17 of 17 with every figure equal to release 1.2's (``bench_cycles`` 4,964, load latency 7,
4 elements a cycle), mutants with the same three survivors as release 1.2, and the record written
to ``runs/signoff.csv`` under ``vlsu_power`` (``runs/excerpts/power-1-signoff.txt``).

- Setup at SS: +29.8 ps on ``clk`` in func, mbist, tap and capture, at the gating check of
  ``clockgate$_62`` from ``g_lane[0].u_lane.u_replay.due_q``. The recorded ``setup_slack_ns`` is 0, on
  the ``tck`` lockup latch ``scan_lockup_0_0`` that borrows time, as in every release.
- Hold: +13.1 ps at FF, +26.3 ps at TT and +44.4 ps at SS, in every mode.
- Drop of the signed-off checkerboard: 1.21% (8.47 mV).

The project's own checks passed 9 of 9 (``make power-own-checks``,
``runs/excerpts/power-own-checks.txt``): 16 chains of 673 to 674 flops shift with 315 lockups
counted by the run, reset gives known outputs from all four start states with IDCODE 10051001,
MBIST passes in 2,852 cycles at 937.5 MHz and a planted fault names ``g_retbuf[2]``, SLVT 0.1%,
outline 1.500 at 52.9%, and the pin check passes on the placed and routed design. The lockstep
comparison (``make power-lockstep``) passed 12 of 12 bench runs, every output equal to release 1.2's
at every edge.

Steps
-----

Each step is a routed layout measured by sign-off's ``power`` check (``make power-measure``) at the
bench's power window, SRAMs at the specification's 26.0 mW. Target: at most 42.67 mW.

.. list-table::
   :header-rows: 1

   * - Variant
     - What changed
     - mW
     - Mean arrival SS / FF, ps
   * - release 1.2
     - (reference, rebuilt here)
     - 44.978
     - 263.0 / 153.9
   * - power_gating
     - inferred clock gating on release 1.2's RTL, 404 gates
     - 44.055
     - 266.4 / 157.5
   * - power (earlier session)
     - RTL patch and gating, groups without an upper size, 576 gates
     - 41.323
     - 264.9 / 156.1
   * - power_mb64
     - gate groups of at most 64 bits, 228 gates
     - 40.408
     - 268.0 (over by 5.1) / 157.9
   * - power_hb
     - hold repair with the HB delay cells: hold buffers 4,414 to 2,171, their power 1.013 to 0.381 mW
     - 40.503
     - 263.6 / 155.5
   * - power_rec
     - power recovery at 100% after the tree
     - 41.177
     - not measured
   * - power_c1
     - 64-bit groups, delay cells and recovery together
     - 39.447
     - 257.8 (under by 5.1) / 153.4
   * - power-1
     - the same, with the trunk's two buffers chosen among six masters for the mean arrival
       (``BUFx24_ASAP7_75t_L`` then ``BUFx12f_ASAP7_75t_L``)
     - 39.43
     - 263.1 / 154.8 (references 262.9 / 154.2)
   * - power_pb
     - power-1's settings, the port buffering asked for ``BUFx2``: the ports unchanged (trial)
     - not measured
     - not measured
   * - power-2 (``power_pb2``)
     - the delay cells taken for port buffers and moved to their pins, a buffer on ``rf_valid``
     - **39.409**
     - **264.5 / 155.6** (references 262.9 / 154.2)

Figures of power-1
------------------

- Power 39.43 mW (release 1.2: 44.978 mW); the slice's own power 13.42 mW against 18.98 mW.
  Split by unit and kind: ``runs/excerpts/power-budget.txt`` beside release 1.2's
  ``runs/excerpts/power-budget-release-1.2.txt``.
- Register clock pins behind a gate: 9,710 of 10,770 (90.2%; release 1.2 62.3%); clock edges
  stopped at gated registers in the window 85.8% (95.2%).
- Clock (project's clock script, every mode, ``runs/excerpts/power-clock.txt``): insertion 316.7 ps
  at SS, 184.5 ps at FF; skew 50.4 ps (func, mbist, tap) and 63.5 ps (shift, capture) at SS; mean
  arrival 263.1 ps (263.0 in shift and capture) at SS and 154.8 ps at FF, all within 5 ps of release
  1.2's.
- Flow timing after the ECO stage (not sign-off): setup at SS +23.6 ps on the gating check of
  ``clockgate$_62/ENA`` in func, mbist, tap and capture; hold at FF +13.5 ps (func, mbist, tap),
  +12.9 ps (shift, capture).
- Placed design: 16 chains of 673 to 674 flops with lockups, pins 1,874 of 1,874 in release 1.2's
  edges, order and layers.

Drop and hand-off of power-1
----------------------------

- Drop at the revision's power: sign-off's ``ir`` on the signed-off checkerboard (VDD where i + j
  is even) passed within the full run; the other checkerboard 1.22% VDD and 1.18% VSS, the rows
  1.25% and 1.35% (``make power-ir-patterns``, ``runs/excerpts/power-handoff-ir.txt``), all
  against 2.4%.
- Hand-off (``make power-handoff``): the abstract equals release 1.2's in size, 1,876 pins and
  their shapes, supply straps and obstructions (16 lines of 16); a wider obstruction is rejected.
  The pin order equals ``doc/pin_order.csv``. The FF timing model agrees with the block on all
  7,058 figures (largest difference 1.36 ps).
- The SS timing model missed one of 7,058 figures: ``rf_valid`` setup to ``clk`` differed from the
  block by 2.19 ps (rise to fall: block -102.02 ps, model -99.83 ps), against the check's 2 ps (or
  2%), pessimistic for setup; the matching hold figure was 1.88 ps optimistic, within the check.
  The first cell on the ``rf_valid`` pin was a hold delay cell, ``hold7394``
  (``HB2xp67_ASAP7_75t_R``), 83 um from the pin. As first written here, the cause was put on hold
  repair resizing port buffers into delay cells; tracing the stages of run ``power_pb`` showed that
  the port buffers were delay cells from global placement on, and that the port buffer script had
  left them and their nets alone (see run ``power-2`` above, which fixed it). Run ``power-1`` is
  superseded by ``power-2`` and is not released.

Release build (run release-4.0)
-------------------------------

``make release-4.0 SIGNOFF_CORES=8`` in a clean clone of commit 63722f4 with an empty build folder.
The layouts came out byte for byte (routed DEF sha256): release 1.1 ``9acec364...``, release 1.2
``fb8c8840...``, release 2.0 ``95a25bbb...``, release 3.0 ``b50ff167...``, as released, and the
power revision ``25d9978c...``, equal to run ``power-2``'s. The build was stopped once during its
first sign-off, by a stray kill from this session's own shell, and the same command was started
again on the same clone and build folder: the layouts' content stamps held, so no layout was made
again, and the sign-off ran from its start. The first part took 49 minutes, the resumed run 159. It then signed off the revision (SIGNOFF PASS, 28
checks; own checks 9 of 9) and release 1.2 with ``signoff/vlsu_eco1.toml`` (SIGNOFF PASS, 28 checks;
own checks 9 of 9, clock insertion 300.1 ps and skew 37.2 ps by the present clock script), with
release 1.2's record unchanged. The release run, ``signoff run signoff/vlsu_power.toml -j 8
--release``, ended in **SIGNOFF PASS**: 29 checks passed, the record compared 27 of 27, and
``signoff/pending`` empty (``lock`` not applicable in the clone). ``make -k power-handoff
power-ir-patterns power-lockstep`` then passed on the same build with the figures given for
``power-2`` above: both timing models 7,058 of 7,058, the abstract equal to release 1.2's with its
obstructions, the pin order equal, the drop patterns and the lockstep runs
(``runs/excerpts/power-2-release.txt``).
