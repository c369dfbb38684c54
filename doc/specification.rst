Specification of the VLSU bank slice
====================================

The slice executes vector segment loads and stores for one vector core. Vector issue and the
register file sit on its west side and the cache controller on its east side. A micro-op names a
base, a stride, one to eight fields, an element width, a vector length and a first destination
register. The slice splits it into one element stream per field and runs four field lanes against a
16 KB data array of eight banks. Load elements are gathered at their position in 256-bit register
images and written back to the register file. Store elements are cut out of register images that
the register file sends, and written into the banks. The cache controller checks tags first and
passes on only micro-ops whose lines are resident, addressed by array row.
The controller also refills and evicts whole 64-byte lines over a 512-bit port.

The slice is one flat level (top module ``vlsu``) in ASAP7, clocked by ``clk`` at 937.5 MHz. It
holds about 50,000 placed cells and 12 SRAM macros. No unit is hardened on its own, because the
largest unit is a few thousand cells and a hierarchy would add port budgets and flat timing work
without saving run time.

The ports, their packing and handshakes, the register map and the TAP instructions are fixed in
*Interface of the VLSU bank slice*. You need that document beside this one.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 20 8 72

   * - Unit
     - Count
     - Function
   * - Micro-op queue
     - 1
     - One-entry register behind the micro-op port.
   * - Segment sequencer
     - 1
     - Decodes a micro-op, allocates return buffer tags, splits loads of more than four fields into
       two passes, starts the lanes, holds the ordering rules and reports completion.
   * - Field lane
     - 4
     - Strided address generator, load replay queue of ``REPLAY_DEPTH`` entries, one store holding
       register, and a store image buffer of four 256-bit entries with element extraction. Field
       ``f`` runs on lane ``f mod 4``.
   * - Bank arbiter
     - 1
     - Age-ordered grant per bank, same-row combining of loads and of stores, the reserved write
       cycle of a read-modify-write, line port priority, and the conflict and replay-full events
       for the counters.
   * - Request crossbar
     - 1
     - For each bank, a 4:1 select of row, write data and byte mask by grant.
   * - Bank
     - 8
     - Input register, read-modify-write merge, and the SRAM wrapper with its BIST mux and
       registered comparator.
   * - Response crossbar
     - 1
     - For each lane, an 8:1 select of bank read data, then a byte rotation that moves the element
       to its place in the register quarter.
   * - Return buffer
     - 4
     - Slot bookkeeping for 16 tags of four quarters, the two-port macro behind its wrapper, and the
       drain to the lane's writeback slice.
   * - Line port
     - 1
     - Refill and evict of one whole line, all eight banks in one cycle.
   * - Register port
     - 1
     - Request/acknowledge port on ``rp_clk``, its crossing into ``clk``, the control registers and
       the counters.
   * - MBIST controller
     - 1
     - March C- on all 12 macros in parallel, at speed.
   * - TAP
     - 1
     - IEEE 1149.1 controller without TRST, with IDCODE, BYPASS and the MBIST data registers.

SRAMs, clock gates, clock muxes and synchronizers stand behind wrapper modules (``vlsu_bank_ram``,
``vlsu_retbuf_ram``, ``vlsu_clock_gate``, ``vlsu_clock_mux``, ``vlsu_sync`` and
``vlsu_reset_sync``). In ``vlsu`` the banks sit in the generate block ``g_bank`` and the return
buffers in ``g_retbuf``, and the macro inside each wrapper is ``u_macro``.

Word interleaving places 64-bit word ``w`` of line ``L`` in bank ``w ^ h(L)`` at row ``L``. The hash
``h`` is 0 or an XOR fold of line-index bits, as ``CONTROL.hash`` selects (*Interface of the VLSU
bank slice*, section Micro-op packing). A line is therefore one word in each bank at one row, and a
refill or evict uses all eight banks in one cycle. Base and stride are multiples of the element size,
so an element never spans two words.

Load pipeline
-------------

A load element moves through the following registers. Edges are counted from the edge that accepts
the micro-op (edge 0).

.. list-table::
   :header-rows: 1
   :widths: 10 25 65

   * - Edge
     - Unit
     - Registered at this edge
   * - 0
     - Micro-op queue
     - The accepted micro-op
   * - 1
     - Sequencer
     - Decode, tag allocation and the start values of the lane address generators
   * - 2
     - Address generator
     - Element address, bank, row and byte offset
   * - 3
     - Arbiter and request crossbar
     - Grant, row and enable in the bank input register
   * - 4
     - Bank
     - SRAM access (address and enable at the macro)
   * - 5
     - Response crossbar
     - Bank word in the lane register
   * - 6
     - Response crossbar
     - Rotated element and its byte mask
   * - 7
     - Return buffer
     - Write into the macro with a bit write mask
   * - 8
     - (reserve)
     - Bank output register, added only if the placed read path needs it

The latency budget is 8 edges from acceptance to the return buffer write, and the pipeline uses 7.
The eighth is held back for a register at the bank outputs. A completed image whose older images
have all drained leaves in exactly two more edges (the macro read, then the writeback register). A
one-element load accepted at edge 0 on an idle slice therefore shows ``wb_valid`` at edge 9. The
testbench takes the latency as the first ``wb_valid`` edge minus the acceptance edge minus 2, and an
assertion in the return buffer holds the two-edge drain.

The micro-op queue holds one micro-op, and ``uop_ready`` rises only when the lanes can start it
within two cycles. A micro-op never waits out the elements of the one before it, so the latency bound
holds for back-to-back micro-ops too. An assertion in the sequencer checks the start.

Throughput is four elements per cycle whenever the four presented requests hit different banks or
one row of a bank. The unit-stride segment pattern with four fields is conflict-free at every element
size. With 64-bit elements the four fields of one element are four consecutive words in four banks.
With 32-bit elements two fields share each word, and with 8- or 16-bit elements all four share one
word, and same-row combining serves them in one read. The hash keeps this, because the four words of
one element lie in one line. Consecutive micro-ops follow each other without a bubble. A load with
more than four fields runs its fields 4 to 7 as a second pass with a tag of its own.

Arbitration and replay
----------------------

Each lane presents one request a cycle, either its replay head or a new address. Pairwise age and
row-equality bits between the four presented requests are computed once (six comparators), in
parallel with the one-hot bank decode, so each bank's grant is an AND-OR of decoded requests. The
grant updates the replay queues and picks the next cycle's requests. This is the one single-cycle
loop of the design, and the lanes and the arbiter are placed together so that it stays short.

The oldest request to a bank wins. Requests to the same row of that bank are combined with it. A
losing new load enters its lane's replay queue, and a losing replay head stays at the head. A lane
presents new addresses first and its replay head once the head has waited ``AGE_LIMIT`` cycles or the
queue is full. A lane with no new address presents its replay head at once, so ``AGE_LIMIT`` only
decides when the head goes ahead of new addresses. A full queue stalls the address generator. Replay entries hold loads only, about 40
bits each (bank, row, byte offset, age, tag and element index). Because the oldest request always
wins and every replay head is presented within ``AGE_LIMIT`` cycles, every element is granted in the
end, and an element leaves its queue only when granted, so none is dropped or duplicated.

Store path
----------

A store micro-op is accepted when each lane's image buffer has room for the images of its fields.
Images arrive on ``st_data`` in field order after the micro-op, and the image of field ``f`` goes to
lane ``f mod 4``. Each lane has four 256-bit image entries, so one eight-field store (two images a
lane) fills while the one before it is being written. Entries are loaded through clock gates.

An element starts only when the images of all its fields are buffered. The lane cuts the element out
of its image, aligns it to its byte offset in the bank word and places it, with its byte mask, row and
age, in the store holding register. The holding register is presented every cycle until granted.
Stores never enter the replay queue.

Same-row stores granted in one cycle lay their byte masks over each other oldest first, so the
younger byte wins. A full 64-bit mask writes in one cycle. A partial mask reads the bank and writes
the merged word in the next cycle, and the arbiter reserves that second cycle. A same-row store
granted in the reserved cycle merges into the write. This keeps byte streams (four-field 8-bit
stores, for example) at four elements per cycle. Eight-field 64-bit stores run fields 0 to 3 and 4
to 7 of an element in consecutive cycles, also at four elements per cycle.

Ordering
--------

The ordering rules below make every element of field ``f`` land in register ``vd+f`` at its own
index, keep store commits in element order per bank, and leave a register written by two loads with
the younger load's data.

#. Loads may pass loads at the banks, because each element is written at its own place in the image.
#. Writebacks drain strictly in acceptance order across all lanes. Tags are allocated round-robin
   from a ring of 16 and freed in order. The second pass of an eight-field load counts as younger
   than its first pass. Two loads that write one register (also across lanes, such as field 1 of a
   load with ``vd`` = 4 and field 0 of a load with ``vd`` = 5) therefore leave the younger data,
   however long replay has delayed the older one.
#. Stores move in element order across all lanes. Age is (micro-op, element index, field). No lane
   presents element ``i+1`` until every field of element ``i`` has been granted, and with more than
   four fields, fields 4 to 7 of element ``i`` follow fields 0 to 3 directly. A store micro-op starts
   only after every element of the store before it has been granted. Each bank therefore commits its
   stores in age order, which an assertion checks.
#. Loads and stores never overlap at the banks. When the direction changes, the sequencer waits until
   the bank pipeline holds no request of the other kind, reserved write cycles included.
#. A refill or evict takes every bank for one cycle and wins over the lanes, after any reserved write
   cycle.
#. An evict is taken only when no store micro-op is outstanding. While an evict request waits for
   that, ``uop_ready`` is held low, so that a steady stream of stores cannot hold it off.
#. ``uop_done`` pulses in acceptance order, at most once a cycle, from a small in-order completion
   queue. A load completes no earlier than its last writeback beat, and a store after its last bank
   write.

The cache controller must not refill or evict a line that an outstanding micro-op touches, and it
learns of completion from ``uop_done``.

Line port
---------

The line port registers ``rf_line`` and ``rf_data`` at the port and writes all eight words at once
through the bank input registers, word ``w`` into bank ``w ^ h(rf_line)`` at row ``rf_line``. An evict request is
registered, reads all eight banks in one cycle, and returns the line through the ``ev_data`` output
register with a one-cycle ``ev_valid``, at most six edges after the request was taken. One evict is
outstanding at a time. The data wires of both directions cross the outer bank column on M6 (see
`Floorplan`_).

Register port
-------------

The register port runs on ``rp_clk`` and uses a four-phase handshake. The request crosses into
``clk`` through a two-flop synchronizer, and address, write flag and write data cross with it as a
qualified bus, because the handshake holds them stable while ``rp_req`` is high. The ``clk`` side
performs the access, captures read data and holds it until the handshake ends, and its acknowledge
crosses back through a second synchronizer. The ``rp_clk`` side forwards a new request only once it
has seen the acknowledge low.

The registers and counters live in the ``clk`` domain and are reset by ``rst_n`` only. The bank hash
and the age limit are therefore untouched by ``rp_rst_n``. A ``CONTROL`` write waits until the slice
is idle, with ``uop_ready`` held low, because a hash change moves every word. The counters count lost
arbitrations and replay-full cycles per lane, saturate, and clear on any write.

From release 1.2 on, ``CONTROL`` bit 1 (``serialize``) lets software run micro-ops one at a time.
It is written and reset like the hash bit. While it is 1, the micro-op port's ready register is
loaded only after a cycle in which the slice was idle and ready was low, so a micro-op is accepted
only when none is outstanding. The bit was added by ECO 1 on spare cells, as `ECO 1`_ describes.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 20 22 8 50

   * - Instance
     - Macro
     - Count
     - Use
   * - ``g_bank[0..7]``
     - ``fakeram_256x64``
     - 8
     - Data array, 256 rows of 64 bits, single port, no write mask
   * - ``g_retbuf[0..3]``
     - ``fakeregfile_64x64``
     - 4
     - Return buffer of one lane, 16 tags of four 64-bit quarters, bit write mask, separate read
       and write ports

Each wrapper holds the BIST mux on the macro inputs, a registered copy of the BIST address, data
and control, and a registered comparator with a sticky fail bit. The kit's model of
``fakeregfile_64x64`` has the wrong ports, so the project has its own model, and the bank model
writes the word rather than OR-ing it. The kit gives both macros a typical view only, so their timing
is derated by 10%, and figures that rest on it are estimates.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Clock
     - Period
     - Registers
   * - ``clk``
     - 1.0667 ns (937.5 MHz)
     - Everything except the two domains below
   * - ``rp_clk``
     - 10 ns
     - Register port request side
   * - ``tck``
     - 40 ns
     - TAP

The three clocks are asynchronous to each other. Crossings use two-flop synchronizers, with
four-phase request/acknowledge handshakes for the register port and for the MBIST start and status.
Uncertainty is 28 ps for setup and 8 ps for hold in every mode. Setup is timed at ASAP7 SS (0.63 V,
100 C) and hold at SS and FF, with 5% OCV on cells and nets. The design needs no multicycle path.
The one false path inside a clock is the setup from the ``scan_in`` ports in capture mode:
``scan_en`` is held at 0 there, so every scan flop takes its functional input, and these paths are
timed in shift, the only mode that uses them. Paths between clocks are bounded by a maximum delay,
not cut. At most 28% of the cells may be SLVT, for the core's leakage budget.

.. list-table::
   :header-rows: 1
   :widths: 12 14 12 12 12 10 28

   * - Mode
     - ``clk``
     - ``rp_clk``
     - ``tck``
     - ``test_mode``
     - ``scan_en``
     - MBIST select
   * - ``func``
     - 1.0667 ns
     - 10 ns
     - 40 ns
     - 0
     - 0
     - 0
   * - ``mbist``
     - 1.0667 ns
     - 10 ns
     - 40 ns
     - 0
     - 0
     - 1
   * - ``tap``
     - 1.0667 ns
     - 10 ns
     - 40 ns
     - 0
     - 0
     - free
   * - ``shift``
     - 10 ns
     - from ``clk``
     - from ``clk``
     - 1
     - 1
     - not held
   * - ``capture``
     - 1.0667 ns
     - from ``clk``
     - from ``clk``
     - 1
     - 0
     - not held

The MBIST select is the output of register ``select_q`` in ``u_mbist``. With ``test_mode`` high the
clock muxes ``u_rp_clk_mux`` and ``u_tck_mux`` feed ``clk`` to the ``rp_clk`` and ``tck`` registers,
so every register shifts and captures on ``clk``. Each mux is one kit AND-OR cell, so the clock path
through it is a single known arc. Timing must close in every mode.

Resets
------

Every register has a synchronous reset or none, because no ASAP7 scan flop has an asynchronous
reset. ``rst_n`` enters ``clk`` and ``rp_rst_n`` enters ``rp_clk`` through a three-stage reset
synchronizer. The ready outputs are gated by ``port_enable``, which is the AND of stages 2 and 3. The
registers of the domain are reset by stage 3. The first stage can be metastable, so it drives nothing
but the second.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Edge after ``rst_n`` falls
     - Effect
   * - 2
     - Stage 2 low. Readies, ``wb_valid``, ``uop_done`` and ``ev_valid`` fall.
   * - 3
     - Stage 3 low. The domain reset is asserted.
   * - 4
     - Registers take their reset values.

After ``rst_n`` rises, stages 2 and 3 are high after edge 3, which releases the registers and
``port_enable`` together. No ready is high while its logic is in reset, and a transfer in the first
cycle in which a ready is high again is served normally. An assertion checks that ``port_enable`` is
low whenever the domain reset is asserted.

*Interface of the VLSU bank slice*, section Resets, lists what each reset drops at the ports. Inside,
a ``clk`` reset empties the micro-op queue, the lanes, the replay queues, the image buffers, the tag
ring, the completion queue and the line port, returns the control registers and counters to their
reset values, and ends an MBIST run with the macros back on their functional ports. The array is not
cleared, and its contents are undefined to the cache controller, which must invalidate every line.
The hash returns to 0, which is harmless because no line is valid.

A ``clk`` reset leaves the register port's handshake in its acknowledge state while the request is
still high, so that an access that the ``clk`` side has performed completes once and is not performed
again, and a request not yet acknowledged is taken again after the reset. Releases 1.0 to 1.2, 2.0,
3.0 and 4.0 reset the handshake with the rest of the domain.

A reset on ``rp_rst_n`` clears only the ``rp_clk`` side of the handshake and holds ``rp_ack`` low. An
access that the ``clk`` side has already performed stays performed, and one that it has not seen is
dropped. The TAP has no reset pin. Five ``tck`` edges with ``tms`` high reach Test-Logic-Reset from
any state, which selects IDCODE and clears the MBIST request. A run that has already started goes on
to its end.

Floorplan
---------

The data flows from west to east: micro-ops, store images and writebacks on the west edge, then the
return buffers, the lanes with the arbiter and both crossbars, the banks, and the line port on the
east edge. The floorplan follows that order.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Region
     - Contents
   * - West edge channel
     - Writeback output registers, micro-op and store data input registers
   * - West column
     - The four return buffers stacked, orientation R0 so that their pins face the west edge
   * - Middle
     - Micro-op queue, sequencer, store image buffers, the four lanes, the arbiter, both crossbars
       and the return buffer bookkeeping
   * - Bank columns
     - Two columns of four banks, the western one MY and the eastern one R0, so that their pins face
       one shared channel
   * - Shared channel
     - Bank input registers, merge logic, BIST wrappers and the hold buffers on the macro inputs
   * - East edge channel
     - Refill input and evict output registers
   * - South
     - Register port, TAP, MBIST controller and scan ports, with ``clk`` and ``rst_n`` at the
       southwest corner

The outline is a 3:2 rectangle standing on its short side, about 140 um wide and 210 um tall, because
the wide buses need the long edges. Every macro keeps 10 um from the die edge and a halo of 2 um.
Orientations are R0, MY, MX or R180 only, so that the M4 pins of every macro stay horizontal. Which
bank goes where is free, because every lane reaches every bank.

The macros obstruct M1 to M4. Wires over a macro use M5 to M7, and one 42 um bank band offers 656 M6
tracks. The refill and evict words of both columns cross the eastern column (256 wires a band), and
the request and read buses cross the western column (about 300 wires a band). The shared channel is
about 20 um between the two columns. It carries about 1,100 um2 of cells (the eight bank units and
about five hold buffers on each macro input) along 180 um, which is 16 um of rows at 40% density
between the halos. The outline is fixed at RTL freeze from the placed cell area (see `Sizes and
margins`_).

Clock tree
----------

The clock pin sits at the southwest corner, where the cluster spine ends, while the banks and return
buffers spread north and east. A pre-placed, buffered trunk on M6 and M7 with a double-width rule
runs from the pin to the centre of the register mass (about 160 um), and the tree is built from
there. About 70 ps of the 350 ps insertion budget go to the trunk and the rest to the tree. The
macros' clock pins (eight bank clocks and the read and write clocks of four return buffers) hang on
the register tree, not on a tree of their own, to avoid clocking them early and repairing the hold
that follows.

Clock gates (an ICG behind ``vlsu_clock_gate``, test pin on ``scan_en``) feed the register groups that
load as a whole: the store image entries, the replay entries and parts of the return buffer
bookkeeping. Gated and free branches are balanced after the tree is built. The two test clock muxes
are fed from the leaf level of the ``clk`` tree, so that their registers are ordinary leaves in shift
and capture.

Insertion delay must stay within 350 ps and skew within 80 ps at the slow corner, over all ``clk``
sinks in every mode. That includes the mux-fed registers and the lockup latches of the test modes.
Registers on port paths must be clocked within 30 ps of the mean arrival, because the port budgets
count from it.

Power grid and bumps
--------------------

The grid has M1 and M2 rails on every row, M5 and M6 straps, and wide M8 and M9 straps. M7 carries
signals only, and the M5 straps join M8 through via stacks. The M5 straps run over the macros and
reach their M4 supply pins. Signals stay on M1 to M7.

The bumps are one array on a 50 um pitch over the block, shared by the two rails, with sites at
(25 + 50i, 25 + 50j) um from the die origin. The 136.08 x 204.12 um die holds 12 sites in three
columns (x = 25, 75 and 125 um) and four rows (y = 25, 75, 125 and 175 um). The rails alternate like
a checkerboard, so each rail has six bumps, and the nearest bump of the same rail is 70.7 um away on
the diagonal. Both assignments (VDD where i + j is even, or where it is odd) are analysed, and the
worse one is signed off. The sites hold only for an unmirrored instance with the array at (25, 25)
um modulo 50 in the block's frame, which the integration notes state as a requirement on the top.

Each bump is modelled as a pad about 20 um wide that feeds only its own rail, so every pad needs M9
straps of both rails under it. M9 therefore carries 2.96 um straps 4.16 um apart across the whole
core, two of VDD and then two of VSS, with the group of four repeated every 50/3 um. Every pad then
sits over exactly two straps of each rail wherever it falls on the array, and each rail has about
46 um of M9. The rule deck flags M9 wider than 4 um, so the metal goes into many narrow straps
rather than a few wide ones. M8 carries 2.0 um straps, the kit's widest, one of each rail every
10.8 um, so that every bump row has two straps of each rail under its pads. The sizes follow from
the drop budget under IR drop below.

The drop analysis takes its activity from the second phase of the workload run (conflict-free loads
on all four lanes alternating with line refills). The kit's macro Liberty carries about 2.5 mW of
clock energy per macro, which would count on top of the specified SRAM power. Power is therefore
analysed with run-time copies of the two macro views, timing unchanged and internal power removed,
made by a committed script, so that the analysed SRAM power is exactly 2.5 mW a bank and 1.5 mW a
return buffer.

MBIST and TAP
-------------

The MBIST controller in the south drives one bus to all 12 wrappers, and each wrapper registers it
once, so every macro sees a local copy. The march is March C- over 256 rows:
up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0), up(r0). A return buffer takes part only
while address bits 7:6 are 0 (its 64 rows), so every march element still visits its rows in order.
Each wrapper compares its read data with the expected background in a registered comparator and keeps
a sticky fail bit. The last element leaves zeros in every macro.

The ``clk`` side takes a start only on a request that it has seen low since its own reset and since
the previous run. A power-up value, or a request left high across ``rst_n``, is never a new start.
A seen start raises ``hold``, which holds ``uop_ready`` low until the slice is idle (no micro-op,
tag, replay entry, store image or line transfer outstanding). The run then raises ``active`` and
``select_q``, and every ready, ``wb_valid``, ``uop_done`` and ``ev_valid`` stay low until it ends.
``rst_n`` ends a run, and the request falling does not.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Step
     - ``clk`` cycles
   * - Request synchronized into ``clk``, idle slice
     - about 4
   * - March C-, 10 operations on each of 256 rows
     - 2,560
   * - Wrapper input register, macro read and comparator register
     - 3
   * - Total run, start to ``done``
     - about 2,570
   * - Whole TAP sequence at 37.5 ``clk`` cycles a ``tck`` (reset, IDCODE, start, status read)
     - about 6,500

A run takes under 3,000 cycles of ``clk``, and the whole sequence on the final netlist stays far
below the 40,000-cycle limit.

The TAP follows *Interface of the VLSU bank slice*, section TAP. Its next-state logic counts
consecutive ``tms``-high edges and forces Test-Logic-Reset at the fifth, whatever the state register
holds, so that it leaves an unknown state in four-state simulation. ``tdo`` and ``tdo_en`` come from
registers on the falling edge of ``tck``. The MBIST request crosses into ``clk`` through a
synchronizer. ``done`` and busy cross into ``tck`` through synchronizers of their own, and one edge of
``clk`` moves both, so for one ``tck`` cycle the two synchronized bits can disagree. Pass and the
fail bits are read only while the synchronized ``done`` is high, since they are stable by then, and
busy only while it is low, so that a captured word never shows done and busy together. Releases 1.0 to
1.2, 2.0, 3.0 and 4.0 read busy without that condition.

Scan
----

Every flop becomes an ASAP7 scan flop (``SDFHx1`` family, with an inverting output, so chains
invert). The chains are stitched after the first global placement, by location, into 16 chains whose
lengths agree within 1%. A chain segment stays within one branch of the planned tree (a trunk tap
region, a clock gate output, a clock mux output, or the falling-edge ``tck`` registers). A
``DLLx1_ASAP7_75t_R`` lockup latch goes at every change of branch or clock. The chain check is run
again after the tree is built. No chain ends on the first stage of a synchronizer. ``scan_en`` gets
its own buffer tree, and ``scan_out`` is tied low in the RTL until the chains are stitched.

With about 12,000 flops a chain is about 750 long, so lengths may differ by 7 at most, and one
shift takes about 7.5 us at 100 MHz.

Sizes and margins
-----------------

Flops and cells
~~~~~~~~~~~~~~~

Estimate before synthesis, at ``REPLAY_DEPTH`` = ``D``. Counts are rounded and are replaced by the
trial synthesis record.

.. list-table::
   :header-rows: 1
   :widths: 30 8 22 18 22

   * - Unit
     - Count
     - Flops each
     - Flops at D = 8
     - Cells at D = 8
   * - Micro-op queue
     - 1
     - 52
     - 52
     - 100
   * - Store data input register
     - 1
     - 257
     - 257
     - 300
   * - Sequencer, tag table, completion queue
     - 1
     - 650
     - 650
     - 2,100
   * - Address generator
     - 4
     - 100
     - 400
     - 2,000
   * - Replay queue
     - 4
     - 40 D + 20
     - 1,360
     - 2,800
   * - Store holding register
     - 4
     - 100
     - 400
     - 1,000
   * - Store image buffer
     - 4
     - 1,060
     - 4,240
     - 7,400
   * - Bank arbiter
     - 1
     - 100
     - 100
     - 1,500
   * - Request crossbar
     - 1
     - 0
     - 0
     - 2,000
   * - Bank with wrapper
     - 8
     - 190
     - 1,520
     - 5,100
   * - Response crossbar
     - 1
     - 620
     - 620
     - 3,700
   * - Return buffer with writeback register
     - 4
     - 215
     - 860
     - 2,500
   * - Line port
     - 1
     - 1,045
     - 1,045
     - 1,200
   * - Register port
     - 1
     - 360
     - 360
     - 1,100
   * - MBIST, TAP, synchronizers
     - 1
     - 125
     - 125
     - 400
   * - Total
     -
     -
     - about 12,000
     - about 33,000

Each step of ``REPLAY_DEPTH`` adds about 160 flops and 290 cells over the four lanes. Layout adds
about 8,500 cells (hold buffers, most of them on the macro inputs, repair buffers and the clock
tree), so the estimate comes to about 41,500 placed cells at depth 8 and 42,700 at depth 12. On
this estimate even depth 12 stays below 50,000, so the trial synthesis decides. The depth is set
after the trial synthesis and placement to come nearest 50,000 placed cells, and it is checked again
after the tree. The ceiling at sign-off is twice the estimate, because synthesis
settings alone move the count by half.

Area and outline
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Item
     - Value
   * - ``fakeram_256x64``, 16.72 x 42.00 um, 8 of them
     - 5,618 um2
   * - ``fakeregfile_64x64``, 8.36 x 28.00 um, 4 of them
     - 936 um2
   * - Macro area
     - 6,554 um2
   * - Scan flops, 12,000 at 0.36 um2
     - about 4,400 um2
   * - Other cells, 29,500 at about 0.1 um2
     - about 2,900 um2
   * - Standard cells with 16% growth from the scan netlist to routing
     - about 8,500 um2
   * - Core at 53% utilization, (6,554 + 8,500) / 0.53
     - about 28,400 um2
   * - Core at 3:2, width x height
     - about 138 x 206 um
   * - Die with the core margin
     - about 140 x 210 um

The bank columns are 4 x 42 um plus three 4 um gaps, 180 um tall, which fits within the 190 um that
the 10 um edge channels leave. The return buffer column is 124 um tall. From west to east the die
holds the 10 um edge channel, the return buffer column (8.4 um), the middle field (about 54 um), the
western bank column (16.7 um), the shared channel (20 um), the eastern bank column (16.7 um) and the
10 um edge channel, with the halos between them. The middle field holds about 4,700 um2 of cells in
about 10,300 um2.

The outline was fixed at RTL freeze from the placed design at ``REPLAY_DEPTH`` 12, whose cells and
taps take 7,444 um2. With the macros they fill 53.2% of the core below.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Item
     - Value
   * - Die, width x height
     - 136.08 x 204.12 um (3:2), 27,776.7 um2
   * - Core, 2.16 um inside the die
     - 131.76 x 199.80 um, 26,325.6 um2
   * - Utilization at placement
     - 53.2%

The die width is a multiple of 0.54 um, so that its height, 1.5 times the width, is a whole number of
0.27 um rows.

Spare cells
~~~~~~~~~~~

The slice carries about 1% of its placed cells as spares, so that a late functional fix can be made in
the metal layers alone. They are added after the timing-driven global placement and legalized with
the rest, in clusters spread over the placed cells of each main unit. Every spare is an RVT cell, as
most of the logic is, so the SLVT share is unchanged. ASAP7 has no two-input mux, so a mux spare is
an ``AO22x1`` with an ``INVx1`` for the select, placed side by side.

.. list-table::
   :header-rows: 1
   :widths: 16 26 14 16 12 16

   * - Kind
     - Cell
     - Large unit
     - Bank or return buffer
     - Total
     - Area (um2)
   * - Flop
     - ``DFFHQNx1_ASAP7_75t_R``
     - 4
     - 2
     - 64
     - 18.7
   * - NAND2
     - ``NAND2x1_ASAP7_75t_R``
     - 4
     - 2
     - 64
     - 5.6
   * - NOR2
     - ``NOR2x1_ASAP7_75t_R``
     - 4
     - 2
     - 64
     - 5.6
   * - Inverter
     - ``INVx1_ASAP7_75t_R``
     - 4
     - 2
     - 64
     - 2.8
   * - AO21
     - ``AO21x1_ASAP7_75t_R``
     - 3
     - 1
     - 42
     - 3.7
   * - AO22
     - ``AO22x1_ASAP7_75t_R``
     - 3
     - 1
     - 42
     - 5.5
   * - Mux (pair)
     - ``AO22x1`` and ``INVx1``
     - 2
     - 1
     - 32 (64 cells)
     - 5.6
   * - Buffer
     - ``BUFx2_ASAP7_75t_R``
     - 2
     - 2
     - 44
     - 3.2
   * - Spare cells
     -
     - 28
     - 14
     - 448
     - 50.7
   * - Tie cells
     - ``TIELOx1_ASAP7_75t_R``
     - 4
     - 2
     - 64
     - 2.8

The ten large units are the four lanes, the arbiter, the request and response crossbars, the sequencer
with the micro-op queue, the line port, and the register port with the TAP and MBIST controller. The
eight banks and four return buffers are the twelve small ones, each with a few hundred cells at most.
Each cluster of about seven spares shares one tie cell, so a large unit has four clusters and a small
one two. The 448 spares are 0.91% of the 49,170 placed cells of the final layout, run ``final-13``
(512 cells and 1.04% with the tie cells), and their 53.5 um2 with the ties take 0.2 points of the
utilization at placement.

ECO 1
~~~~~

Release 1.2 is release 1.1 with ECO 1 made in the metal layers: ``CONTROL.serialize`` and IDCODE
version 1. The RTL and testbench changes are patches (``eco/``), applied to copies in the build
folder, and the ECO is a script on the routed database (``flow/eco1.tcl``). No cell is added,
removed, moved or resized. Ten spares are reconnected, and the spare flop keeps its name
(``spare_regport_dff_2``), since the equivalence check pairs it with ``u_regport.cfg_serialize``
without a rename.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Spare cell
     - Region
     - Use
   * - ``spare_regport_dff_2``
     - register port
     - ``cfg_serialize`` register, on the clock leaf of ``cfg_hash``
   * - ``spare_regport_nor2_2``
     - register port
     - written bit, forced low in reset
   * - ``spare_regport_ao22_0``
     - register port
     - next state, selected by the ``CONTROL`` write
   * - ``spare_regport_mux_0_ao22``, ``spare_regport_mux_0_inv``
     - register port
     - scan mux, so that the register sits in chain 0 after ``command_data[0]``
   * - ``spare_regport_inv_2``
     - register port
     - true output of the register
   * - ``spare_regport_ao21_0``
     - register port
     - ``CONTROL`` read bit 1
   * - ``spare_regport_ao21_1``
     - register port (TAP)
     - IDCODE bit 28 captures 1
   * - ``spare_sequencer_nand2_2``
     - sequencer
     - slice busy or ready given in the cycle before
   * - ``spare_sequencer_ao21_2``
     - sequencer
     - holds the ready register's input low while serialized and busy

The register port region keeps 22 of its 30 spare cells, and the sequencer region 28 of 30. Every
other region keeps all of its spares, so 438 of the 448 remain for later changes (a mux pair counts
as two cells), and every tie cell stays in place. Chain 0 grows from 672 to 673 flops, so the chains stay at 672 to 673.

ECO 2
~~~~~

Releases 1.3, 2.1 and 3.1 are releases 1.2, 2.0 and 3.0 with ECO 2 made in the metal layers: the
register port's handshake stays in its acknowledge state through ``rst`` while the synchronized
request is high (see `Resets`_), and the TAP captures busy only while the synchronized done is low
(see `MBIST and TAP`_). The store order check's count also widens, which changes no cell. The RTL
change is a patch on ECO 1's (``mends/``), and the ECO is one script for the three layouts
(``flow/eco2.tcl``). No cell is added, removed, moved or resized, no register is added, and the
IDCODE stays ``0x10051001``. Each layout gives four spares of its register port region:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Spare cell
     - Use
   * - NOR2
     - ``state == ACK`` from the two state registers' QN outputs
   * - AO21
     - ``rst_n | (state == ACK) & request_sync``, the inverse of the gated reset, into each gate of
       ``state``, ``ack`` and ``idle_count``'s next state that read ``rst_n``
   * - INV
     - the gated reset, into each such gate that read ``rst``
   * - NOR2
     - ``busy_sync & ~done_sync`` from the busy synchronizer's QN and the synchronized done, into
       the capture gate of ``data_shift[2]``

In release 1.3 the register port region has then given twelve spares (ECO 1's eight and these
four); in releases 2.1 and 3.1, whose layouts ECO 1 did not touch, these four.

Pins per edge
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 40 10 12 12 12

   * - Edge
     - Interfaces
     - Pins
     - Length
     - Pitch
     - Tracks a pin
   * - West
     - Micro-op (137), writeback (320), store data (258)
     - 715
     - 210 um
     - 0.29 um
     - 6.1 on M4
   * - East
     - Refill (522), evict (523)
     - 1,045
     - 210 um
     - 0.20 um
     - 4.2 on M4
   * - South
     - Register port (73), TAP (5), scan (34)
     - 112
     - 140 um
     - 1.25 um
     - 26 on M5
   * - Southwest corner
     - ``clk``, ``rst_n``
     - 2
     -
     -
     -

Pitch is the edge length over the pin count. The west and east pins use horizontal layers (M4 at
0.048 um, M6 at 0.064 um) and the south pins vertical ones (M5, M7), so every edge has room to spare
and pins can be placed opposite the registers they feed.

Each input's first cell, the port buffer, stands at its pin, and repair leaves the net between them
alone. The timing model that the top reads takes a port as an ideal ramp into a lumped pin load, so
a long wire between a pin and its first cell would be timed in the block and not in the model. With
the buffers where the placer put them, up to 80 um in, three ``scan_in`` ports were up to 3 ps off
in the model.

Stage timing
~~~~~~~~~~~~

The clock period is 1,066.7 ps. A scan flop (``SDFHx1`` at SS, RVT) has about 80 ps from clock to
output and 42 ps of setup, and the macros have 218 ps from clock to output and 50 ps of setup, each
plus the 10% derate. A NAND2 at fanout 2 takes 25 to 31 ps at SS before wires, and about 40 ps a
gate level is planned with wires.

.. list-table::
   :header-rows: 1
   :widths: 26 34 20 20

   * - Path
     - Stages
     - Fixed costs
     - Left for logic and wire
   * - Flop to flop
     - 1 decode, 2 address, 3 arbitration, 6 rotation
     - 28 + 80 + 42 ps
     - 917 ps, about 870 after OCV
   * - Flop to macro
     - 4 SRAM access, 7 return buffer write
     - 28 + 80 + 55 ps
     - 904 ps, less the hold buffers
   * - Macro to flop
     - 5 response crossbar, drain read, RMW merge, BIST compare
     - 28 + 240 + 42 ps
     - 757 ps, about 720 after OCV

A flop-to-flop stage thus holds about 20 gate levels, and the RTL aims at 16 to 18 to leave room for
wire and repair. Stage 3 is the tightest, since it is a loop and its request select has to reach the
bank input registers in the shared channel. Stage 5 carries the macro output across a bank column to
the middle. If either misses after placement, edge 8 is spent on a bank output register.

Hold margins
~~~~~~~~~~~~

Hold is checked at FF with 8 ps of uncertainty, and the block keeps at least 5 ps more at sign-off
in every mode, because flat timing at the cluster top reads hold inside a block 4 to 6 ps worse than
the block alone. The post-tree repair aims at 15 ps on placement estimates with the flow's merged
constraints. The ECO stage times all five modes on the extracted wires and repairs every end under
12 ps, since sign-off read 1.4 to 3.1 ps less than that stage on the same wires (run ``final-12``).
That leaves about 9 ps at sign-off, and the run gave +10.4 ps.

Port budgets
~~~~~~~~~~~~

Port budgets count from the mean clock arrival at the registers. Every data port of the ``clk``
domain has a register with no logic between it and the pin, except the ``port_enable`` gate on
readies and valids. Data inputs are
driven by ``BUFx2_ASAP7_75t_R``, clocks by ``BUFx4_ASAP7_75t_R``, and outputs drive 10 fF.

.. list-table::
   :header-rows: 1
   :widths: 26 14 14 23 23

   * - Ports
     - Input delay
     - Output delay
     - Left inside, input
     - Left inside, output
   * - ``uop_*``
     - 375 ps
     - 375 ps
     - 622 ps
     - 584 ps
   * - ``wb_*``, ``st_*``
     - 420 ps
     - 420 ps
     - 577 ps
     - 539 ps
   * - ``rf_*``, ``ev_*``
     - 470 ps
     - 470 ps
     - 527 ps
     - 489 ps
   * - ``rp_*`` (40% of 10 ns)
     - 4.0 ns
     - 4.0 ns
     - 5.93 ns
     - 5.89 ns
   * - ``tms``, ``tdi``, ``tdo``, ``tdo_en`` (40% of 40 ns)
     - 16 ns
     - 16 ns
     - 23.9 ns
     - 3.89 ns from the falling edge
   * - ``scan_*`` in shift (40% of 10 ns)
     - 4.0 ns
     - 4.0 ns
     - 5.93 ns
     - 5.89 ns

The inside figures are the period less the port delay, the setup uncertainty, and the setup or clock
to output of the port register.

IR drop
~~~~~~~

The limit is 3% of the supply at 1.25 times the peak power. The static drop is linear in power, so
the limit at the peak workload is 3% / 1.25 = 2.4%, which is 16.8 mV at the typical 0.7 V, on each
rail. The budget below takes the peak power of the release 1.0 sign-off run with 10% added, and
shares the drop out between the layers of the grid. Sheet resistances are those of the sign-off
analysis (0.401 ohm per square on M8 and M9, 6.3 ohm a V8 or V9 cut, 8.2 ohm a V6 or V7 cut and
11.8 ohm a V5 cut).

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Value
   * - Peak power (release 1.0 sign-off power run, SRAM power as specified)
     - 44.5 mW
   * - Design power, 10% added
     - 49 mW
   * - Current a rail at 0.7 V
     - 70 mA
   * - Bumps a rail
     - 6
   * - Current a bump
     - 11.7 mA
   * - Drop allowed from the pad through the M8 and M9 mesh
     - 8 mV
   * - Drop allowed through the M5 to M8 via stacks and the M5 and M6 straps
     - 4 mV
   * - Drop allowed in the M1 and M2 rails and the via stacks down to them
     - 1.5 mV
   * - Margin for uneven activity
     - 3.3 mV

The M8 and M9 mesh acts as a sheet. One rail's M8 (2.0 um every 10.8 um) gives
0.401 x 10.8 / 2.0 = 2.2 ohm per square across the block, and one rail's M9 (46 um of the 131.76 um
core) gives 0.401 x 131.76 / 46 = 1.15 ohm per square along it. With the checkerboard, each bump
feeds a tile of 4,390 um2, about a circle of 37 um radius, from a pad about 8 um in radius. A
uniformly loaded sheet drops I x R / (2 pi) x (ln(37 / 8) - 1/2) across such a tile, which is
3.1 mV at 11.7 mA and the mean sheet of 1.6 ohm per square. Tiles at the die's edges are longer
than they are wide, and twice that is still well inside the 8 mV share.

The row pattern sizes M9. If the top alternates the rails by rows, the rail with rows at y = 25 and
125 um has 77 um of core above its last row, and the current of that strip (27 mA) climbs the M9
straps. Fed from one end, the drop at the far end is I x (0.401 / W) x 77 um / 2, which stays within
8 mV for W of 52 um or more. The widest M9 that leaves both rails under every pad gives 46 um, so
the row pattern takes about 9 mV in the mesh and sits close to the limit. The checkerboard is the
pattern that the block is built for.

The via stacks join M5 to M8 where the straps of a rail cross, about 24 x 18 = 440 stacks a rail.
Each level has two cuts, to keep the stacks' M6 and M7 pads to a few signal tracks, which makes a
stack 14 ohm. At the mean current of 0.16 mA a stack drops 2.2 mV, so the 4 mV share allows 1.8
times the mean current under the SRAMs and the densest logic. The rails and the stacks down to them
carry only the current of one row over 5.4 um and take a fraction of a millivolt.

The layout of run ``final-13`` dropped at most 11.6 mV (1.65%, VSS) at 45.0 mW with either
checkerboard assignment and 11.4 mV with the row pattern, within the 13.5 mV that the three shares
add up to before the margin.

Verification
------------

The self-checking testbench is written from the documents and checks every run against a
transaction-level reference model.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Run
     - What it shows
   * - workload
     - Back-to-back conflict-free four-field loads give ``FIGURE elements_per_cycle`` over a steady
       window, exactly 4.0, and a one-cycle bubble between micro-ops lowers it. A second phase
       alternates loads on all four lanes with refills and bounds the power window. Eight-field
       64-bit stores and four-field 8-bit stores print their store rates.
   * - latency
     - One-element loads on an idle slice and back to back print ``FIGURE load_latency_cycles``,
       which must be at most 8. Only conflict-free runs print it.
   * - random (two seeds)
     - Mixed loads and stores of every shape, conflicting strides, full replay queues, all 16 tags,
       refills and evicts, and back-pressure on every port.
   * - review
     - The failing cases of the design review and every counterexample of the protocol models, each
       as a directed case, with refills and evicts swept over the cycles around acceptance.
   * - regport
     - Both hash modes under traffic, the age limit, the counters, a ``CONTROL`` write under traffic,
       ``rp_rst_n`` in mid-traffic with an access in the first cycle after it, back-to-back accesses,
       and counters cleared after they have counted.
   * - mbist
     - IDCODE, an MBIST run through the TAP, a start in mid-traffic, a start across ``rst_n``, and a
       TAP reset from the middle of a shift. Prints ``FIGURE mbist_cycles``.
   * - mbist_fault (three runs)
     - A stuck bit planted in one bank, in one return buffer, or in all twelve macros is reported
       with exactly those fail bits. The return-buffer fault is intermittent, so a second run must
       pass, which shows that a start clears the sticky fail bits.
   * - reset
     - Each reset alone in mid-traffic, an access in the first cycle after each reset ends, and no
       ready high while its logic is in reset.

The RTL carries assertions for the per-bank store commit order, the two-edge drain, the start within
two cycles of acceptance, and the closed ports during reset.

Model checking
--------------

Two Murphi models check the ordering and replay rules, and ``make model`` runs both (the checker is
the Debian package rumur, its C output compiled with ``-O2 -mcx16``). The arbitration model treats
lanes, arbiter, banks, return buffers and the line port as state machines that exchange messages in
any order, and a message that a receiver's state does not expect is an error. The pipeline model
steps the request pipeline cycle by cycle with the replay queues, holding registers, image buffers,
the reserved write cycle, the tag ring and the completion queue.

.. list-table::
   :header-rows: 1

   * - Model
     - Size
     - States
     - Time
   * - Arbitration
     - 2 lanes, 2 banks, 2 rows, 2-byte words, 1 or 2 fields, 3 micro-ops per run, 2 tags
     - 6,163,004
     - about 80 s
   * - Pipeline
     - 2 lanes, 2 banks, 2 rows, 1 to 3 fields, vl 1 or 2, any base and stride, 3 tags, replay depth 2
     - 2,093,390
     - about 60 s

Data is tracked as the age of the store that last wrote each byte and of the youngest load that read
it, so the models check that a load sees exactly the stores older than it without holding values.
They also check that no element is dropped or duplicated, that each bank commits stores in age
order, that loads and stores never meet at the banks, that writebacks leave in acceptance order, and
that nothing deadlocks or livelocks, refill and evict included. Each property was seen to fail on a
deliberately broken copy of a model.

The models leave out latency and throughput, the byte rotation and beat counts, the bank hash,
resets, the register port and MBIST, which the testbench covers. The fixed stages from grant to
return buffer are collapsed into the grant, because they hold no state that the protocol reads. The
pipeline model allows one line transfer between two accepted micro-ops (without that limit the
states grow fiftyfold), and the arbitration model uses a fixed set of base and stride shapes.

The models settled these rules, which the RTL follows:

#. A store micro-op starts only when every lane, not only the lanes it uses, is free of loads.
#. Micro-ops and second passes start strictly in acceptance order. A younger micro-op never starts
   ahead of an older one that waits for images, lanes or a drain.
#. Store image entries are reserved at acceptance, and an evict is not taken while any store is
   outstanding, even one still waiting for its images. A line port that took the evict and waited
   for the stores itself would deadlock the slice.
#. While a refill or evict waits in the line port, no lane request is granted, merges included. With
   only "the line port wins after a reserved write", a stream of byte stores holds a transfer off for
   ever, because each new partial write reserves the next cycle of its bank.
#. When the last field of a store element is granted, every holding register loads the next element
   in the same edge and presents it every cycle until granted. If one lane presented a field a cycle
   late, an older field could merge into a younger field's reserved write and break the age order.
#. Per bank, the oldest request picks the row and every request to that row is granted with it. In
   a reserved write cycle a bank takes only stores to the reserved row, laid after the reserved ones.
#. The replay head's age counter counts cycles at the head without a grant and restarts when a new
   entry reaches the head.
#. A micro-op's table entry is freed only after every lane has seen the grant of its last element.

Each counterexample of a broken copy is a directed case of the testbench ``review`` run.

The 1066.7 MHz grade
--------------------

A second grade of the same slice runs ``clk`` at 1066.7 MHz (0.9375 ns), one eighth of the
LPDDR5X-8533 rate of a faster cluster. The cluster's 64 slices are this block with the same logic,
outline, pins and bumps, so that the cluster's floorplan takes either grade unchanged. Nothing of
the 937.5 MHz grade changes: release 1.2 stays that grade, built and signed off from the same
repository. The grade's configuration is ``signoff/vlsu_1067.toml`` with its limits
``signoff/vlsu_1067.limits.toml``, its constraints are ``constraints/1067/``, and its layout
settings ``flow/config_1067.mk``.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Item
     - The 1066.7 MHz grade
   * - Logic
     - Release 1.2's, unchanged: ``rtl/`` with ECO 1's patch (``CONTROL.serialize``, IDCODE
       ``0x10051001``), judged by release 1.2's bench (``tb/`` with ECO 1's bench patch and runs).
       The grade is closed by implementation alone: floorplan and placement, the synthesized
       structure, the clock tree and the Vt mix.
   * - Clocks
     - ``clk`` at 0.9375 ns in ``func``, ``mbist``, ``tap`` and ``capture``; scan shift at 100 MHz on
       ``clk``; ``rp_clk`` 100 MHz and ``tck`` 25 MHz, both asynchronous to ``clk``. Uncertainty 28 ps
       for setup and 8 ps for hold. Setup at SS (0.63 V, 100 C) with 5% OCV; hold at SS and FF, with
       at least 5 ps at FF in every mode.
   * - Port budgets
     - Unchanged: micro-op 375 ps, writeback and store data 420 ps, refill and evict 470 ps, register
       port 40% of its period. The cluster outside keeps its timing, so the slice takes the whole cut
       of the period (refill has 467.5 ps inside instead of 596.7 ps).
   * - Clock tree
     - Insertion at most 350 ps and skew at most 80 ps over all ``clk`` sinks in every mode.
   * - Vt
     - SLVT at most 28% of the cells.
   * - Drop
     - Static drop at most 2.4% a rail at the peak window, on the shared 50 um bump array with both
       checkerboard assignments and the row pattern, with the SRAMs at 2.85 mW a bank and 1.71 mW a
       return buffer (2.5 and 1.5 mW scaled by the clock).
   * - Performance
     - 4 elements a cycle on conflict-free strides and a load latency of at most 8 cycles, both with
       ``serialize`` at 0.
   * - Abstract
     - Outline 136.08 x 204.12 um; release 1.2's pins (shapes, layers, edges and the order of
       ``doc/pin_order.csv``) and M8/M9 grid, so that the grade's LEF differs from release 1.2's
       only in its obstructions.
   * - Test
     - 16 placement-ordered chains within 1% of each other, with lockup latches wherever a chain
       crosses tree branches or clocks. MBIST at 1066.7 MHz, started and read through the TAP,
       passing on the final netlist in under 40,000 cycles. Each grade has its own scan patterns,
       since its chains follow its placement, and its own at-speed frequency. The IDCODE names the
       logic revision that both grades share; the cluster's own identification names the grade.
   * - Spares
     - Spare cells as in release 1.1, for the grade's own metal ECOs.

The narrow outline
------------------

A derivative of the 937.5 MHz grade fits a second cluster floorplan, which stacks the slices in a
column beside each register file and so needs the slice narrow and tall: a 1:2 rectangle at the same
53% utilization. It is release 1.2's logic on a new outline, floorplan, pin placement, power grid,
tree and scan order. Nothing of the released grades changes: release 1.2 (937.5 MHz) and release 2.0
(1066.7 MHz) stay as they are, built and signed off from the same repository. The derivative's
configuration is ``signoff/vlsu_narrow.toml`` with its limits ``signoff/vlsu_narrow.limits.toml``,
its constraints are those of the 937.5 MHz grade (``constraints/``), and its layout settings
``flow/config_narrow.mk``. Its plan is ``doc/plan_narrow.rst``.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Item
     - The narrow outline
   * - Logic and bench
     - Release 1.2's, unchanged: ``rtl/`` with ECO 1's patch (``CONTROL.serialize``, IDCODE
       ``0x10051001``), judged by release 1.2's bench (``tb/`` with ECO 1's bench patch and runs).
       No logic patch.
   * - Clocks and modes
     - The 937.5 MHz grade's: ``clk`` at 1.0667 ns in ``func``, ``mbist``, ``tap`` and ``capture``;
       scan shift at 100 MHz on ``clk``; ``rp_clk`` 100 MHz and ``tck`` 25 MHz, asynchronous to
       ``clk``. Uncertainty 28 ps for setup and 8 ps for hold. Setup at SS (0.63 V, 100 C) with 5%
       OCV; hold at SS and FF, with at least 5 ps at FF in every mode.
   * - Port budgets
     - Micro-op 375 ps, writeback and store data 420 ps, refill and evict 470 ps, register port 40%
       of its period.
   * - Outline
     - 117.99 x 235.98 um, 437 and 874 times the 0.27 um row height (2,185 sites wide), 27,843 um2.
       The sign-off goals hold the die's area, width and height to 0.01 um.
   * - Stacking
     - The slices stack on a 250 um pitch, five bump pitches, so that every slice meets the bump
       array at the same offset in its own frame, and the 14 um channel under each slice carries the
       cluster's wiring to its south pins. Both are requirements on the top.
   * - Edges and pins
     - The same ports and interfaces per edge: west, issue and register file; east, cache
       controller; south, register port, TAP and scan; ``clk`` at the southwest corner. Every pin
       keeps its edge, its place in the order along that edge and its layer as release 1.2's
       ``doc/pin_order.csv`` lists them; only the positions spread over the new edges. The
       derivative's own pin order file is ``doc/pin_order_narrow.csv``.
   * - Clock tree
     - Insertion at most 350 ps and skew at most 80 ps over all ``clk`` sinks in every mode, from the
       southwest corner to a far corner about 354 um away along the axes.
   * - Vt
     - SLVT at most 28% of the cells.
   * - Drop
     - Static drop at most 2.4% a rail at the peak window, with the SRAMs at 2.5 mW a bank and 1.5 mW
       a return buffer, on the 50 um bump array with its checkerboard. The array stands at (9, 18) um
       modulo 50 in the block's frame, unmirrored, which the top must keep: three bump columns (x =
       9, 59 and 109 um) and five rows (y = 18, 68, 118, 168 and 218 um), 15 sites. The worse
       checkerboard at that offset is signed off; the other checkerboard, the row pattern and the
       vertical offset with the fewest bump rows (four rows, at (9, 36) um) are analysed and
       recorded.
   * - Performance
     - 4 elements a cycle on conflict-free strides and a load latency of at most 8 cycles, both with
       ``serialize`` at 0.
   * - Test
     - 16 placement-ordered chains within 1% of each other, with lockup latches wherever a chain
       crosses tree branches or clocks. MBIST at 937.5 MHz, started and read through the TAP,
       passing on the final netlist in under 40,000 cycles. The derivative has its own scan
       patterns, since its chains follow its placement.
   * - Spares
     - Spare cells as in release 1.1, for the derivative's own metal ECOs.
   * - Views
     - Its own LEF abstract, timing models at SS and FF, netlist, SPEF, SDC per mode, pin order file
       and chain report, built by ``make narrow-handoff``.

The outline follows from release 1.1's utilization rule. Release 1.1's placed cells and taps take
7,444 um2 and the macros 6,554 um2, so a core at 53% holds 26,411 um2. A die twice as tall as wide,
with the core 2.16 um inside it, is then 118.16 um wide. Of the two widths beside it on the row
grid, 118.26 um (438 rows) fills its core to 52.9%, below the rule, and 117.99 um (437 rows) to
53.2%, as release 1.1's core is. The outline is therefore 117.99 x 235.98 um, with a core of 113.67 x
231.66 um.

At the old bump offset, (25, 25) um, the narrow die would hold only two bump columns, at x = 25 and
75 um, and the outer bank column would end about 33 um beyond the last one. At (9, 18) um the array
is centred on the die: the outer columns' pads reach 1 um past the west and east edges, and the
pads there feed the block's M9 straps under them that lie inside the die. A slice abutted to the
one below would meet the array 14.02 um lower in each step up the column and lose a bump row every
few slices; the 250 um pitch keeps every slice at (9, 18).

The power revision
------------------

The cluster's power budget at peak is short, and the 937.5 MHz slice is asked for 2.3 mW back at
the same workload in the same footprint. The power revision is release 1.2 with less power: at most
42.67 mW at the bench's power window, against release 1.2's 44.978 mW. It is a drop-in replacement
for release 1.2, with the same function at every port cycle for cycle outside the cases that release
4.1 mends, the same outline, pins, grid, bumps and abstract, and the same clock arrival at the
registers. Nothing of the released designs
changes: releases 1.2, 2.0 and 3.0 stay as they are, built from the same repository. The revision's
RTL changes stand as a patch on release 1.2's RTL (``revision/rtl.patch``), its configuration is
``signoff/vlsu_power.toml`` with its limits ``signoff/vlsu_power.limits.toml``, its constraints are
those of the 937.5 MHz grade (``constraints/``), and its plan is ``doc/plan_power.rst``.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Item
     - The power revision
   * - Power
     - At most 42.67 mW at the bench's power window (release 1.2's 44.978 mW less 2.3 mW), as the
       sign-off power check measures it on the routed netlist with its parasitics, the SRAMs at
       2.5 mW a bank and 1.5 mW a return buffer.
   * - Function and bench
     - Release 1.2's at every port in every mode, cycle for cycle, judged by release 1.2's bench
       (``tb/`` with ECO 1's bench patch and runs), except where release 4.1 mends release 1.2 (see
       below) and for ``wb_data`` before the first macro read after power-up, which is undefined,
       with ``wb_valid`` low. Release 4.1's bench adds the mends' tests to two of those runs
       (``revision/bench.json``). Every bench figure of release 1.2's runs equals release 1.2's:
       4,964 cycles, load latency 7, 4 elements a cycle and the others of ``runs/signoff.csv``. The
       IDCODE stays ``0x10051001``; the cluster's own identification names the revision.
   * - RTL changes
     - Only for power, each with its reason from the budget of ``doc/plan_power.rst``: enables
       that follow the valid bits or the state where a register group loaded without need, and
       inputs of the SRAMs and of wide logic held while unused. Each change has an assertion, run
       by the bench, that a register it no longer loads is not read before its next load.
   * - Mends (release 4.1)
     - A register access that the ``clk`` side has acknowledged rides through a ``clk`` reset (see
       `Resets`_). The TAP reads MBIST busy only while the synchronized done is low (see `MBIST and
       TAP`_). The return buffer's check of ``wb_data`` starts at the first macro read after reset,
       and the store order check compares ages with a 32-bit count of store micro-ops that cannot wrap
       in a run, instead of an 8-bit count by the sign of the difference.
   * - Clock gates
     - Inferred by synthesis on every register group with an enable of at least four bits, with the
       RTL's gate cell. Each gate's test enable is ``scan_en``, so that every chain shifts; in
       capture the functional enable rules. Registers whose enable arrives too late for a gate keep
       their multiplexer.
   * - Clocks and modes
     - The 937.5 MHz grade's: ``clk`` at 1.0667 ns in ``func``, ``mbist``, ``tap`` and ``capture``;
       scan shift at 100 MHz on ``clk``; ``rp_clk`` 100 MHz and ``tck`` 25 MHz, asynchronous to
       ``clk``. Uncertainty 28 ps for setup and 8 ps for hold. Setup at SS (0.63 V, 100 C) with 5%
       OCV; hold at SS and FF, with at least 5 ps at FF in every mode, the gating checks included.
   * - Port budgets
     - Micro-op 375 ps, writeback and store data 420 ps, refill and evict 470 ps, register port 40%
       of its period.
   * - Clock tree
     - Insertion at most 350 ps and skew at most 80 ps over all ``clk`` sinks in every mode; port
       registers within 30 ps of the mean arrival. The mean arrival at the registers stays within
       5 ps of release 1.2's, 262.9 ps at SS and 154.2 ps at FF, in every mode, because the
       cluster balances its tree against it and counts every port budget from it.
   * - Footprint
     - Release 1.2's outline (136.08 x 204.12 um), pins (shapes, edges, order of
       ``doc/pin_order.csv``, layers), M8 and M9 grid with its vias, bump array and checkerboard, so
       that the LEF abstract equals release 1.2's.
   * - Vt
     - SLVT at most 28% of the cells.
   * - Drop
     - Static drop at most 2.4% a rail at the peak window at the revision's power, on release 1.2's
       bump array. The checkerboard signed off for release 1.2 is signed off; the other
       checkerboard and the row pattern are analysed and recorded.
   * - Test
     - 16 placement-ordered chains within 1% of each other, with a lockup latch wherever a chain
       crosses tree branches (gated ones included) or clocks. MBIST at 937.5 MHz, started and read
       through the TAP, passing on the final netlist in under 40,000 cycles.
   * - Spares
     - Spare cells as in release 1.1.
   * - Views
     - Its own timing models at SS and FF, netlist, SPEF, SDC per mode and GDS; its LEF abstract and
       pin order equal release 1.2's.
