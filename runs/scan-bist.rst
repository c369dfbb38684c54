scan-bist: scan and BIST simulations of the release netlist
============================================================

The netlist of run ``final-13`` (commit ec2b8bb, the layout of release 1.1) was written from its
routed DEF, with taps and fill left out, and run in the four-state simulator with the kit's cell
models, no timing, and the behavioural SRAM models. The runs were a scan shift through every chain,
the control outputs after reset from four start states, and MBIST started and read through the TAP,
once clean and once with a stuck cell planted in return buffer 2. All passed.

You can regenerate every figure from another layout, the release included, with::

   make netlist-record FLOW_BUILD=<flow folder> OWN_DIR=<scratch folder>

It writes the netlist of ``$(FLOW_BUILD)``'s ``6_final.def``, runs the scan, reset and MBIST targets
and rewrites the three excerpts ``excerpts/scan-bist-scan.txt``, ``excerpts/scan-bist-reset.txt``
and ``excerpts/scan-bist-mbist.txt`` from their logs, each headed by the hashes of the layout, the
chain report and the netlist. The excerpts kept here came from the layout whose hash begins
9acec364, which is ``final-13``'s, with the chain report whose hash begins 8a713908. Make brings the
layout up to date first, so to take a layout as it stands, add ``-o`` with the full path of its DEF.

The figures of release 1.0, from the ``final-12`` layout (hash 84709920), are in the git history of
this record and its excerpts, as commit e09c8cc wrote them. Its chains held the same flops with 92
lockup latches, and its reset and MBIST figures were those below.

Release 1.2 (ECO 1)
-------------------

The ECO layout of run ``release-1.2`` (sha256 beginning fb8c8840) was run the same way, with the
ECO's netlist bench (IDCODE ``0x10051001``, and a check that the serialize register, the reused flop
``spare_regport_dff_2``, is 0 after reset) and the ECO's chain report, in which that flop follows
``u_regport.command_data[0]`` in chain 0. Everything passed, with ``make netlist-record`` and the
ECO's folders (``make eco-own-checks`` runs the same targets):

- Scan shift: 16 chains, 10,766 flops and 94 lockup latches, chain 0 now 673 flops long, every
  pattern returned after its chain's length.
- Reset: from the unknown, all-ones, all-zeros and random starts, no unknown control output, IDCODE
  ``10051001`` and the serialize register 0 after reset in each.
- MBIST: pass in 2,852 cycles, and the planted fault in return buffer 2 named.

The excerpts are ``excerpts/eco-1-scan-bist-scan.txt``, ``-reset.txt`` and ``-mbist.txt`` (layout
hash fb8c8840, chain report hash 0372af67). The sections below give the release 1.1 figures.

Scan shift
----------

The chains were shifted on ``clk`` at the shift period of 10 ns with ``test_mode`` and ``scan_en``
high, 833 cycles of a random pattern per chain. Each chain must return its own first 160 bits after
its length, inverted once per flop, with the falling-edge flops and the lockup latches of the chain
report taken into account. The chains hold 10,765 flops and 94 lockup latches, and their lengths lie
within 1%.

.. list-table::
   :header-rows: 1

   * - Chain
     - Flops
     - Falling-edge flops
     - Lockup latches
     - Pattern out after (cycles)
     - Result
   * - 0
     - 672
     - 2
     - 17
     - 671, upright
     - pass
   * - 1
     - 673
     - 0
     - 0
     - 673, inverted
     - pass
   * - 2
     - 673
     - 0
     - 2
     - 673, inverted
     - pass
   * - 3
     - 673
     - 0
     - 26
     - 673, inverted
     - pass
   * - 4
     - 673
     - 0
     - 3
     - 673, inverted
     - pass
   * - 5
     - 672
     - 0
     - 1
     - 672, upright
     - pass
   * - 6
     - 673
     - 0
     - 21
     - 673, inverted
     - pass
   * - 7
     - 673
     - 0
     - 4
     - 673, inverted
     - pass
   * - 8
     - 673
     - 0
     - 0
     - 673, inverted
     - pass
   * - 9
     - 673
     - 0
     - 5
     - 673, inverted
     - pass
   * - 10
     - 672
     - 0
     - 2
     - 672, upright
     - pass
   * - 11
     - 673
     - 0
     - 3
     - 673, inverted
     - pass
   * - 12
     - 673
     - 0
     - 2
     - 673, inverted
     - pass
   * - 13
     - 673
     - 0
     - 3
     - 673, inverted
     - pass
   * - 14
     - 673
     - 0
     - 3
     - 673, inverted
     - pass
   * - 15
     - 673
     - 0
     - 2
     - 673, inverted
     - pass

Chain 0 returns its pattern one cycle early because it opens with the TAP's two falling-edge flops,
which take a bit half a cycle after the rising edge.

Reset and MBIST
---------------

After reset every control output (the four readies, ``wb_valid``, ``uop_done``, ``ev_valid``,
``rp_ack`` and ``tdo_en``) was watched in every ``clk`` cycle for about 5,900 cycles, and the TAP then
had to return the IDCODE and an idle MBIST status. Every flop has only an inverted output, so the start
table of 0 holds 1 in each register. The two-state starts release ``rst_n`` while the TAP reset is still
under way, so that the ``clk`` side sees an MBIST request that powered up at 1.

.. list-table::
   :header-rows: 1

   * - Run
     - Start state
     - Cycles watched
     - Cycles with an unknown control output
     - Result
   * - Reset
     - unknown
     - 5,936
     - 0
     - pass, IDCODE 00051001, MBIST status 0000
   * - Reset
     - every register 1
     - 5,941
     - 0
     - pass, IDCODE 00051001, MBIST status 0000
   * - Reset
     - every register 0
     - 5,941
     - 0
     - pass, IDCODE 00051001, MBIST status 0000
   * - Reset
     - random (seed 11)
     - 5,941
     - 0
     - pass, IDCODE 00051001, MBIST status 0000
   * - MBIST
     - after reset from unknown
     - 2,852 cycles of ``clk`` from the request to done
     - 0
     - pass, fail bits 000000000000
   * - MBIST, stuck cell in return buffer 2
     - after reset from unknown
     - 2,852
     - 0
     - fail as expected, fail bits 010000000000, failing macro ``g_retbuf[2]``

The MBIST figure is the cycle at which the status read that first showed done was captured. The status
is polled about every 790 cycles, so the run itself ends somewhat earlier, well within the
specification's 40,000 cycles.

Checks shown failing
--------------------

Both simulations that the project wrote for itself were shown failing once on a netlist with a planted
defect (``make own-bad-inputs``, which CI runs on its placed layout). With the scan inputs of two
neighbouring flops of chain 5 exchanged, the scan shift fails on chain 5 alone:

.. code-block:: text

   ERROR: 8333.033 ns: chain 5: 672 flops in the report, expected the pattern upright after 672 cycles; 75 of 160 bits wrong (0 unknown, first at bit 0); the pattern leaves after 671 cycles, inverted

With the reset input of ``u_line_port.refill_ready_q``'s next-state logic tied inactive, the run from
an unknown start reports ``rf_ready`` unknown in every cycle after reset, and every other control output
known. The same netlist passes from the three two-state starts, in which the register only toggles out
of step, so only the start from unknown shows such a defect.

What was not checked
--------------------

The runs have no timing, so shift hold, the lockup latches' timing and MBIST at 937.5 MHz rest on the
sign-off timing of the shift and MBIST modes. The SRAMs are behavioural models, so MBIST proves the
controller, its sequencing through the TAP and the fail bits, not the macros. The scan shift checks
each chain's length and the phase of its falling-edge flops and lockup latches, not the order of the
flops within it, and no capture cycle was simulated.
