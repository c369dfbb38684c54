eco-1: the serialize bit and IDCODE version 1 in metal, on the spare cells of release 1.1
=========================================================================================

ECO 1 adds ``CONTROL`` bit 1 (``serialize``) and raises the IDCODE version to 1, made in the metal
layers of the release 1.1 layout (run ``final-13``, routed DEF sha256 beginning 9acec364). The RTL
and testbench changes are patches in ``eco/``, applied to copies in the build folder; the frozen RTL
and the flow are unchanged, so the release 1.1 database is rebuilt byte for byte first. The change is
``flow/eco1.tcl``, run by ``make eco-layout`` on that database, and the ECO layout is signed off with
``signoff/vlsu_eco1.toml``, which includes the same locked limits and adds a frozen table.

Two runs made the figures below. Run ``eco-1`` was the first sign-off of the ECO layout, ``make
eco-signoff SIGNOFF_CORES=12`` on the release 1.1 build at commit 423e8f8. It was stopped after 27
minutes, once the checks that the change could break had reported, to free the machine for the
release build; its one failure is described below. Run ``release-1.2`` is the release build, ``make
signoff SIGNOFF_CORES=12`` from a clean checkout of commit 1a78d0d with an empty build folder, which
builds and signs off release 1.1, makes the ECO and signs it off. It rebuilt the release 1.1 routed
DEF byte for byte, and both sign-off runs ended in SIGNOFF PASS (28 and 29 checks), with the own
checks 9 of 9 on each layout, in 203 minutes. Its ECO layout equals that of ``eco-1`` byte for byte
(sha256 beginning fb8c8840). ``make handoff`` then passed every check on that build, and the release
run, ``signoff run signoff/vlsu_eco1.toml -j 12 --release --out build/signoff/release`` on the same
build, ended in SIGNOFF PASS (30 checks passed, the record compared 27 of 27, 4,836 s;
``excerpts/release-1.2-release.txt``).

The change
----------

While ``serialize`` is 1, the ready register of the micro-op port is loaded with
``ready_next & (slice_idle & ~ready_q)``, so ``uop_ready`` is high only after a cycle in which the
slice was idle and ready was low. ``slice_idle`` already covers the entry register, so the slice is
busy from the cycle after an acceptance until ``uop_done``. The bit is written like ``hash``: the
write waits in the register port's ``WAIT`` state, which holds ``uop_ready`` low, until the slice
has been idle for four cycles. ``eco/README.rst`` gives the plan as built and
``doc/design_review.rst`` the ten findings of its review (E1 to E10).

Spare cells and nets
--------------------

Ten spare cells were reconnected, eight in the register port region and two in the sequencer region
(the table is in the specification's section on ECO 1). The script finds each net that the logic
joins from the named registers of the routed database and checks the kind of its driver first, for
example that ``cfg_hash``'s D comes from an AO32 whose inputs A1 and B1 are the ``CONTROL`` write
select and its inverse. The spare flop keeps its name ``spare_regport_dff_2``: the equivalence check
paired it with ``u_regport.cfg_serialize`` of the resynthesized netlist without a rename (a trial
with the register's name passed too, but the frozen check then counted one cell removed and one
added).

Thirty nets were routed: 10 new nets, 15 existing nets that gained or lost a pin, and the 5 tie nets
that lost the reused spares' inputs. The 11 nets that only gained pins, the clock leaf of
``cfg_hash`` among them, kept their wires and got a branch; the others were routed again whole. The
router's incremental pass took 2.5 s and ended with no violation, and no other net changed (the
routed DEFs differ in exactly these 30 nets). ``make eco-picture`` draws them:

.. image:: ../doc/images/vlsu_eco1.png
   :alt: The nets routed by ECO 1, highlighted over the register port and the sequencer
   :width: 50%

The region shown is x 25 to 70 um, y 0 to 80 um of the die, drawn by ``make eco-picture`` and scaled
to 600 px wide with ImageMagick's ``convert``. The register port is at the bottom, the ready register
of the micro-op port at the top.

.. list-table:: Endpoints of the new logic on the ECO layout, ps (``make eco-paths``, the flow's own
   timing on extracted wires)
   :header-rows: 1

   * - Endpoint
     - Setup at SS, func
     - Hold at FF, func
     - Hold at FF, shift
   * - ``spare_regport_dff_2/D`` (``serialize``)
     - +280.2
     - +58.5
     - +20.9
   * - ``u_regport.command_data[1]/SI`` (after the new flop in chain 0)
     - +879.3
     - +16.9
     - +16.9
   * - ``u_uop_queue.ready_q/D``
     - +31.5
     - +24.2
     - +24.2
   * - ``u_regport.result[1]/D`` (read bit 1)
     - +294.4
     - +45.3
     - +45.3
   * - ``u_tap.data_shift[28]/D`` (IDCODE bit 28)
     - +322.1 (capture)
     - +71.5
     - +71.5

The worst path into ``ready_q`` starts at ``uop_valid`` and reaches the register through the NOR2
input that now comes from the spare AO21, +31.5 ps at SS against +19.7 ps for the whole layout in the
same analysis. No spare buffer was needed for slew or hold.

Frozen check and masks
----------------------

The frozen table of ``signoff/vlsu_eco1.toml`` starts from the release 1.1 routed DEF and keeps the
ports, the pins and their order, the outline, the base layers and the M8, M9, V7 and V8 layers. It
passed 9 of 9 items with no ``except`` entry, and its figures are the goals of the configuration:

.. list-table:: Frozen check of run ``release-1.2``
   :header-rows: 1

   * - Figure
     - Value
   * - ``cells_added``, ``cells_removed``, ``cells_moved``, ``cells_resized``
     - 0, 0, 0, 0
   * - ``nets_rerouted``
     - 30
   * - Items: ports, pins, pin_order, outline, base_layers, M8, M9, V7, V8
     - 0 changes each

The clock leaf of ``cfg_hash`` has 24 sinks instead of 23. Its sinks arrive 1.5 to 1.7 ps later at
SS in the func mode (``cfg_hash`` at 286.8 ps against 285.0 ps), the new flop at 286.9 ps, and the
insertion delay and skew of the tree did not change by more than 0.1 ps (own clock script).

``make masks`` compares the release 1.1 and 1.2 GDS layer by layer (``scripts/gds_masks.py``, an XOR
in KLayout, 101 s). The base layers up to M1, M8, M9, V7 and V8 are unchanged. Twelve masks change:

.. list-table:: Masks that ECO 1 needs
   :header-rows: 1

   * - Layer
     - XOR area (um2)
   * - V1
     - 0.023
   * - M2, V2
     - 0.391, 0.034
   * - M3, V3
     - 1.218, 0.025
   * - M4, V4
     - 1.298, 0.022
   * - M5, V5
     - 3.602, 0.012
   * - M6, V6
     - 0.931, 0.008
   * - M7
     - 1.381

Shown once on a bad input (``make masks-bad-input``): a copy of the 1.1 GDS with one M1 shape of the
top cell moved by 300 nm is reported as ``FAIL base layers: M1 drawing (19/0)``, exit 1.

M6 and M7 changed because four nets use them: the 65 um ``serialize`` net from the register port to
the sequencer, the moved input of the ready NOR2, and short pieces of ``slice_idle`` and of the new
hold net. Two attempts to keep the new wires off M6 and M7 failed. Lowering the top routing layer to
M5 made the router route every net with wire above M5 anew (6,032 nets, 80,860 violations after the
first pass), so that run was stopped. Setting the global router's capacity on M6 and M7 to zero, before
and after the incremental route was opened, left the result unchanged, wire for wire. Holding every
other net as special wiring in a scratch session would be the next attempt; it was not tried.

What failed on the way
----------------------

- The first script stopped on ODB-0370 and ODB-0372: the spare cells and their tie nets are
  dont_touch. The script now lifts dont_touch for each edit and sets it again on the used spares.
- The lowered top routing layer and the zero capacity on M6 and M7, above.
- Run ``eco-1`` failed ``gatesim`` in the serialize run from one random start (``seed2``), on the
  synthesized and the final netlist alike: ``no micro-op was taken while the CONTROL write was
  open, so the hold is not shown``. The bench required an acceptance during the write, which depends
  on the register port's synchronizer phase and on the traffic drawn; with other seeds 7 of 12
  simulator runs had none. The bench now issues each write while a micro-op is outstanding and
  requires that instead, and the write's hold still rests on offers in every cycle until the slice is
  idle. All 12 seeds then passed.

Sign-off
--------

Run ``release-1.2`` signed off release 1.1 and then the ECO layout. The before-and-after figures
compare the ECO layout with ``final-13``, whose layout the release build rebuilt byte for byte.

.. list-table:: Worst slack of each mode at sign-off, ps (``scripts/timing_summary.py``)
   :header-rows: 1

   * - Mode
     - Setup at SS, 1.1
     - Setup at SS, 1.2
     - Hold at FF, 1.1
     - Hold at FF, 1.2
   * - func
     - +27.0
     - +26.5
     - +10.7
     - +10.6
   * - mbist
     - +27.0
     - +26.5
     - +10.7
     - +10.6
   * - tap
     - +27.0
     - +26.5
     - +10.7
     - +10.6
   * - shift
     - +867.9
     - +868.8
     - +10.7
     - +11.2
   * - capture
     - +27.0
     - +26.5
     - +10.8
     - +11.2

.. list-table:: Release 1.1 and 1.2 at sign-off
   :header-rows: 1

   * - Figure
     - 1.1 (``final-13``)
     - 1.2 (``release-1.2``)
   * - Clock insertion (own script)
     - 306.9 ps
     - 306.9 ps
   * - Clock skew (own script)
     - 37.8 ps (func, mbist, tap), 44.6 ps (shift, capture)
     - 37.8 ps (func, mbist, tap), 44.5 ps (shift, capture)
   * - Power
     - 44.98 mW
     - 44.98 mW
   * - Static drop, VDD and VSS
     - 1.48%, 1.65%
     - 1.48%, 1.65%
   * - Throughput, latency (bit at 0)
     - 4.000, 7 cycles
     - 4.000, 7 cycles
   * - Scan chains
     - 16 of 672 to 673 flops, 94 lockups
     - 16 of 672 to 673 flops, 94 lockups, chain 0 holds the new flop
   * - Coverage, mutants
     - 99.9% and 99.2%, 28 of 30 and 19 of 20
     - 99.9% and 99.2%, 28 of 30 and 19 of 20

The worst setup family is still the register port's counters, one end more within 10% of the period
(46 against 45) and 0.5 ps lower. The ready register's worst path now starts at ``uop_valid``, at
+41.5 ps at sign-off against +84.0 ps from the lanes in release 1.1. Hold stays above the 5 ps asked
for at FF.

The verdict lines of both runs are in ``excerpts/release-1.2-signoff.txt`` and those of ``eco-1`` in
``excerpts/eco-1-signoff.txt``::

   SIGNOFF PASS vlsu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  frozen       9 of 9 items passed, 262 s
   PASS  gatesim      24 of 24 items passed, 1313 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS vlsu_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The own checks on the ECO layout passed 9 of 9: scan shift through every chain (chain 0 with 673
flops), the reset runs from four start states (IDCODE ``10051001`` and the serialize register 0
after reset in each), MBIST in 2,852 cycles with the planted fault named, SLVT, outline, chains,
insertion and skew, and the feed points (``excerpts/eco-1-scan-bist-*.txt``).
