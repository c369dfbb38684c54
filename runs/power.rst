Run power-1: the power revision's layout and sign-off
=====================================================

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
     - **39.43**
     - **263.1 / 154.8** (references 262.9 / 154.2)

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

Drop and hand-off
-----------------

- Drop at the revision's power: sign-off's ``ir`` on the signed-off checkerboard (VDD where i + j
  is even) passed within the full run; the other checkerboard 1.22% VDD and 1.18% VSS, the rows
  1.25% and 1.35% (``make power-ir-patterns``, ``runs/excerpts/power-handoff-ir.txt``), all
  against 2.4%.
- Hand-off (``make power-handoff``): the abstract equals release 1.2's in size, 1,876 pins and
  their shapes, supply straps and obstructions (16 lines of 16); a wider obstruction is rejected.
  The pin order equals ``doc/pin_order.csv``. The FF timing model agrees with the block on all
  7,058 figures (largest difference 1.36 ps).
- **Open: the SS timing model misses one of 7,058 figures**: ``rf_valid`` setup to ``clk`` differs
  from the block by 2.19 ps (rise to fall: block -102.02 ps, model -99.83 ps), against the check's
  2 ps (or 2%). The model asks for the data 2.19 ps earlier than the block needs, so the error is
  pessimistic for setup; the matching hold figure is 1.88 ps optimistic, within the check. The
  endpoint is ``u_line_port.refill_offered_q``; the same port's other figures differ by 1.2 to
  1.4 ps, more than most ports (0.3 to 0.7 ps). Traced on the routed database: the first cell on the
  ``rf_valid`` pin is a hold delay cell, ``hold7394`` (``HB2xp67_ASAP7_75t_R``), inserted ahead of
  the port buffer, and on 713 of the 878 input ports the first cell is a delay cell (697
  ``HB1xp67``, 14 ``HB2xp67``, 2 ``HB3xp67``), most of them port buffers that hold repair resized.
  Release 1.2 barred these cells, so its ports begin in buffers. A delay cell's delay depends more
  on its input slew than a buffer's, which the model's ideal input ramp meets less well; 7,057 of
  the figures stay within 2 ps all the same. The fix, keeping the port buffers from being resized
  and delay cells off the port nets, changes the layout and needs a new sign-off; it was not tried
  in this session. The hand-off stays incomplete until it is.

Release build (run release-4.0)
-------------------------------

``make release-4.0`` in a clean clone of commit 2c6e494 with an empty build folder. Its layouts came
out byte for byte (routed DEF sha256):

- release 1.1 ``9acec364...``, release 1.2 ``fb8c8840...``, release 2.0 ``95a25bbb...``,
  release 3.0 ``b50ff167...``, as released;
- the power revision ``65e3f0e7...``, equal to run ``power-1``'s.
