eco-2: the register port across rst_n and the MBIST busy read, in metal on releases 1.2, 2.0 and 3.0
=====================================================================================================

ECO 2 mends three faults of release 1.2's logic in the metal layers of the three layouts that carry
it: release 1.2 (ECO 1 on release 1.1, routed DEF sha256 beginning fb8c8840), release 2.0 (the
1066.7 MHz grade, 95a25bbb) and release 3.0 (the narrow outline, b50ff167). The results are releases
1.3, 2.1 and 3.1. The RTL patch is ``mends/rtl.patch`` on top of ECO 1's patches, the change is
``flow/eco2.tcl``, and each design is signed off with its own configuration
(``signoff/vlsu_eco2.toml``, ``vlsu_1067_eco2.toml``, ``vlsu_narrow_eco2.toml``), which includes the
locked limits of its base design and holds it to the layout it starts from.

Two runs made the figures below.

- ``mended-1``: in the working checkout of commit ea88d8b, ``make eco-layout g1067-final
  narrow-final`` rebuilt the four start layouts byte for byte (9acec364, fb8c8840, 95a25bbb,
  b50ff167), ``make eco2-layout narrow-eco2-layout g1067-eco2-layout`` made the change, and
  ``make eco2-signoff``, ``g1067-eco2-signoff`` and ``narrow-eco2-signoff`` ran side by side with
  ``SIGNOFF_CORES=4``, each the sign-off with ``--record``, the own checks and the TAP bench. All
  three ended in SIGNOFF PASS with 29 checks passed, in about 90 minutes. Release 1.3's own checks
  first passed 8 of 9: see *Chain report* below.
- ``release-mended``: the release build, ``make release-mended SIGNOFF_CORES=4`` in a clean clone of
  commit 78ea83c with an empty build folder, from 18:48 to 20:54 UTC (see *Release build* below).

The change
----------

``mends/README.rst`` gives the logic. In each layout the script found the same eight reset pins on
six gates of the handshake's next-state logic (four AO32 pins on two gates reading ``rst_n``, one
AND3, one AO32, and one pin each on an AO331 and an AO221 reading ``rst``), each feeding only the
five registers ``state[1:0]``, ``ack`` and ``idle_count[1:0]``, and one AO32 pin in the capture logic
of ``data_shift[2]`` reading ``busy_sync``. It took four spares of the register port region in each:
a NOR2 for ``state == ACK``, an AO21 for the inverse of the gated reset, an INV for the gated reset,
and a NOR2 for ``busy_sync & ~done_sync``. ``request_sync`` and ``done_sync`` were already there as
inverter outputs, so no spare inverter was needed for them.

.. list-table::
   :header-rows: 1

   * - Layout
     - Nets whose pins changed
     - Router's first pass, then
     - Nets that sign-off counts as rerouted
   * - Release 1.3 (``eco2``)
     - 16 (4 new, 9 existing, 3 tie nets)
     - 4 violations, 0 after the second pass
     - 18: the router also rerouted ``_16276_`` and ``net3655`` to clear its violations
   * - Release 2.1 (``g1067_eco2``)
     - 16
     - 1 violation, 0 after the second pass
     - 17: the router also rerouted ``_35304_``
   * - Release 3.1 (``narrow_eco2``)
     - 16
     - 0
     - 16

The routed DEFs differ from their starts in exactly these nets. The picture of release 1.3's change
(``make eco2-picture``, x 30 to 80 um and y 0 to 50 um of the die, scaled to 600 px wide with
ImageMagick's ``convert``):

.. image:: ../doc/images/vlsu_eco2.png
   :alt: The nets routed by ECO 2, highlighted over the register port and the TAP of release 1.3
   :width: 50%

Sign-off, run mended-1
----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 2.1
     - Release 3.1
   * - Verdict
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks
   * - ``frozen``; cells added, removed, moved, resized
     - 9 of 9; 0, 0, 0, 0
     - 9 of 9; 0, 0, 0, 0
     - 9 of 9; 0, 0, 0, 0
   * - Setup at SS, worst (start layout)
     - +26.4 ps, ``u_regport.counter[1][31]`` (+26.5 ps)
     - +29.8 ps, ``g_bank[6].data_q[24]`` (+29.8 ps)
     - +36.1 ps, ``g_bank[3].data_q[22]`` (+36.1 ps)
   * - Hold at FF, worst
     - +10.0 ps capture, +10.5 ps func
     - +12.8 ps
     - +10.7 ps
   * - ECO 2's endpoints in ``func``: setup SS, hold FF
     - ``idle_count`` +336 ps; ``data_shift[2]`` +43 ps
     - ``idle_count`` +278 ps; ``data_shift[2]`` +44 ps
     - ``idle_count`` +370 ps; ``data_shift[2]`` +43 ps
   * - Power at the window (TT)
     - 44.98 mW
     - 50.97 mW
     - 45.34 mW
   * - Drop VDD, VSS
     - 1.48%, 1.65%
     - 1.55%, 1.57%
     - 1.80%, 1.73%
   * - Clock port skew at SS (limit 5%)
     - 16.4 ps
     - 12.7 ps
     - 17.0 ps
   * - Bench; coverage; mutants
     - 17 of 17 items, the mends' tests in two runs; 99.9% lines, 99.2% branches; 28 of 30 and 19
       of 20
     - the same, at 0.9375 ns
     - the same
   * - Own checks; TAP bench
     - 9 of 9 (after the fix below); pass, both transitions
     - 9 of 9; pass
     - 9 of 9; pass

The timing tables come from ``scripts/timing_summary.py`` on each sign-off folder. Every mode's
setup equals that of the start layout within 0.1 ps; the gates that ECO 2 changed sit on paths with
more than 270 ps of setup margin.

Hold of release 1.3
~~~~~~~~~~~~~~~~~~~

Release 1.3's least hold at FF is +10.0 ps in the capture mode, on ``st_data[118]`` into
``g_lane[1].u_lane.u_store_buffer.g_image[0].image_q[118]``, a path that ECO 2 does not touch. The
same sign-off command on release 1.2 (``signoff run signoff/vlsu_eco1.toml --only slack`` in the
working checkout) gives +11.2 ps on the same path, as written in release 1.2's record. The two path
reports agree in every cell delay of the data path and of the capture clock; the input's launch is
referenced to a register's clock pin that sign-off chooses, ``u_line_port.ev_data[380]`` at 141.0 ps
in release 1.3 against ``g_lane[1].u_lane.u_addr_gen.stride_q[4]`` at 142.2 ps in release 1.2. Why
the choice moved was not traced; the margin stays twice the 5 ps that the specification asks.

Chain report
~~~~~~~~~~~~

Release 1.3's own checks first passed 8 of 9: the scan simulation could not open ECO 1's chain
report. Make read the mended releases' fragment before ECO 1's, so the name of the chain report was
still empty where the sign-off target listed it as a prerequisite, and the report was never made.
The chain check had passed all the same, since it read a missing chain report as none. The fragment
is now ``tools/vlsu_mended.mk``, read after ECO 1's, and the chain check fails on a missing report
(bad input ``own-chains-report-bad-input``, seen to fail). ``make eco2-own-checks`` then passed 9 of
9 on the same layout.

Tests
-----

``make mended-tests`` on the mended sources::

    +test=regport_reset: pass
    +test=store_age: pass
    +transition=end: pass
    +transition=start: pass
    PASS mend tests on build/mend/design.json

``make mended-tests-bad-input`` on release 1.2's sources (``build/eco/design.json``), those of
releases 1.2, 2.0 and 3.0::

    +test=regport_reset: fails as expected: ERROR [cycle 2633, 2806700] rp_ack fell while rp_req was high (register 1)
    +test=store_age: fails as expected: Time: 1227499  Scope: vlsu_tb.dut.g_store_order[3].g_check[0].stores_commit_in_age_order
    +transition=end: fails as expected: ERROR [4020000] end of a run, done first, 2 edges before Capture-DR: MBIST_STATUS 0007, done with busy
    +transition=start: fails as expected: ERROR [9620000] start of a run, busy first, 2 edges before Capture-DR: MBIST_STATUS 0007, done with busy
    PASS: each mend test fails on the unmended sources build/eco/design.json

The test list takes its runs from make variables; an entry left empty was seen to fail the list.

Release build
-------------

Run ``release-mended`` rebuilt the four start layouts byte for byte (9acec364, fb8c8840, 95a25bbb,
b50ff167) and made ECO 2 on three of them, with the same routed DEFs as ``mended-1``: release 1.3
d55a482c, release 2.1 4fdc9b58, release 3.1 cfe01416. It then ran the three release runs side by
side, four cores each:

.. list-table::
   :header-rows: 1

   * - Release run
     - Verdict
     - Record
     - Own checks
     - TAP bench
   * - ``signoff run signoff/vlsu_eco2.toml --release``
     - SIGNOFF PASS, 29 checks
     - 27 of 27
     - 9 of 9
     - pass
   * - ``signoff run signoff/vlsu_1067_eco2.toml --release``
     - SIGNOFF PASS, 29 checks
     - 27 of 27
     - 9 of 9
     - pass
   * - ``signoff run signoff/vlsu_narrow_eco2.toml --release``
     - SIGNOFF PASS, 29 checks
     - 27 of 27
     - 9 of 9
     - pass

The lock check was not applicable in the clone, which has no locked folder beside it; the working
checkout's runs of ``mended-1`` passed it. ``signoff/pending`` is empty. The slowest release run took
96 minutes, most of it in the timing audits (``exceptions``, ``clocks``, ``constrained``, ``sdc``).

The hand-offs (``make mended-handoffs``) then passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.3
     - Release 2.1
     - Release 3.1
   * - Timing models against the block, SS and FF
     - 7,058 of 7,058 each; largest 1.74 and 1.13 ps
     - 7,058 of 7,058 each; 1.65 and 1.13 ps
     - 7,058 of 7,058 each; 1.93 and 1.00 ps
   * - Pin order
     - equal to ``doc/pin_order.csv``
     - equal to ``doc/pin_order.csv``
     - equal to ``doc/pin_order_narrow.csv``
   * - Abstract
     - equal to release 1.2's
     - equal to release 2.0's
     - equal to release 3.0's
   * - Masks against the start GDS
     - 12 layers: V1, M2 to M7, V2 to V6; base layers unchanged
     - the same
     - the same

The narrow outline's SS model, within 1.93 ps of the block, is the closest of the three to the
check's 2 ps bound. ``make mended-tests`` and ``make mended-tests-bad-input`` passed as in
``mended-1``. The whole build took 125 minutes. Excerpts: ``excerpts/release-mended-log.txt`` (lines
of the build's log) and ``excerpts/release-mended-eco2.txt``, ``-1067_eco2.txt`` and
``-narrow_eco2.txt`` (each release run's checks, written by ``scripts/report_excerpt.py``).
