Interface of the VLSU bank slice
================================

The slice (top module ``vlsu``) is seen from five sides: vector issue and the register file on the
west, the cache controller on the east, and the register port, the TAP and the scan ports on the south.
Every port except the register port, the TAP and the scan ports is synchronous to ``clk``. This page
gives what you see at each port, the register map and the TAP, and what happens when requests meet
on one address or resource. The sizes and pipeline behind it are in the specification.

The parameter ``REPLAY_DEPTH`` (4 to 12) sets the depth of each lane's load replay queue. It changes
timing and area, never function.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - Main clock, 937.5 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - Reset of the ``clk`` domain, active low
   * - ``uop_valid``
     - in
     - 1
     - clk
     - Micro-op offered
   * - ``uop_ready``
     - out
     - 1
     - clk
     - Micro-op taken when high together with ``uop_valid``
   * - ``uop_data``
     - in
     - 128
     - clk
     - Micro-op, packed as in `Micro-op packing`_
   * - ``uop_done``
     - out
     - 1
     - clk
     - One-cycle pulse, a micro-op has completed
   * - ``uop_done_id``
     - out
     - 6
     - clk
     - Identifier of the completed micro-op, valid with ``uop_done``
   * - ``wb_valid``
     - out
     - 4
     - clk
     - Writeback beat on slice ``l`` (bit ``l``)
   * - ``wb_data``
     - out
     - 256
     - clk
     - Slice ``l`` in bits ``64l+63:64l``, one 64-bit quarter of a register
   * - ``wb_be``
     - out
     - 32
     - clk
     - Byte enables of slice ``l`` in bits ``8l+7:8l``
   * - ``wb_reg``
     - out
     - 20
     - clk
     - Destination register of slice ``l`` in bits ``5l+4:5l``
   * - ``wb_quarter``
     - out
     - 8
     - clk
     - Quarter index of slice ``l`` in bits ``2l+1:2l``
   * - ``st_valid``
     - in
     - 1
     - clk
     - Store image offered
   * - ``st_ready``
     - out
     - 1
     - clk
     - Store image taken when high together with ``st_valid``
   * - ``st_data``
     - in
     - 256
     - clk
     - One whole register image, byte ``k`` in bits ``8k+7:8k``
   * - ``rf_valid``
     - in
     - 1
     - clk
     - Line refill offered
   * - ``rf_ready``
     - out
     - 1
     - clk
     - Refill taken when high together with ``rf_valid``
   * - ``rf_line``
     - in
     - 8
     - clk
     - Line index (array row) of the refill
   * - ``rf_data``
     - in
     - 512
     - clk
     - Line data, word ``w`` in bits ``64w+63:64w``
   * - ``ev_req_valid``
     - in
     - 1
     - clk
     - Evict request offered
   * - ``ev_req_ready``
     - out
     - 1
     - clk
     - Evict request taken when high together with ``ev_req_valid``
   * - ``ev_req_line``
     - in
     - 8
     - clk
     - Line index of the evict
   * - ``ev_valid``
     - out
     - 1
     - clk
     - One-cycle pulse, evicted line data on ``ev_data``
   * - ``ev_data``
     - out
     - 512
     - clk
     - Evicted line, word ``w`` in bits ``64w+63:64w``
   * - ``rp_clk``
     - in
     - 1
     -
     - Register port clock, 100 MHz, asynchronous to ``clk``
   * - ``rp_rst_n``
     - in
     - 1
     - async
     - Reset of the register port side, active low
   * - ``rp_req``
     - in
     - 1
     - rp_clk
     - Request, four-phase handshake with ``rp_ack``
   * - ``rp_ack``
     - out
     - 1
     - rp_clk
     - Acknowledge
   * - ``rp_write``
     - in
     - 1
     - rp_clk
     - 1 for a write, 0 for a read
   * - ``rp_addr``
     - in
     - 4
     - rp_clk
     - Register address
   * - ``rp_wdata``
     - in
     - 32
     - rp_clk
     - Write data
   * - ``rp_rdata``
     - out
     - 32
     - rp_clk
     - Read data, valid while ``rp_ack`` is high after a read
   * - ``tck``
     - in
     - 1
     -
     - TAP clock, 25 MHz, asynchronous to ``clk``
   * - ``tms``
     - in
     - 1
     - tck
     - TAP mode select, sampled on the rising edge
   * - ``tdi``
     - in
     - 1
     - tck
     - TAP data in, sampled on the rising edge
   * - ``tdo``
     - out
     - 1
     - tck
     - TAP data out, changes on the falling edge
   * - ``tdo_en``
     - out
     - 1
     - tck
     - High while ``tdo`` is driven (Shift-IR and Shift-DR)
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in scan shift and capture; 0 in every functional mode
   * - ``scan_en``
     - in
     - 1
     - clk
     - Scan shift enable
   * - ``scan_in``
     - in
     - 16
     - clk
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - clk
     - Scan chain outputs (0 until the chains are stitched)

Every valid/ready pair follows the usual rule: a transfer happens on a rising edge of ``clk`` at which
both are high. The sender must hold its valid and data until the transfer, and the slice's ready may
rise and fall freely. No ready depends combinationally on the matching valid.

Micro-op port
-------------

Micro-op packing
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 0
     - ``store``
     - 1 for a segment store, 0 for a segment load
   * - 3:1
     - ``nf_m1``
     - Number of fields minus one (1 to 8 fields)
   * - 5:4
     - ``eew``
     - Element width: 0 for 8 bits, 1 for 16, 2 for 32, 3 for 64
   * - 10:6
     - ``vd``
     - First register; field ``f`` uses register ``vd+f``
   * - 16:11
     - ``vl``
     - Number of segment elements, 1 to 256/SEW (32, 16, 8 or 4)
   * - 30:17
     - ``base``
     - Byte address of element 0, field 0, in the 16 KB array
   * - 44:31
     - ``stride``
     - Byte distance between segment elements, taken modulo 16384
   * - 50:45
     - ``id``
     - Returned on ``uop_done_id``
   * - 127:51
     -
     - Reserved, must be zero, ignored

A micro-op is legal when ``vl`` lies in its range, ``vd+nf-1`` is at most 31, and ``base`` and
``stride`` are multiples of the element size in bytes. The slice does not check legality, and an
illegal micro-op gives undefined results, but never hangs the slice.

Element ``i`` of field ``f`` lies at byte address ``A = (base + i*stride + f*E) mod 16384``, where
``E`` is the element size in bytes. Its line is ``L = A[13:6]``, its word in the line is ``w = A[5:3]``,
and it is held in bank ``w ^ h(L)`` at row ``L``, bytes ``A[2:0]`` to ``A[2:0]+E-1`` of the 64-bit
row. ``h`` is the bank hash of `Register map`_: 0 when ``CONTROL.hash`` is 0, else
``L[2:0] ^ L[5:3] ^ {1'b0, L[7:6]}``. Because ``base`` and ``stride`` are multiples of ``E``, an
element never spans two words. A negative stride is written as its 14-bit two's complement.

In the register, element ``i`` of field ``f`` occupies bytes ``i*E`` to ``i*E+E-1`` of register
``vd+f``. Field ``f`` is handled by lane ``f mod 4`` and written back on slice ``f mod 4``.

Acceptance
~~~~~~~~~~

``uop_ready`` is high only when the slice can start the micro-op's lanes within two cycles. For a
load with no store ahead of it, this means that the lanes are free or will be within two cycles and
that a return buffer tag is free (two for more than four fields). For a store it means that each
lane's store image buffer will have room for the images of its fields once the store being written
has taken its elements, and ``st_ready`` holds the images back until an entry is free. ``uop_ready``
is decided before the slice sees whether the next micro-op is a load or a store, so a load offered
while stores are queued is accepted too, and starts once the last of those stores has been written.
A load of one element per field can be accepted in every cycle. After a store is accepted,
``uop_ready`` is low for at least one cycle, so one-element stores are taken every other cycle.

``uop_ready`` is also held low while an evict request waits for outstanding stores, while a
``CONTROL`` write waits for the slice to be idle, while an MBIST start waits or runs, and while the
``clk`` domain is in reset.

Completion
~~~~~~~~~~

``uop_done`` pulses for one cycle for each accepted micro-op, in acceptance order, with its ``id`` on
``uop_done_id``. For a load it comes no earlier than the cycle of its last writeback beat. For a store
it comes after the last element has been written into its bank, so a load accepted after ``uop_done``
sees the store. At most one ``uop_done`` is given per cycle.

Serialized mode
~~~~~~~~~~~~~~~

From release 1.2 on, ``CONTROL.serialize`` at 1 makes the slice accept a micro-op only when no other
micro-op is outstanding, that is, accepted and without its ``uop_done`` yet. It is a fallback for
software, slower but free of any overlap between micro-ops. The bit is written like ``hash``, so it
changes only while the slice is idle, and ``rst_n`` clears it.

While the bit is 1, ``uop_ready`` is high in a cycle only if every condition of `Acceptance`_ holds
and, in the cycle before, the slice was idle (``STATUS`` bit 0) and ``uop_ready`` was low. This gives
the following behaviour:

- ``uop_ready`` falls in the cycle after any cycle in which it was high, whether or not a micro-op was
  taken, so two micro-ops are never taken in consecutive cycles.
- After an acceptance the slice is busy from the next cycle, and ``uop_ready`` rises one or two cycles
  after the micro-op's ``uop_done``. For a one-element load it stays low for 10 cycles after the
  acceptance, and for a one-element store for 8 (testbench run ``serialize``).
- While the slice stays idle and nothing is offered, ``uop_ready`` alternates between high and low,
  so an offered micro-op waits at most one cycle longer than with the bit at 0.
- A line transfer in progress also holds ``uop_ready`` low, since the slice is not idle then. An
  MBIST run holds ``uop_ready`` low in its own right, although ``STATUS`` bit 0 leaves it out.

With the bit at 0 the slice behaves exactly as in release 1.1, cycle for cycle. The throughput and
latency figures of this document hold with the bit at 0 only.

Writeback port
--------------

Each load field fills a 256-bit register image in its lane's return buffer. When every element of the
image has arrived, the image is written back on the lane's slice as one beat per quarter, in rising
quarter order, one beat a cycle. A beat carries quarter ``q`` (bytes ``8q`` to ``8q+7`` of the image)
and sets ``wb_be`` to the bytes of that quarter that elements ``0`` to ``vl-1`` occupy. Quarters with
no such byte are not sent, so a register with ``vl*E`` bytes gets ``ceil(vl*E/8)`` beats. Bytes with
``wb_be`` low carry undefined data. There is no ready: the register file always takes a beat.

Images drain in acceptance order: no beat of a younger micro-op (or of the second pass of an
eight-field load, which counts as younger than its first pass) leaves on any slice before the last beat
of every older one. Two loads that write one register therefore always leave it holding the younger
load's data.

On an idle slice, a conflict-free load's element reaches its return buffer at most 8 edges after the
edge that accepted the micro-op. A load is not conflict-free once one of its requests loses its bank,
to another lane's request, a reserved write cycle or a line transfer, and the bound does not hold for
it: the element waits in replay, behind the lane's new addresses, for up to ``AGE_LIMIT`` cycles. A completed image whose older images have all drained shows its first
beat exactly two edges after its last element was written into the return buffer. So a one-element
load accepted at edge 0 on an idle slice shows ``wb_valid`` at edge ``latency + 2``, with ``latency``
at most 8.

Store data port
---------------

Each store micro-op needs one register image per field, sent on ``st_data`` in field order (field 0
first) and in the order in which the store micro-ops were accepted. The slice takes an image only for
an accepted store micro-op (``st_ready`` is low while no accepted store waits for an image), so you
send the images after the micro-op's transfer, at the earliest in the cycle after it. Element ``i`` of
field ``f`` is taken from bytes ``i*E`` to ``i*E+E-1`` of its image.

Stores are written in element order across all lanes, and each bank commits its stores in age order,
age being (micro-op, element, field). Where two fields of one segment element, or elements of
overlapping segments, write one byte, the younger write is the one left in the array.

Line port
---------

A refill writes one whole line: word ``w`` of ``rf_data`` goes to bank ``w ^ h(rf_line)`` at row
``rf_line``, all eight banks in one cycle. An evict reads one whole line in the same arrangement and
returns it on ``ev_data`` with a one-cycle ``ev_valid``, at most six edges after the request was
taken. Only one evict is outstanding at a time: ``ev_req_ready`` stays low from the transfer until
``ev_valid``.

An evict returns the line as it stood at the edge that took the request. A store micro-op accepted at
that edge or later is not in it, and a store accepted at the same edge as the evict does not hold the
evict back. On an idle slice, ``rf_ready`` and ``ev_req_ready`` are each high every other cycle.

``rf_ready`` and ``ev_req_ready`` are low while the ``clk`` domain is in reset and while MBIST runs.
``ev_req_ready`` also stays low while any store micro-op is outstanding (accepted without
``uop_done``). While an evict request waits for that, ``uop_ready`` is held low, so a stream of stores
cannot hold off an evict for ever.

You must not refill or evict a line that an outstanding micro-op touches. The slice learns nothing
about lines beyond these transfers and keeps no valid bit, so after MBIST or a ``rst_n`` reset you must
treat every line as invalid and refill it before use.

Register port
-------------

The register port runs on ``rp_clk``. A request is a four-phase handshake:

#. You drive ``rp_write``, ``rp_addr`` and, for a write, ``rp_wdata``, and raise ``rp_req``.
#. The slice performs the access in the ``clk`` domain and raises ``rp_ack``. For a read,
   ``rp_rdata`` is valid while ``rp_ack`` is high.
#. You lower ``rp_req``, keeping the other inputs stable until then.
#. The slice lowers ``rp_ack``. You may start the next request once ``rp_ack`` is low.

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x0
     - ``CONTROL``
     - rw
     - 0
     - Bit 0 ``hash``: 0 for plain word interleaving, 1 for the XOR fold. Bit 1 ``serialize``
       (release 1.2 on): 1 runs micro-ops one at a time, as `Serialized mode`_ describes. Other bits
       read 0, and you must write them as 0.
   * - 0x1
     - ``AGE_LIMIT``
     - rw
     - 4
     - Bits 4:0: cycles a replay entry waits at the queue head before its lane presents it ahead of
       new addresses. A lane with no new address presents its replay head at once. Bits 31:5 read 0.
   * - 0x2
     - ``STATUS``
     - ro
     -
     - Bit 0 idle (no micro-op outstanding and no line transfer in progress, an MBIST run left
       out), bit 1 MBIST busy, bits 15:8 ``REPLAY_DEPTH``. Other bits read 0.
   * - 0x4 to 0x7
     - ``CONFLICTS0`` to ``3``
     - ro/wc
     - 0
     - Requests of lane 0 to 3 that lost their bank, to another lane's request, a reserved write
       cycle or a line transfer, saturating at all ones
   * - 0x8 to 0xB
     - ``REPLAY_FULL0`` to ``3``
     - ro/wc
     - 0
     - Cycles in which the replay queue of lane 0 to 3 was full, saturating
   * - 0x3, 0xC to 0xF
     -
     -
     -
     - Reserved: reads give 0, writes are ignored

Access ro/wc means read-only and cleared by a write of any value; a read does not clear it. Writes
ignore the bits that read 0. The registers live in the ``clk`` domain and are reset by ``rst_n`` only, so ``rp_rst_n`` leaves the bank hash and the age limit as they are. A read returns the
value at the moment the ``clk`` side performs it.

A write to ``CONTROL`` is applied only after the slice has been idle for four cycles in a row, and
never during an MBIST run, which delays it in its own right. For ``STATUS`` bit 0, this write and the
serialized ready, a refill is in progress from its transfer edge until it has written the banks (one
cycle, longer behind a reserved write cycle), and an evict from its transfer edge until the edge that
raises ``ev_valid``. Refills are still taken while the write waits, so refills four or fewer cycles
apart hold it off until they stop. While it waits, ``uop_ready`` is held low, and ``rp_ack`` rises
once it has been applied. You may change the hash only while the array holds no valid line, because a
change moves every word.

In releases 1.0 and 1.1 ``CONTROL`` has no bit 1: a write ignores it and a read returns 0, so software
that sets it runs unchanged on those netlists, without serialization.

TAP
---

The TAP follows IEEE 1149.1 without TRST. ``tms`` high for five rising edges of ``tck`` puts it in
Test-Logic-Reset from any state, including an unknown one in four-state simulation. The instruction
register has four bits and captures ``0001``. Test-Logic-Reset selects ``IDCODE`` and clears the MBIST
request.

.. list-table::
   :header-rows: 1

   * - Code
     - Instruction
     - Data register
   * - 0001
     - ``IDCODE``
     - 32 bits, ``0x10051001`` (version 1, part number 0x0051, manufacturer field 0 pending assignment by integration, bit 0 set). Releases 1.0 and 1.1 give version 0, ``0x00051001``.
   * - 1000
     - ``MBIST_CTRL``
     - 1 bit, the MBIST start request. Captures its current value, and Update-DR sets it.
   * - 1001
     - ``MBIST_STATUS``
     - 16 bits, captured in Capture-DR: bit 0 done, bit 1 pass, bit 2 busy, bit 3 0, bits 15:4 the fail bits
   * - 1111 and every other code
     - ``BYPASS``
     - 1 bit, captures 0

Data registers shift from ``tdi`` towards ``tdo``, least significant bit first out. The fail bits are
one per macro: bits 0 to 7 for banks 0 to 7, bits 8 to 11 for return buffers 0 to 3.

MBIST
~~~~~

A run is started by setting the ``MBIST_CTRL`` request to 1. The ``clk`` side starts a run only on a
request that it has seen at 0 since its own reset and since the previous run, so a request left at 1,
by power-up or across a ``rst_n`` pulse, is never taken as a new start. To run again, write 0 and then
1. Once seen, the start waits until the slice is idle, holding ``uop_ready`` low meanwhile. From then
until the run ends every ready, ``wb_valid``, ``uop_done`` and ``ev_valid`` stay low. The run tests
all twelve macros in parallel with March C- and takes under 3,000 cycles of ``clk``. At the end,
``done`` is 1, each fail bit tells whether its macro failed, and ``pass`` is 1 when no fail bit is set.
These hold until the next start or a ``rst_n`` reset. After a run the array and the return buffers hold
no valid data. A run is ended without a result by ``rst_n``, and not by the request falling.

A request seen at 0 at any time after the previous start arms the next start, so 0 and then 1
written during a run start another run after it. Like a ``CONTROL`` write, a seen start waits until
the slice has been idle for four cycles in a row, so refills four or fewer cycles apart hold it off
until they stop. A start that the ``clk`` side has seen stands across a TAP reset, also while it
still waits for an idle slice. Before the first start and after ``rst_n``, ``MBIST_STATUS`` reads 0.
From a seen start to the end of its run, busy is 1 and done, pass and the fail bits read 0. In
releases 1.3, 2.1, 3.1 and 4.1 a captured word never shows done and busy together. In releases 1.0
to 1.2, 2.0, 3.0 and 4.0 one poll at the end or the start of a run can read done and busy both 1
(``0x0007`` at the end of a passing run), so there you read the result from a word with busy 0.

Scan
----

``test_mode`` is 0 in every functional mode and 1 in scan shift and capture, where ``clk`` clocks every
register, the ``rp_clk`` and ``tck`` registers included. With ``scan_en`` high the 16 chains shift from
``scan_in[c]`` to ``scan_out[c]`` on rising edges of ``clk``.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - What it clears
     - What it leaves
   * - ``rst_n``
     - Every accepted micro-op without ``uop_done`` (no ``uop_done`` and no further beat is given for it), buffered store images, an evict without ``ev_valid``, a refill not yet written, the control registers and counters, and an MBIST run with its result
     - The register port side and the TAP. A register access under way completes once, with one
       ``rp_ack`` that stays high until ``rp_req`` falls: one that the ``clk`` side had already
       performed (always so once ``rp_ack`` has risen) is not performed again, and any other is
       performed after the reset. The array contents are undefined afterwards.
   * - ``rp_rst_n``
     - The register port side: a request that the ``clk`` side has not yet performed is dropped, and you must issue it again
     - The ``clk`` domain, its registers included, and the TAP
   * - TAP reset (five ``tms`` high)
     - The instruction and data registers, and the MBIST request
     - Both other domains, and an MBIST run already started

While ``rst_n`` is low, and from at most two edges of ``clk`` after it falls, ``uop_ready``,
``st_ready``, ``rf_ready`` and ``ev_req_ready`` are low, and so are ``wb_valid``, ``uop_done`` and
``ev_valid``. They stay low until the logic behind them has left reset, at most four edges after
``rst_n`` rises, so no ready is ever high while its logic is in reset. At power-up, with ``rst_n`` low
from the start, this holds from the second rising edge of ``clk`` on, and the outputs are undefined
before it. An access in the first cycle in which a ready is high again is served normally. ``rp_ack`` behaves the same way towards ``rp_rst_n``
on ``rp_clk``.

In releases 1.0 to 1.2, 2.0, 3.0 and 4.0, ``rst_n`` during a register access can lower ``rp_ack``
while ``rp_req`` is high and have the access performed again after the reset, and a requester that
starts its next access there can take a later ``rp_ack`` for it before it is performed. With those
releases, keep ``rst_n`` high while a register access is under way. The IDCODE does not tell a
release from its mended one (1.2 and 1.3, 2.0 and 2.1, 3.0 and 3.1, 4.0 and 4.1 read alike).

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Lanes present requests to one bank, different rows, in one cycle
     - The oldest is granted. A losing load goes to its lane's replay queue (or stays at its head), a losing store is presented again next cycle. Order of loads is free.
   * - Lanes present requests to one bank and one row
     - Combined: loads share one read. Stores lay their byte masks oldest first, so the younger byte wins. A full mask writes in one cycle, a partial one reads and writes the bank in two cycles.
   * - A store and a later load of one word (different micro-ops)
     - The load sees the store. A load and a later store: the load sees the old data. Loads and stores never overlap at the banks.
   * - Two stores writing one byte
     - The younger (later micro-op, later element, higher field) is left in the array.
   * - Two loads writing one register
     - Written back in acceptance order, so the register ends with the younger load's data.
   * - Refill or evict against the lanes in one cycle
     - The line transfer wins the banks for that cycle, after any reserved write cycle.
   * - Refill or evict of a line that an outstanding micro-op touches
     - Not allowed; the controller must prevent it.
   * - Refill and evict of one line offered together
     - Not allowed; order between transfers of different lines is free.
   * - Evict while stores are outstanding
     - Waits until none is outstanding, holding ``uop_ready`` low.
   * - ``CONTROL`` write under traffic
     - Waits until the slice has been idle for four cycles in a row, holding ``uop_ready`` low.
   * - MBIST start under traffic
     - Waits until the slice has been idle for four cycles in a row, holding ``uop_ready`` low, then holds every ready low until the run ends.
   * - Any reset in mid-traffic
     - As in `Resets`_.
