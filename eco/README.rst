ECO 1: serialize bit and IDCODE revision
========================================

This folder holds the first functional change made after release 1.1 in metal only: the RTL and
testbench patches that ``make`` applies to copies in the build folder (``scripts/eco_sources.py``),
the bench runs that the patched bench adds (``bench.json``), and the plan of the change as built.
The change itself is ``flow/eco1.tcl``, run on the release 1.1 routed database.
The frozen RTL in ``rtl/``, the bench in ``tb/`` and the layout flow stay as they are, so that
``make`` still rebuilds the release 1.1 database byte for byte; the ECO starts from that database.

The change
----------

1. ``CONTROL`` bit 1, ``serialize``, read and write, reset 0 by ``rst_n``. It is written like bit 0:
   the write waits until the slice is idle (``uop_ready`` held low meanwhile), ``rp_ack`` rises once
   it is applied, ``rp_rdata`` returns it and ``rp_rst_n`` leaves it alone.
2. While ``serialize`` is 1, the ready register of the micro-op port is loaded with::

       ready_q <= ready_next & (~serialize | (slice_idle & ~ready_q))

   so ``uop_ready`` is high in a cycle only if, in the cycle before, the slice was idle
   (``STATUS`` bit 0) and ``uop_ready`` was low, besides every condition that holds it low today.
   It falls in the cycle after any cycle in which it was high, so two micro-ops are never taken in
   consecutive cycles; after an acceptance the slice is busy from the next cycle (the micro-op sits
   in the entry register), so ``uop_ready`` stays low until the slice has been idle for one cycle,
   which is after the micro-op's ``uop_done``. While the slice stays idle and nothing is offered,
   ``uop_ready`` alternates high and low, so an offered micro-op waits at most one cycle more than
   with the bit at 0. With the bit at 0 the register's input is ``ready_next`` as before.
3. ``IDCODE`` version field (bits 31:28) from 0 to 1: ``0x10051001``.

RTL patch (``rtl.patch``)
~~~~~~~~~~~~~~~~~~~~~~~~~

- ``vlsu_regport``: output ``cfg_serialize``, written from ``command_data[1]`` beside ``cfg_hash``,
  reset with it, read as ``{30'd0, cfg_serialize, cfg_hash}``; an assertion that it changes only
  after an idle cycle, as for ``cfg_hash``.
- ``vlsu_uop_queue``: inputs ``serialize`` and ``slice_idle``, the ready register as above, and an
  assertion that ``ready_q`` is never high in two consecutive cycles while ``serialize`` is 1.
- ``vlsu``: the new wire from the register port to the micro-op queue, and ``slice_idle`` to the
  queue.
- ``vlsu_tap``: ``IDCODE_VALUE = 32'h1005_1001``.

Spare cells and connections
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The release 1.1 layout has 448 spare cells in 22 unit regions, named ``spare_<unit>_<kind>_<n>``,
with their inputs on tie-low cells. Nets are named below by what they carry; the ECO script finds
each one from the named registers of the routed database, and checks its function before using it.
Places are the cells' origins in micrometres.

Register port region (``CONTROL`` register ``u_regport.cfg_hash`` at 49.7, 22.7):

.. list-table::
   :header-rows: 1

   * - Spare cell
     - At
     - Function
   * - ``spare_regport_dff_2`` (DFFHQNx1)
     - 47.6, 18.4
     - The ``cfg_serialize`` register. Clock pin moved from its tie net to the clock leaf net of
       ``cfg_hash``. It keeps its spare name, since the equivalence check pairs it with the
       register of the resynthesized netlist without a rename.
   * - ``spare_regport_nor2_2``
     - 49.3, 19.2
     - ``wdata1 = ~(command_data_n[1] | rst)``: the written bit, forced low in reset
       (``command_data[1]`` register's QN, and the synchronized reset)
   * - ``spare_regport_ao22_0``
     - 51.2, 28.4
     - Next state: ``write_or_reset & wdata1 | ~write_or_reset & serialize``, with the two existing
       nets that select the next state of ``cfg_hash`` (``CONTROL`` write or reset, and its inverse)
   * - ``spare_regport_inv_2``
     - 49.5, 19.4
     - ``serialize`` from the register's QN
   * - ``spare_regport_mux_0_ao22`` and ``spare_regport_mux_0_inv``
     - 50.2, 19.2 and 49.1, 19.2
     - Scan mux ahead of the register's D: ``scan_en ? scan_in : next``, with ``scan_en`` from the
       buffer that drives ``cfg_hash``'s SE pin
   * - ``spare_regport_ao21_0``
     - 52.2, 7.3
     - Read data bit 1: ``(address == CONTROL) & serialize | read_value[1]``, into the existing
       AO32 that loads ``result[1]``
   * - ``spare_regport_ao21_1``
     - 63.8, 13.0
     - TAP: ``data_shift[28]`` next state ORed with ``Capture-DR & IDCODE selected``, so that bit 28
       captures 1

Sequencer region (ready register ``u_uop_queue.ready_q`` at 30.1, 75.3):

.. list-table::
   :header-rows: 1

   * - Spare cell
     - At
     - Function
   * - ``spare_sequencer_nand2_2``
     - 33.6, 72.6
     - ``busy = ~(slice_idle & ~ready_q)``: the slice's idle net (the one that ``STATUS`` bit 0
       reads) and ``ready_q``'s QN
   * - ``spare_sequencer_ao21_2``
     - 38.1, 71.3
     - ``serialize & busy | hold``, where ``hold`` is the existing input of the NOR2 that forms
       ``ready_q``'s D. The NOR2's input moves to this output, so D becomes
       ``old D & ~(serialize & busy)``.

Buffers: the ``serialize`` net runs from about (49, 19) to (38, 71). A spare buffer of either
region goes on it only if the routed timing shows a slew or setup miss.

Clock
~~~~~

The reused flop joins ``cfg_hash``'s clock leaf net (one more sink on that leaf, about 0.6 fF of pin
and the wire to it). No clock cell is added or resized; the skew and insertion figures are taken
again on the routed ECO layout.

Scan
~~~~

The flop is stitched into the chain that passes ``u_regport.command_data[0]`` and
``u_regport.command_data[1]``, between them: ``command_data[0]``'s QN feeds the scan mux, and the new
flop's QN feeds ``command_data[1]``'s SI. That chain grows from its length by one (the chains are
672 and 673 flops, so within 1% of the others). All three flops are in the ``clk`` domain, in the
same clock region, so no lockup latch is needed. Shift hold between the new flop and
``command_data[1]`` is checked in the shift mode; a spare buffer goes on that net if it misses.

Timing
~~~~~~

New paths in the ``clk`` domain: ``command_data``, the ``CONTROL`` write decode and reset into the
new register (NOR2 and AO22, then the scan mux); the register and ``slice_idle`` into ``ready_q``
(NAND2, AO21, then the existing NOR2); the register and the address decode into ``result[1]`` (one
AO21). In the ``tck`` domain, one AO21 ahead of ``data_shift[28]``. ``slice_idle`` is a deep AND of
the sequencer's state; its path into ``ready_q`` gains about 30 um of wire and two cells. Setup and
hold are judged in every mode on the routed ECO layout; the margins of release 1.1 were +27.0 ps
setup (SS) and +10.7 ps hold (FF).

Routing
~~~~~~~

No cell is added, removed, moved or resized. Only the nets whose pins change are routed: the new
nets, the existing nets that gain or lose a pin, and the tie nets that lose the reused spares'
inputs. A net that only gains pins (the clock leaf, the reset, ``scan_en`` of ``cfg_hash`` and
others) keeps its wire and gets a branch; a net that loses a pin is routed again whole, so that no
stub is left. All other wires, the M8 and M9 straps and their vias are left as they are.

The write of ``serialize`` needs no gating of its own against a micro-op taken as it changes: the
write waits in the register port's ``WAIT`` state, whose ``cfg_wait`` holds ``ready_next`` low, for
at least four idle cycles, so ``ready_q`` is low in the cycle of the write and the next.
