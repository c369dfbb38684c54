Plan of the narrow outline
==========================

The derivative is specified in the specification, section "The narrow outline". This plan says how
it is laid out and judged. It was written after the floorplan stage of the trial (macros, pins and
grid placed, no cell placed) and before its first placement, and corrected after its review
(``doc/design_review.rst``, rows N5 to N9) before the first full layout.

What stays and what may change
------------------------------

Fixed, because the cluster's wiring must only stretch and its test program must take the slice:

- The logic: release 1.2's RTL (``rtl/`` with ``eco/rtl.patch``), synthesized as release 1.2's
  sign-off reference (``build/eco/synth/vlsu.v``), and the bench that judges it (``tb/`` with
  ``eco/tb.patch``, ``eco/bench.json``). No logic patch.
- The ports; every pin's edge, its place in the order along its edge and its layer, as release 1.2's
  ``doc/pin_order.csv`` lists them. The sign-off configuration freezes ``ports`` and ``pin_order``
  against release 1.2's routed DEF; the project's pin check (``scripts/check_pin_layers.py``) adds
  the name and layer of every pin, because ``pin_order`` compares only edge and order.
- The constraints of the 937.5 MHz grade (``constraints/``): period, uncertainty, corners, derates
  and port budgets.
- The outline, 117.99 x 235.98 um, held by the goals on die area, width and height.

Free: the floorplan and macro placement within the specification's rules, pin positions along each
edge, the power grid's straps, placement, the clock tree, the Vt mix within the 28% SLVT cap,
repair, and the spare cells' places. Synthesis of the unchanged RTL is free too (its options and
period), since sign-off proves any netlist equal to the RTL; the trial starts from release 1.2's
netlist.

Outline
-------

Release 1.1's placed design has 7,444 um2 of cells and taps and 6,554 um2 of macros; at 53% the
core holds 26,411 um2. With the core 2.16 um inside the die, as on release 1.1, a die twice as tall
as wide is then 118.16 um wide. The width and the height must both lie on the 0.27 um row grid. Of
the two widths beside 118.16 um, 438 rows (118.26 um) is the nearer but fills its core to 52.9%,
below the 53% rule; 437 rows, 117.99 x 235.98 um, keeps release 1.1's 53.2%. Its core, 113.67 x
231.66 um (2,105 sites by 858 rows), is filled to 53.2% by release 1.1's cells and macros. The die is
27,843 um2 against release 1.1's 27,776.6 um2. ``flow/config_narrow.mk`` sets the die and core.

Region budget
-------------

The data flow is release 1.1's, west to east: the west edge pins, the return buffers, the middle
(micro-op queue, sequencer, store image buffers, the four lanes, the arbiter, both crossbars and the
return buffer bookkeeping), the bank columns with the shared channel between them, and the east edge
pins. Across the narrow die, at release 1.1's macro rules (10 um edge channels, 2 um halos, the
shared channel 20 um between the halos) and with the return buffers where release 1.1 has them
(19.2 um from the west edge), the middle between the return buffer halo (x = 29.5 um) and the west
bank column's halo (x = 48.5 um) would be 19 um wide against release 1.1's 37 um.

The budget below counts cell area by region in release 1.1's placed design (``make
narrow-region-density``, which reads its ``3_place.def`` too) and row area by region in the narrow
floorplan, the rows that the tap stage leaves, both from ``scripts/region_density.py``. Regions come
from the macros: the west column up to the return buffers' halo, the middle up to the west bank
column's halo, the shared channel between the bank columns' halos, and the north field above the
bank columns' halo.

.. list-table::
   :header-rows: 1
   :widths: 22 16 16 16 16 14

   * - Region
     - Release 1.1 rows, um2
     - Release 1.1 cells, um2
     - Release 1.1 density
     - Narrow rows, um2
     - Release 1.1's cells there
   * - West column
     - 3,860
     - 1,713
     - 44%
     - 1,862
     - 92%
   * - Middle
     - 7,062
     - 3,967
     - 56%
     - 5,472
     - 72%
   * - Shared channel
     - 3,815
     - 1,794
     - 47%
     - 3,901
     - 46%
   * - North field
     - 930
     - 72
     - 8%
     - 3,478
     - 2%
   * - All regions
     - 16,075
     - 7,549
     - 47%
     - 15,211
     - 50%

The middle and the west column together carry 5,680 um2 of cells. At the placement density of
release 1.1 (0.62) that takes 9,160 um2 of rows, against 7,334 um2 in the narrow middle and west
column, so about 1,130 um2 of cells (20%) must go elsewhere. The middle's own cells alone would need
a middle 32.8 um wide at that density, and 37.5 um with the west column's overflow, as release
1.1's 37 um. Three decisions make room:

1. **Return buffers against the west edge channel.** The return buffer column stands at the 10 um
   west keep-out (x = 10.04 to 18.40 um), pins west as on release 1.1, which moves the middle's west
   edge from 29.5 to 20.4 um. The middle is then 28.1 um wide (20.40 to 48.49 um), which closes
   about half of the gap. The rows west of the return buffers are under 14 um
   and are dropped by the tap stage, so the writeback registers stand beside the buffers, in the
   rows between them (the west column's 1,862 um2) and at the middle's west edge.
2. **Banks packed from the south.** The bank rows stand at the smallest pitch that keeps the 2 um
   halos (47.52 um on the 2.16 um step), from the south keep-out: 10.80 to 195.36 um. That spans the
   height over which the refill and evict pins run once stretched (5.8 to 186.6 um, below), and it
   keeps the clock trunk short. It frees a north field of 36.5 um above the bank columns, 3,478 um2
   of rows across the die, next to the middle's north end. The middle and west column, together
   with the north field, hold 10,812 um2 of rows for 5,752 um2 of cells (53%).
3. **The shared channel keeps its specified width**, 20 um between the halos (20.05 um on the site
   grid), which holds release 1.1's 1,794 um2 at 46%.

The north field carries the rest. The unit that belongs there is the store image buffers (about
1,840 um2 of release 1.1's cells): they sit beside the top of the store data pins (111 to 212 um up
the west edge) and are not part of the arbitration loop, while the lanes' address generators and
replay queues, the arbiter and both crossbars must stay in the middle. No fence is set in the trial;
the trial records which units moved north, and a fence on the store image buffers is the first fix
if the loop's cells go there instead.

Macro placement
---------------

``flow/narrow_macro_place.tcl`` finds the macros by master and generate index and derives every
position from the die, the core, the site and the macro sizes:

- Banks: two columns of four, bank 2k in the west column (MY) and 2k+1 in the east column (R0), pins
  facing the shared channel. The east column stands against the 10 um east keep-out (x = 91.26 um),
  the west column a shared channel and two halos further west (x = 50.49 um). Rows at y = 10.80,
  58.32, 105.84 and 153.36 um.
- Return buffers: one column at x = 10.04 um, R0, each level with its bank row (y = 17.28, 64.80,
  112.32 and 159.84 um).
- All snapped to the sites in x and to a 2.16 um step in y, which lies on both the rows and the M4
  tracks, so the macros' M4 pins stay on track.

The floorplan check (``scripts/check_floorplan.py``) judges the narrow floorplan by the same rules
as release 1.1's, with the aspect ratio 2.

Pins
----

``flow/narrow_pins.tcl`` reads release 1.2's ``doc/pin_order.csv`` and places every signal pin on its
edge, in its order, on its layer. Each pin keeps its share of its edge's length measured on release
1.2's die: positions along the west and east edges are stretched by 235.98 / 204.12 = 1.1561, those
along the south edge shrunk by 117.99 / 136.08 = 0.8671. Each position is snapped to the nearest
track of the pin's layer, every pin lies beyond the one before it along its edge, and pins of one
layer stay two tracks apart, as on release 1.1. Pin shapes are the layer's width across and deep
enough for the layer's minimum area (M4 and M5 0.024 x 0.084 um, M6 0.032 x 0.069 um), as release
1.2's are. The script runs after the floorplan and again before the timing-driven global placement,
and stops if a pin has no room or a signal port is left unplaced. ``clk`` lands at x = 5.34 um on
the south edge.

By edge after stretching: west, micro-op pins over 5.8 to 230 um, writeback 16.7 to 188 um, store
data 111 to 212 um; east, evict 5.8 to 187 um and refill 104 to 186 um; south, register port 4.4 to
49.5 um, TAP 4.5 to 34.8 um and scan 5.7 to 89.6 um.

The derivative's own pin order file, ``doc/pin_order_narrow.csv``, is written from its final DEF.

Clock trunk and tree
--------------------

The trunk script of release 1.1 (``flow/clock_trunk.tcl``) already derives everything by query: it
starts beside the clock pin, ends at the centroid of the registers after placement, and places one
BUFx16f buffer for every 160 um of Manhattan length on M6 and M7 with a double-width rule. With the
banks packed from the south, the register centroid was expected near the die's middle height, about
45 um across and 110 um up, two buffers. The trial placed the store image buffers in the north field,
which raised the centroid to (47.8, 139.5) um, so the trunk took three buffers over 179 um. The tree below it is built as on release
1.1 (macro clock pins on the register tree, test clock muxes moved to their registers). The far
corner is 354 um from the pin along the axes against 340 um on release 1.1, whose insertion was
306.9 ps of the 350 ps cap and whose skew was 37.8 ps; the trial's tree shows the margin before any
change.

Bumps and grid
--------------

The bump array is placed at (9, 18) um modulo 50 in the block's frame: the array is centred on the
die in both axes (117.99 - 100 = 17.99 and 235.98 - 200 = 35.98 um left over), so three columns at
x = 9, 59 and 109 um and five rows at y = 18, 68, 118, 168 and 218 um hold 15 sites, against 12 on
release 1.1. The outer columns' 20 um pads reach 1 um past the die edges; only the straps under them
inside the die are fed. With the slices stacked on a 250 um pitch every slice meets the array at this
offset. Vertical offsets over 35.98 um would leave four rows (12 sites); of those, 36 um leaves the
most core beyond the last row (47.8 um above the row at 186 um), so the analysis takes (9, 36) um.
At (9, 18) the other checkerboard and the row pattern are analysed too (``make narrow-ir-patterns``).

The grid is release 1.1's (``flow/narrow_pdn.tcl``), with the M9 groups moved to the new bump
columns. M9 carries 2.96 um straps 4.16 um apart in groups VDD VDD VSS VSS, repeated every 50/3 um,
and every pad is centred between a group's second and third strap, so it lies over two straps of
each rail. The first group's first strap is centred 2.76 um from the die edge (0.60 um from the
core edge) and crosses the core edge. Without it a VDD pad at x = 9 um would feed one strap; with
it, and with the last VSS strap centred at 115.24 um, every pad of the three columns lies over two
full straps of its rail, all inside the die. M8 follows the rows of any offset, since every 20 um
pad row covers at least one strap of each rail (one of each rail every 10.8 um, in the gaps of the
M6 straps). The sign-off configuration's feed points come from the DEF by
``scripts/bump_sources.py --offset 9 18``.

Trial and judgement
-------------------

The trial (``make narrow-trial``) runs the floorplan above through placement, tree and global route,
with timing reported after global route and no gate. Before any fix it is recorded in
``runs/narrow.rst`` with:

- setup at SS with OCV and uncertainty in every mode, and the path groups within 10% of the period
  by cause (``make path-classes``), the arbitration loop and the 8-cycle load path among them;
- the density of each region (``make narrow-region-density``), the congestion map and overflow of
  global route, and the floorplan picture.

Ideas are judged at placement or global route from the paths and the congestion map. Detailed
routing starts only with no overflow and setup nearly met. Fixes go in this order: placement and
floorplan, then the synthesized structure, then the clock (useful skew only where a report shows it
pays, skew cap kept), then Vt. Hold is repaired in every mode at SS and FF on the extracted wires by
release 1.1's ECO stage, with setup kept met.

Sign-off and checks
-------------------

``signoff/vlsu_narrow.toml`` includes the locked limits, freezes ``ports`` and ``pin_order`` against
release 1.2's routed DEF, and holds the feed points of the signed-off checkerboard. The project's own
checks run on the derivative's layout: insertion and skew in every mode, SLVT share, outline and
utilization (``check_floorplan.py --aspect 2``), chains, scan shift through every chain, reset from
the four start states, MBIST at 937.5 MHz with a planted fault, and the pin check, which CI also runs
on the placed design together with its bad input (one pin moved to another layer).
