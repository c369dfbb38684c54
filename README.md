# VLSU bank slice

The vector segment load/store bank slice (`vlsu`) executes segment loads and stores for one vector
core. It splits each micro-op into one element stream per field, runs four field lanes with strided
address generators and load replay queues against a 16 KB array of eight single-port SRAM banks,
gathers load elements into 256-bit register images in four return-buffer macros, and writes them
back to the register file. Store images arrive from the register file, and the cache controller
refills and evicts whole 64-byte lines. The block is one flat level in ASAP7 at 937.5 MHz, with full
scan in 16 chains, March C- MBIST of all 12 macros through an IEEE 1149.1 TAP, and five timing modes
(`func`, `mbist`, `tap`, `shift`, `capture`).

<img src="doc/images/vlsu_floorplan.png" alt="Floorplan of the slice: macros, unit regions, clock trunk and pin sides" width="640">

Floorplan of the routed layout (run `final-13`, release 1.1, unchanged by release 1.2's metal-only
ECO), 136.08 x 204.12 um, with the routing
hidden: the eight banks in two mirrored columns on the east around their shared channel, the four
return buffers on the west, the lanes, arbiter and crossbars between them, the register port and
TAP in the south, and the clock trunk from the `clk` pin at the southwest corner.
`make flow-floorplan-picture` draws it from the final DEF. The routed picture is in the run record,
[runs/release-1.1.rst](runs/release-1.1.rst).

**Status: releases 1.3, 2.1 and 3.1 (commit 78ea83c): releases 1.2, 2.0 and 3.0 with three RTL faults
mended in metal (ECO 2), each signed off.** ECO 2 makes the register port's handshake ride through
an `rst_n` reset and captures MBIST busy only under a low synchronized done, on four spare cells of
each layout; the store order check counts without wrapping ([Releases 1.3, 2.1 and
3.1](#releases-13-21-and-31-eco-2)). Their release build, run `release-mended` (`make
release-mended SIGNOFF_CORES=4` in a clean clone of commit 78ea83c with an empty build folder),
rebuilt the layouts of releases 1.1, 1.2, 2.0 and 3.0 byte for byte (9acec364, fb8c8840, 95a25bbb,
b50ff167), made ECO 2 on the last three (routed DEFs d55a482c, 4fdc9b58 and cfe01416, equal to the
working checkout's run `mended-1`), and ran the three release runs side by side: `signoff run
signoff/vlsu_eco2.toml --release`, `vlsu_1067_eco2.toml` and `vlsu_narrow_eco2.toml` each ended in
**SIGNOFF PASS** (29 checks, the record compared 27 of 27, `signoff/pending` empty), with no cell
added, removed, moved or resized, the base layers, pins, outline and M8 and M9 grid of the start
layout unchanged, setup at SS +26.4, +29.8 and +36.1 ps and hold at FF +10.0, +12.8 and +10.7 ps.
Own checks passed 9 of 9 on each, the TAP bench passed beside each, the timing models 7,058 of 7,058
at SS and FF, the abstracts and pin order equal those of the start layouts, 12 masks change, and
`regport_reset`, `store_age` and the TAP bench pass on the mended sources and fail on release
1.2's.
The build took 125 minutes ([runs/eco-2.rst](runs/eco-2.rst); excerpts in
[runs/excerpts/](runs/excerpts/), `release-mended-*.txt`).

CI (`.ci/run`) passed all 18 steps, the mended releases' configurations and tests among them, in a
fresh clone of commit 8de4382 with an empty home folder and no other environment than `PATH`, in
1,243 s of steps. Commits after 78ea83c change only documents, run records and the excerpt script.

**Release 4.1 (commit 5fadaa9): the power revision with four RTL faults mended, signed off.**
Release 4.0's revision with the register port's handshake riding through an `rst_n` reset, MBIST
busy read only under a low synchronized done, and two assertions that fired on legal input made
sound ([Release 4.1](#release-41-the-mended-power-revision)). Its release build, run `release-4.1`
(`make release-4.1 SIGNOFF_CORES=8` in a clean clone of commit 5fadaa9 with an empty build folder),
rebuilt release 1.1 and 1.2 byte for byte (9acec364, fb8c8840) and laid the revision out (routed DEF
af7f9242, equal to the working checkout's run `power-3`). `make power-signoff` ended in **SIGNOFF
PASS** (28 checks, the record written, own checks 9 of 9), and the release run, `signoff run
signoff/vlsu_power.toml --release`, in **SIGNOFF PASS** (29 checks, the record compared 27 of 27,
`signoff/pending` empty), with **39.48 mW** at the power window against the 42.67 mW target, setup
+44.8 ps at SS, hold +14.7 ps at FF, both timing models 7,058 of 7,058, the abstract and pin order
equal to release 1.2's, lockstep 12 of 12 and the mends' tests passing, each failing on release
4.0's RTL ([runs/power.rst](runs/power.rst), run `power-3`). Releases 1.3, 2.1 and 3.1 mend three
of the faults in release 1.2's logic; releases 1.2, 2.0 and 3.0 as first released keep them
([Open](#open)).

Release 4.1's CI passed all 16 steps in a fresh clone of commit c64898b, in 1,203 s of steps.

The specification is the section "The power revision" of [doc/specification.rst](doc/specification.rst),
the plan [doc/plan_power.rst](doc/plan_power.rst), the integration notes the section "The power
revision" of [doc/integration.rst](doc/integration.rst), the RTL changes and mends
[revision/README.rst](revision/README.rst), and `make power-final`, `make power-signoff`, `make
power-handoff`, `make power-ir-patterns`, `make mend-tests` and `make mend-tests-bad-input`
(tools/vlsu_power.mk, tools/mends.mk) build and check it. The figures in this README come from the
runs each names.

**Release 4.0 (commit 63722f4): the power revision signed off beside release 1.2**, run `power-2`,
as described in [Release 4.0](#release-40-the-power-revision); superseded by release 4.1.

**Release 3.0 (commit ad21336): the narrow outline signed off beside release 1.2 and 2.0.**
The narrow outline lays out release 1.2's logic at 937.5 MHz on a 117.99 x 235.98 um die for a
cluster that stacks the slices in a column, with release 1.2's pin edges, order and layers; its
release build rebuilt and signed off all three designs from one clean checkout, and the section
[Release 3.0](#release-30) gives the three designs' targets and results. Nothing is open in
`signoff/pending`.

**Release 2.0 (commit bc1b822): the 1066.7 MHz grade signed off beside release 1.2.**
The faster grade lays out release 1.2's logic at a `clk` period of 937.5 ps on release 1.2's outline,
pins and abstract, and release 1.2 stays the 937.5 MHz grade, rebuilt byte for byte and signed off
again from the same commit; the section [Release 2.0](#release-20) gives both grades' targets and
results. **Release 1.2 (ECO 1 on release 1.1)**, as it was signed off: release 1.1 with ECO 1,
a change in the metal layers on spare cells: `CONTROL` bit 1 (`serialize`) runs micro-ops one at a
time, and the IDCODE reads `0x10051001`. The release build, run `release-1.2`, ran `make signoff
SIGNOFF_CORES=12` from a clean checkout of commit 1a78d0d with an empty build folder: it rebuilt the
release 1.1 layout byte for byte (routed DEF sha256 beginning 9acec364) and signed it off again
(**SIGNOFF PASS**, 28 checks passed), made ECO 1 on that routed database and signed the ECO layout
off with `signoff/vlsu_eco1.toml` (**SIGNOFF PASS**, 29 checks passed, the frozen check among them:
no cell added, removed, moved or resized, 30 nets routed, the base layers, pins, outline and the M8
and M9 grid unchanged), and the own checks passed 9 of 9 on both layouts, in 203 minutes. `make
handoff` then passed every check on that build: the timing model (7,058 of 7,058 figures at SS and
at FF), the pin order, the abstract, which equals release 1.1's, and the mask list. The release
run, `signoff run signoff/vlsu_eco1.toml --release` on the same build, ended in **SIGNOFF PASS** (30
checks passed, the record compared 27 of 27). Nothing is open in `signoff/pending`. CI (`.ci/run`) passed all 10 steps in a fresh clone of commit
1a78d0d with an empty home folder, in 18 minutes while the release build ran beside it.

## Targets and measured results

This table is the 937.5 MHz grade's as release 1.2 gave it; both grades are compared in [Release
2.0](#release-20). Release 1.3, which replaces release 1.2, differs in the rows that [Releases 1.3,
2.1 and 3.1](#releases-13-21-and-31-eco-2) lists, and the metal-only change there is ECO 2 on
release 1.2.
Figures are those of release 1.2, from run `release-1.2`: `make signoff` from a clean
checkout of commit 1a78d0d, whose ECO sign-off recorded its figures in `runs/signoff.csv` under
`vlsu_eco1`, unless the row says otherwise. The release 1.1 figures are in
[runs/release-1.1.rst](runs/release-1.1.rst), and the two are compared in
[runs/eco-1.rst](runs/eco-1.rst). Runs are recorded in [runs/](runs/README.rst).

| Target | Specification | Measured (`release-1.2`) | Source |
|---|---|---|---|
| Clock `clk` | 937.5 MHz (1.0667 ns) at SS 0.63 V 100 C, 5% OCV, 28 ps setup uncertainty | setup slack +26.5 ps on clk in func, mbist, tap and capture; every mode met | sign-off `slack`, 90 of 90 |
| Hold | at FF, 8 ps uncertainty, every mode, at least 5 ps | least +10.6 ps (func, mbist, tap), +11.2 ps (shift, capture) | sign-off `slack` |
| Power | at the two-phase workload's power window | 44.98 mW with the SRAMs at 2.5 and 1.5 mW (estimate) | sign-off `power` |
| Throughput | 4 elements per cycle, conflict-free, with `serialize` at 0 | 4.000 (also 4.000 for short loads, eight-field and byte stores) | bench `workload` |
| Load latency | at most 8 cycles to the return buffer, with `serialize` at 0 | 7 | bench `latency` |
| Serialized mode | one micro-op outstanding at most while `serialize` is 1 | met in every cycle of the serialize run; `uop_ready` low for 10 cycles after a one-element load, 8 after a store | bench `serialize` |
| Clock insertion | at most 350 ps, every mode | 306.9 ps (sign-off mean arrival 262.9 ps at SS) | own clock script |
| Clock skew | at most 80 ps, every mode | 37.8 ps in func, mbist and tap, 44.5 ps in shift and capture (32.2 ps over the registers at sign-off) | own clock script |
| SLVT share | at most 28% of cells | 0.2% (105 of 49,170) of placed cells | own SLVT check |
| Outline | 3:2 at 53% utilization | 136.08 x 204.12 um (1.500), 53.6% placed; die area 27,776.6 um2 as sign-off reads it (goal 27,776 to 27,777) | own outline check, sign-off `goals` |
| Metal-only change | no cell added, removed, moved or resized; base layers, pins, outline, M8 and M9 unchanged | 0, 0, 0, 0; 30 nets routed; 12 masks change (V1, M2 to M7, V2 to V6) | sign-off `frozen` and `goals`, `make masks` |
| Placed cells | about 50,000 (estimate) | 49,170 after routing; 438 spares and 64 tie cells remain unused | flow report |
| Scan | 16 chains within 1%, lockups at every change of branch or clock | 16 chains of 672 to 673 flops (10,766), 94 lockup latches, every chain shifts on the ECO netlist | chain report, own scan simulation |
| MBIST | passing on the final netlist, under 40,000 cycles | pass in 2,852 cycles; a planted fault names its macro | own netlist simulation |
| IDCODE | `0x10051001` from release 1.2 | read through the TAP on the RTL and on the ECO netlist | bench, own reset simulation |
| Static IR drop | at most 2.4% per rail at peak, on the shared 50 um bump array | 1.48% VDD, 1.65% VSS with the signed-off checkerboard (VDD where i + j is even); on the 1.1 layout 1.50% and 1.65% with the other assignment, 1.54% and 1.63% with the rails alternating by rows (estimate: SRAM power as specified) | sign-off `ir`; `make ir-patterns` on `final-13` |
| Timing model | agrees with the block on every port | 7,058 of 7,058 figures a corner within 2 ps or 2%, largest difference 1.74 ps (SS), 1.13 ps (FF) | `make handoff` |
| DRC, LVS | no error beyond a stock block's | pass, pass | sign-off `drc`, `lvs` |
| Equivalence | final netlist equal to the RTL | pass (equiv against the patched RTL's netlist, rtl against the patched RTL) | sign-off |
| Coverage | 90% of lines and branches | 99.9% lines, 99.2% branches of the patched RTL | sign-off `coverage` |
| Mutants | 85% of 30, 70% of 20 control | 28 of 30, 19 of 20 | sign-off `mutants` |

## Open

Nothing of the sign-off command and nothing of the project's own checks is open for releases 1.3,
2.1, 3.1 and 4.1: `signoff/pending` is empty.

Faults left in the designs as they were first released, which stay buildable from their own
commits and from this one:

- Releases 1.0 to 1.2, 2.0 and 3.0 carry the register port fault across `rst_n`, the MBIST status
  word that can show done and busy together, and the store order assertion that fires after 128
  store micro-ops to other banks; release 4.0 carries all four faults of release 4.1's list.
  `signoff/vlsu_eco1.toml`, `vlsu_1067.toml` and `vlsu_narrow.toml` still sign off releases 1.2,
  2.0 and 3.0 on release 1.2's twelve bench runs, which do not include the mends' tests. The
  interface and integration notes tell you how to use those releases safely (no `rst_n` during a
  register access, poll again on a word with done and busy both 1). The IDCODE does not tell a
  release from its mended one.

Known weaknesses of releases 1.3, 2.1 and 3.1:

- The TAP bench is not part of the sign-off command's bench (one top, the slice, where done and
  busy move on one edge); it runs beside it in each design's sign-off and release targets.
- The mended register port shares release 4.1's weaknesses: an access whose `rp_ack` rises after
  `rst_n` fell may have been performed before the reset, and the TAP bench moves done and busy by
  30 ps around each edge only.
- ECO 2 leaves one inverter in each layout (the former `busy_sync` inverter) with no load, and the
  four spares it used are no longer available to a later ECO in the register port region.
- Release 1.3's least hold at FF is +10.0 ps in the capture mode, on `st_data[118]` into a store
  image register that ECO 2 does not touch, against +11.2 ps for release 1.2 timed by the same
  sign-off command. The data path and the capture clock are the same to the picosecond; the input's
  launch is referenced to another register's clock pin (141.0 ps against 142.2 ps), which the
  sign-off command chooses. Why the choice moved was not traced ([runs/eco-2.rst](runs/eco-2.rst)).

Known weaknesses of release 4.1:

- Skew in shift and capture is 68.5 ps against the 80 ps cap (54.4 ps in release 4.0), insertion
  320.8 ps; the cause of the rise was not traced.
- The outcome of a register access whose `rp_ack` rises after `rst_n` fell is by what the `clk` side
  had done: an access it had performed is not performed again, even if a write was then undone by
  the reset. `regport_reset` accepts either value only in that window.
- `power_up` holds the slice's assertions off for the first four `clk` edges of power-up, since the
  reset synchronizer reaches `rst` only at its third edge; the interface states that outputs are
  undefined before the second edge.
- The TAP bench moves done and busy by 30 ps around each edge only, and the register port sweep
  samples one `clk` phase per point rather than a full grid.
- The path classes and congestion map were not made again for `power-3`.

Known weaknesses of release 4.0 as written for run `power-2`; they hold for release 4.1 with its own
figures in the table of [Release 4.1](#release-41-the-mended-power-revision):

- Its first layout to pass sign-off, run `power-1`, did so while its SS timing model
  missed the block by 2.19 ps on `rf_valid`: the port buffer script took only `BUF` and `INV` cells
  for port buffers, and with the delay cells let in, 608 port buffers were delay cells far from
  their pins. Run `power-2` fixed the flow; the model check found it, sign-off did not.
- Its setup margin at SS is +24.2 ps, 2.3 ps less than release 1.2's, on the same register port
  counters; 73 inferred gates' enable checks lie within 10% of the period (worst +46.0 ps).
- Its clock insertion (314.3 ps) and skew (47.3 ps, 54.4 ps in shift and capture) are above
  release 1.2's as the present clock script measures it (300.1 ps, 37.2 and 42.6 ps), since
  gated branches hang below inferred gates; the mean arrival, which the cluster balances to, is
  1.6 ps (SS) and 1.4 ps (FF) after release 1.2's. The trunk is sized at the tree stage for an aim
  below the references by what routing added on earlier layouts: here the nearest choice of masters
  gave 260.6 and 149.6 ps, 2.6 ps from the aim, and routing added 3.9 ps (SS) and 6.0 ps (FF). The
  aim rests on averages over three layouts, so a layout of changed settings has to be measured
  again; the check fails beyond 5 ps.
- 315 lockup latches against release 1.2's 94, one at each change of tree branch, gated branches
  included; the pattern files are the revision's own.
- Its gated edges stop 85.8% of the gated registers' clock edges in the power window, against
  95.2% for release 1.2's few gated registers: the inferred gates also cover registers that load
  often.
- Sign-off's mutant runs use a netlist without the RTL's assertions, so a mutant that only keeps a
  gate open is caught by the assertions in the bench's runs, not by sign-off's `mutants`; the
  revision's survivors there are release 1.2's three.
- The simulator's bench targets did not fail on an assertion error until commit f062f09; earlier
  runs of those targets were judged on their messages and figures only. Sign-off's bench runs were
  not affected.
- Its figures through the SRAMs, its power and its drop rest on the same typical-only SRAM views
  and specified SRAM power as release 1.2's.
- Release 1.2's clock figures in its own records (306.9 ps insertion, 37.8 ps skew) predate the
  clock script's use of the platform's clock wire setting; the release build measured it again at
  300.1 ps and 37.2 ps. The older records stand as they were written.

Known weaknesses of the narrow outline:

- Its clock insertion is 330.2 ps against the 350 ps cap, 19.8 ps of margin against release 1.2's
  43 ps, because the trunk climbs to a register centroid at 139.5 um and takes a third buffer. No
  change to the trunk or the tree was tried, since the cap and the skew are met in every mode.
- Its drop (1.80% signed off, 1.85% for the rows) is higher than release 1.2's. The outer bump
  columns' pads reach 1 um past the die's west and east edges, and the east edge lies 9 um beyond
  the last column's centre; the drop was analysed only at offsets (9, 18) and (9, 36) um.
- Its trial record reproduces at commit 827ec87 only: the review's grid fix changed the M9 straps
  that `make narrow-trial` now lays, though not the placement or the routes' timing.
- The congestion map is an estimate drawn from the route guides, not the router's own capacity.
- Its setup margin rests on the layout alone (+36.1 ps at SS). No fix was needed after the trial.
- Its figures through the SRAMs, its power and its drop rest on the same typical-only SRAM views and
  specified SRAM power as release 1.2's.
- Its own netlist runs use the 1066.7 MHz grade's generated copy of release 1.2's netlist bench, for
  the same reason (the serialize register is a synthesized flop here too).

Known weaknesses of the 1066.7 MHz grade:

- Its setup margin rests on the layout alone (+29.8 ps at SS). No fix beyond release 1.1's settings
  was needed, and none was kept: synthesis at the grade's period came out worse after global route
  (run `g1067-synth937`), and placement regions, useful skew and SLVT swaps were not tried.
- Its repair left 7,331 LVT cells against release 1.2's 1,800, and its leakage is 65% higher; no
  pass to recover leakage by swapping Vt on paths with slack was run.
- Its own netlist runs read the serialize register in a generated copy of release 1.2's netlist
  bench, because release 1.2's bench reads ECO 1's spare flop by name. A later change to that bench
  must keep the three references that the copy replaces.
- Its figures through the SRAMs, its power and its drop rest on the same typical-only SRAM views and
  specified SRAM power as release 1.2's.

Known weaknesses of the 937.5 MHz grade:

- Setup at SS is +26.5 ps in release 1.2 (+27.0 ps in 1.1), against +65.9 ps in release 1.0. The worst paths are now the register
  port's 32-bit conflict counters, which were not within 10% of the period in release 1.0. Run
  `stage-1` traced it to the placement repair: in 1.0 it rebuilt the counters' increment chains from
  27 to 18 cells, in 1.1 only from 32 to 30, as it worked on other paths
  ([runs/release-1.1.rst](runs/release-1.1.rst)). The arbitration loop follows at +41.3 ps. Both are
  met.
- Three mutants survive that cannot change any port under any input, as traced in the RTL: the
  arbiter's store order term for lanes whose keys are always equal, a return buffer's output enable
  while MBIST owns the macros, and the completion pop when the count is zero.
- The timing views of both SRAMs are typical only, so every path through them is an estimate with a
  10% derate, and the SRAM power is the specification's figure, so power and IR drop are estimates.
- The timing model check's bad input with a driving cell on `clk` passes, because in this tool
  version the driver does not reach the model at all. The other bad input, a model written without
  the routed wires, is rejected. Both were run again on the build of `release-1.2` (`make
  handoff-bad-input`), with the same outcome.
- Global routing ends with 47 gcell edges over the 75% planning capacity (175 in release 1.0), every
  one with free tracks, and detailed routing is clean.
- The reset bad input (a control register left unreset) is caught only from the unknown start state;
  from all-ones, all-zeros and random starts the register toggles out of step and those runs pass.
- The floorplan picture and the spare cells find the arbiter's and the request crossbar's logic by
  connectivity, since flat synthesis leaves them no unit names, so the border between the two is an
  approximation.
- The pin placer follows the placement, so the rebuild moved pins along their edges against release
  1.0. The sides, layers and interfaces are unchanged; `doc/pin_order.csv` holds the new order.
- ECO 1 needs 12 masks, V1 and M2 to M7 with their vias, because four of its nets run partly on M6
  and M7 (the 65 um `serialize` net among them). Lowering the top routing layer to M5 made the
  router route all 6,032 nets with wire above it anew, and zero global-route capacity on M6 and M7
  changed nothing ([runs/eco-1.rst](runs/eco-1.rst)). Holding every other net as special wiring was
  not tried.
- With `CONTROL.serialize` at 1, `uop_ready` alternates on an idle slice, so an offered micro-op can
  wait one cycle more; the interface states this. The serialize run cannot tell from the ports
  whether a `CONTROL` write took effect early; the assertion `serialize_moves_when_idle` covers that
  in the RTL runs.
- No proof compares the ECO netlist with the bit at 0 against the release 1.1 netlist. The ECO
  netlist is proved equal to the patched RTL, whose ready register with the bit at 0 is the release
  1.1 logic, and the unchanged bench runs give release 1.1's figures on it.
- The chain check follows a plain flop into a chain only behind an AO22 scan mux with the scan data
  on A2, the form that ECO 1 uses.

## Releases 1.3, 2.1 and 3.1: ECO 2

Releases 1.3, 2.1 and 3.1 are releases 1.2, 2.0 and 3.0 with ECO 2, one change made in the metal
layers on four spare cells of each routed layout. It mends the three faults of release 1.2's logic
that release 4.1 mends in the power revision ([mends/README.rst](mends/README.rst)):

| Fault (releases 1.0 to 1.2, 2.0, 3.0) | Mend | Test, each failing on release 1.2's sources |
|---|---|---|
| `rst_n` during a register access lowered `rp_ack` while `rp_req` was high, the access was performed again, and a requester's next access could take the stray `rp_ack` | The handshake's five registers take `rst & ~((state == ACK) & request_sync)` (NOR2, AO21, INV); every gate of their next state that reads the reset feeds only them | `regport_reset`, in sign-off's run `+test=regport +then=regport_reset` |
| One MBIST poll could capture done and busy together (`0x0007`) | Busy is captured as `busy_sync & ~done_sync` (NOR2) | `tests/tap/vlsu_tap_tb.sv`, done and busy 30 ps either side of a `tck` edge, in each design's sign-off target |
| `stores_commit_in_age_order` fired once a bank's last store was 128 or more store micro-ops old | A 32-bit count, asserted never to wrap, compared unsigned; the netlist does not change | `store_age`, in sign-off's run `+test=review +then=store_age` |

The frozen RTL and ECO 1's patch stay as they are; the mends stand as a further patch
(`mends/rtl.patch`), and the mended RTL is synthesized with the frozen script for the equivalence
checks. One script, `flow/eco2.tcl`, makes the change on all three layouts: it traces from named
registers, so it serves release 1.2's netlist (release 1.1's with ECO 1) and the netlist of releases
2.0 and 3.0 alike, and it stops unless each gate that it changes feeds only the registers the mend
is for. No cell is added, removed, moved or resized, and the IDCODE stays `0x10051001`.
`make mended-tests` passes the three tests on the mended sources; `make mended-tests-bad-input`
runs them on release 1.2's sources, those of all three released designs, where each fails on its
own fault.

The sign-off command's bench takes the slice as its one top, with twelve runs at most, and in the
slice one `clk` edge moves done and busy together, so the TAP bench, which moves them 30 ps apart
into the TAP alone, runs in each design's sign-off and release targets beside the sign-off command
(`make mended-tap`), not inside it.

Figures of run `mended-1`: the three sign-off targets with `--record` in the working checkout of
commit ea88d8b ([runs/eco-2.rst](runs/eco-2.rst)). The release build, run `release-mended` from a
clean clone of commit 78ea83c, made the same three routed DEFs byte for byte, and its release runs
compared their figures with this record, 27 of 27 each. Each configuration holds its design to the layout
it starts from: cells, ports, pins, pin order, outline, base layers and the M8 and M9 grid.

| Target | Release 1.3 (on 1.2) | Release 2.1 (on 2.0) | Release 3.1 (on 3.0) | Source |
|---|---|---|---|---|
| Sign-off | **SIGNOFF PASS**, 29 checks | **SIGNOFF PASS**, 29 checks | **SIGNOFF PASS**, 29 checks | `signoff/vlsu_eco2.toml`, `vlsu_1067_eco2.toml`, `vlsu_narrow_eco2.toml` |
| Own checks, TAP bench | 9 of 9, pass | 9 of 9, pass | 9 of 9, pass | `make *-own-checks`, `make mended-tap` |
| Metal-only change | `frozen` 9 of 9; cells added, removed, moved, resized 0; 18 nets rerouted | the same; 17 nets | the same; 16 nets | sign-off `frozen`, `goals` |
| Setup at SS | +26.4 ps (release 1.2: +26.5) | +29.8 ps (2.0: +29.8) | +36.1 ps (3.0: +36.1) | sign-off setup report |
| Hold at FF | +10.0 ps (1.2 as recorded: +10.6) | +12.8 ps (2.0: +12.8) | +10.7 ps (3.0: +11.0) | sign-off `slack` |
| ECO 2's endpoints (`state`, `ack`, `idle_count`, `data_shift[2]`) | setup +336 ps at SS, hold +43 ps at FF | +278 ps, +44 ps | +370 ps, +43 ps | sign-off timing, mode `func` |
| Power, drop | 44.98 mW; 1.48% VDD, 1.65% VSS | 50.97 mW; 1.55%, 1.57% | 45.34 mW; 1.80%, 1.73% | sign-off `power`, `ir` |
| Bench, coverage, mutants | 17 of 17 with the mends' tests; 99.9% lines, 99.2% branches; 28 of 30, 19 of 20 | the same | the same | sign-off |
| Hand-off | timing models 7,058 of 7,058 (1.74 ps SS, 1.13 ps FF); abstract and pin order equal to 1.2's; 12 masks (V1, M2 to M7, V2 to V6) | 1.65, 1.13 ps; equal to 2.0's; 12 masks | 1.93, 1.00 ps; equal to 3.0's; 12 masks | `make mended-handoffs` |

## Release 4.1: the mended power revision

Release 4.1 is commit 5fadaa9, built and signed off by run `release-4.1`; the figures are those of
that build and of run `power-3` ([runs/power.rst](runs/power.rst)), the same routed DEF.

Four faults of the RTL were found by testing the delivered designs from their documents and are
mended in the revision's patch, each with a test in the project's testbench that fails on release
4.0's RTL and passes on release 4.1's ([revision/README.rst](revision/README.rst), review rows P14 to
P17 in [doc/design_review.rst](doc/design_review.rst)):

| Fault (releases) | Mend | Test |
|---|---|---|
| `rst_n` during a register access lowered `rp_ack` while `rp_req` was high, the access was performed again, and a requester's next access could take the stray `rp_ack` (up to 4.0) | The `clk` side's handshake stays in its acknowledge state through the reset while the request is high; other states take the request again after it | `regport_reset`, in sign-off's run `+test=regport +then=regport_reset` |
| One MBIST poll could capture done and busy together (`0x0007`), since they cross in separate synchronizers (up to 4.0) | Busy is captured only while the synchronized done is low | `tests/tap/vlsu_tap_tb.sv`, done and busy 30 ps either side of a `tck` edge |
| `writeback_data_follows_read` fired after power-up from random state (4.0) | Checked from the first macro read after reset | `power_up` from eight random two-state starts |
| `stores_commit_in_age_order` fired once a bank's last store was 128 or more store micro-ops old (up to 4.0) | A 32-bit count, asserted never to wrap, compared unsigned | `store_age`, in sign-off's run `+test=review +then=store_age` |

`make mend-tests` runs the four on the revision; `make mend-tests-bad-input` runs them with
`tests/cases/mends_reverted.patch`, which restores release 4.0's RTL, where each fails (power-up in 6
of 8 seeds). On release 1.2's sources `regport_reset`, `store_age` and the TAP bench fail the same
way. Normal register handshakes and every port of release 1.2's twelve bench runs are unchanged
cycle for cycle (lockstep 12 of 12). The documents also now state the behaviour that testing showed
untrue or unsaid in the interface: `STATUS` idle and MBIST, the counters' access code (ro/wc), store
acceptance, the MBIST run length's start point, what counts as a lost arbitration, line transfers
and idle, the MBIST request's arming, and outputs at power-up.

| Target | Specification | Release 4.0 (`power-2`) | Release 4.1 (`power-3`, `release-4.1`) | Source |
|---|---|---|---|---|
| Power at the window | at most 42.67 mW | 39.41 mW | **39.48 mW** | sign-off `power`, `goals` |
| Setup at SS | met at 1.0667 ns | +24.2 ps | +44.8 ps (bank `data_q`), counters +45.9 ps; every mode | sign-off `slack` 90 of 90, its setup report |
| Hold at FF | at least 5 ps | +14.1 ps | +14.7 ps every mode (+24.9 TT, +35.4 SS) | sign-off `slack`, `goals` |
| Mean clock arrival SS / FF | within 5 ps of 262.9 / 154.2 ps | 264.5 / 155.6 ps | 262.9 / 154.8 ps | own clock script, every mode |
| Insertion, skew | at most 350 and 80 ps | 314.3 ps, 47.3 ps (54.4 ps shift, capture) | 320.8 ps, 53.7 ps (68.5 ps shift, capture); FF 182.0 ps, 27.2 ps | own clock script |
| Footprint | release 1.2's, LEF equal | equal | `frozen` 8 of 8; abstract equal (16 of 16); pin order equal | sign-off, `make power-handoff` |
| Bench | release 1.2's figures; mends' tests | equal | equal (4,964 cycles, latency 7, 4.000); bench 17 of 17 with the mends' tests | sign-off `bench` |
| Drop, signed-off checkerboard | at most 2.4% | 1.31%, 1.61% | 1.16%, 1.19% | sign-off `ir` |
| Drop, other patterns | analysed | 1.30%, 1.41%; rows 1.31%, 1.83% | 1.15%, 1.19%; rows 1.29%, 1.35% | `make power-ir-patterns` |
| SLVT | at most 28% | 0.1% | 0.1% (42 of 45,654 cells) | own SLVT check |
| Scan, MBIST | 16 chains within 1%; under 40,000 cycles | 673 to 674, 315 lockups; 2,852 | 673 to 674, 315 lockups; 2,852, planted fault named | own checks |
| Timing model | every port at SS and FF | 1.10, 0.86 ps | 7,058 of 7,058 each, 1.00 ps (SS), 0.75 ps (FF) | `make power-handoff` |
| Mutants, coverage | as release 1.2 | passed | passed, the same three survivors | sign-off `mutants`, `coverage` |

<img src="doc/images/vlsu_power_routed.png" alt="Routed layout of the power revision, run power-3" width="320">

The routed layout of run `power-3`.

## Release 4.0: the power revision

Release 4.0 is commit 63722f4, built and signed off by run `release-4.0`; the figures below are
those of run `power-2` and of that build.

The power revision is release 1.2's slice with 5.6 mW less power at the bench's power window, in
release 1.2's footprint: the same function at every port, cycle for cycle, the same outline, pins,
abstract, grid, bumps, clocks, modes, budgets and IDCODE, and a mean clock arrival within 1.6 ps of
release 1.2's. Releases 1.2, 2.0 and 3.0 stay as they were and build from the same commit. Its
specification is the section "The power revision" of [doc/specification.rst](doc/specification.rst),
its plan and budget [doc/plan_power.rst](doc/plan_power.rst), its review rows P1 to P12 in
[doc/design_review.rst](doc/design_review.rst), its integration notes the section "The power
revision" of [doc/integration.rst](doc/integration.rst), its RTL changes with their reasons
[revision/README.rst](revision/README.rst), and its run record [runs/power.rst](runs/power.rst),
with each step, what it gained and the run that showed it.

RTL changes, each with its reason from the power budget and an assertion that the register is not
read before its next load (the full table is in [revision/README.rst](revision/README.rst)):

- Bank `row_q` loads on a refill or a grant outside the merge cycle, so the SRAM address holds while
  the bank idles (enabled in 75% of the cycles).
- Bank `data_q` and `mask_q` load only for writes (the merge cycle, a writing refill, a store grant
  of any mask), so the SRAM's write data holds between writes.
- The response crossbar's stages (`granted`, `access`, `selected`, the write stage) load with their
  valid bits, valid in half the cycles.
- The return buffer's `wb_data` register loads after a macro read only; the port shows the same
  word in every cycle as release 1.2.
- The address generators' per-micro-op fields (`stride_q`, `count_q`, `eew_q` and the pass flags)
  load on `start` instead of with every element.
- The lanes' store data and mask load only for store elements; the window runs loads only.
- The bank merge select takes the grant's write bit, so the merge logic holds still on read grants.

How the power came down (each a routed layout, sign-off's `power` check):

| Step | mW | Run |
|---|---|---|
| Release 1.2 | 44.978 | `release-1.2`, rebuilt byte for byte here |
| Inferred clock gating alone, on release 1.2's RTL | 44.055 | `power_gating` |
| RTL enables (bank data, mask and row, response crossbar stages, writeback data, address generators' per-micro-op fields) with gating | 41.323 | `power` (earlier layout) |
| Gate groups of at most 64 bits | 40.408 | `power_mb64` |
| Hold repair with delay cells (hold buffers 4,414 to 2,171) | 40.503 alone | `power_hb` |
| Both, with power recovery after the tree | 39.447 | `power_c1` |
| The same with the trunk's buffers chosen for the mean arrival | 39.43 | `power-1` |
| The same with every input's first cell at its pin (delay cells taken for port buffers, a buffer on `rf_valid`), for the timing model | **39.409** | `power-2` |

### Targets against results, the four designs

Figures of release 1.2, 2.0 and 3.0 are those of the Release 3.0 table below; those of the power
revision from run `power-2` (routed DEF 25d9978c, layout settings of commit 1f9f6ca), signed off in
the release build (run `release-4.0`, commit 63722f4).

| Target | Release 1.2 | Release 2.0 | Release 3.0 | Power revision: specification | Power revision (`power-2`) | Source |
|---|---|---|---|---|---|---|
| Power at the window | 44.98 mW | 50.97 mW | 45.34 mW | at most 42.67 mW | **39.41 mW** (cells 6.69 internal, 6.71 switching, 0.010 leakage) | sign-off `power`, `goals` |
| Setup at SS | +26.5 ps | +29.8 ps | +36.1 ps | met at 1.0667 ns | +24.2 ps (register port counters), every mode; gating checks +46.0 ps | sign-off `slack` 90 of 90; path classes |
| Hold at FF | +10.6 ps | +12.8 ps | +11.0 ps | at least 5 ps | +14.1 ps every mode (+21.4 TT, +35.0 SS) | sign-off `slack`, `goals` |
| Mean clock arrival SS / FF | 262.9 / 154.2 ps | | | within 5 ps of release 1.2's | 264.5 / 155.6 ps, every mode | own clock script, every mode |
| Insertion, skew | 306.9 ps, 37.8 ps (300.1 ps, 37.2 ps by the present clock script, run `release-4.0`) | 304.6 ps, 34.5 ps | 330.2 ps, 36.0 ps | at most 350 and 80 ps | 314.3 ps, 47.3 ps (54.4 ps in shift, capture); FF 185.4 ps, 30.1 ps | own clock script |
| Footprint | | release 1.2's | own | release 1.2's, LEF equal | `frozen` 8 of 8; abstract equal with obstructions (16 of 16); pin order equal | sign-off `frozen`, `make power-handoff` |
| Bench figures | 4,964 cycles, latency 7, 4.000 | same | same | equal to release 1.2's | equal; lockstep 12 of 12 runs | sign-off `bench`, `make power-lockstep` |
| Registers behind a clock gate | 62.3% | | | | 90.2%, 85.8% of their edges stopped | `make power-budget` |
| SLVT share | 0.21% | 0.36% | 0.14% | at most 28% | 0.1% (42 of 45,591 cells) | own SLVT check |
| Drop, signed-off checkerboard | 1.48%, 1.65% | 1.55%, 1.57% | 1.80%, 1.73% | at most 2.4% | 1.31%, 1.61% | sign-off `ir` |
| Drop, other patterns | 1.51%, 1.65%; rows 1.54%, 1.63% | | | analysed | other 1.30%, 1.41%; rows 1.31%, 1.83% | `make power-ir-patterns` |
| Scan | 672 to 673, 94 lockups | 87 lockups | 87 lockups | 16 chains within 1%, lockups | 673 to 674 flops, 315 lockups, every chain shifts | chain check, own scan run |
| MBIST | 2,852 cycles | 3,241 | 2,852 | under 40,000 at 937.5 MHz | 2,852; planted fault names `g_retbuf[2]` | own netlist runs |
| Timing model | 1.74, 1.13 ps | 1.65, 1.13 ps | 1.93, 1.00 ps | every port at SS and FF | 7,058 of 7,058 at SS and at FF (1.10, 0.86 ps) | `make power-handoff` |
| Mutants | 28 of 30, 19 of 20 | | | as release 1.2 | passed, the same three survivors | sign-off `mutants` |

### Which command builds which design, release 4.0

| Design | Layout | Sign-off and own checks | Hand-off | Drop patterns |
|---|---|---|---|---|
| Release 1.1 (937.5 MHz, 136.08 x 204.12 um) | `make flow-final` | `make signoff` (also makes release 1.2) | superseded by release 1.2's | `make ir-patterns` |
| Release 1.2 (ECO 1 on 1.1) | `make eco-layout` | `make eco-signoff` | `make handoff` | `make ir-patterns IR_CONFIG=signoff/vlsu_eco1.toml IR_DEF=build/flow/results/asap7/vlsu/eco1/6_final.def` |
| Release 2.0 (1066.7 MHz grade) | `make g1067-final` | `make g1067-signoff` | `make g1067-handoff` | `make g1067-ir-patterns` |
| Release 3.0 (narrow outline) | `make narrow-final` | `make narrow-signoff` | `make narrow-handoff` | `make narrow-ir-patterns` |
| Release 4.0 (power revision) | `make power-final` | `make power-signoff` (builds release 1.2's layout first, for `frozen`) | `make power-handoff` | `make power-ir-patterns` |

`make release-4.0` runs the whole release build of the four designs, as run `release-4.0` did:
the five layouts with their DEF hashes, the revision's and release 1.2's sign-offs with their own
checks, the revision's release run, then its hand-off, drop patterns and lockstep runs (`make
power-lockstep`, every output against release 1.2's at every edge). The Makefile's header lists
every target of each design; the revision's are in tools/vlsu_power.mk.

## Release 3.0

Release 3.0 adds the narrow outline: release 1.2's logic at 937.5 MHz on a 117.99 x 235.98 um die,
twice as tall as wide, for a cluster that stacks the slices in a column beside each register file.
Every pin keeps release 1.2's edge, place in the order along its edge and layer, so the cluster's
wiring only stretches. The floorplan, pin positions, power grid, tree and scan order are its own.
Release 1.2 and release 2.0 stay as they were and are built and signed off from the same commit. The
derivative's specification is the section "The narrow outline" of
[doc/specification.rst](doc/specification.rst), its plan [doc/plan_narrow.rst](doc/plan_narrow.rst),
its review rows N1 to N9 in [doc/design_review.rst](doc/design_review.rst), its integration notes
the section "The narrow outline" of [doc/integration.rst](doc/integration.rst), and its run record
[runs/narrow.rst](runs/narrow.rst), with the trial by cause, the review's fix and the final figures
beside release 1.2's.

<img src="doc/images/vlsu_narrow_floorplan.png" alt="Floorplan of the narrow outline" width="480">

Floorplan of the narrow outline's routed layout (run `narrow-1`), routing hidden: the banks packed
from the south in two columns on the east, the return buffers against the west edge channel, the
store image buffers in the north field, and the clock trunk from the southwest corner.

The release build, run `release-3.0`, started from a clean checkout of commit ad21336 with an empty
build folder. `make eco-layout g1067-final narrow-final` rebuilt release 1.1, release 1.2 and release
2.0 byte for byte (routed DEFs sha256 beginning 9acec364, fb8c8840 and 95a25bbb) and the narrow
outline's layout (b50ff167, equal to the development build's run `narrow-1`), in about 13 minutes.
Then, two or three at a time:

- `make narrow-signoff`: `signoff/vlsu_narrow.toml` with the derivative's locked limits ended in
  **SIGNOFF PASS** (29 checks passed; `frozen` keeps ports and pin order against release 1.2's
  routed DEF; `goals` 9 of 9 with the die's area, width and height; the record written to
  `runs/signoff.csv` under `vlsu_narrow`, equal to `narrow-1`'s). Its own checks passed 9 of 9, and
  the pin check passed on the placed and the routed design.
- `make g1067-signoff` and `make eco-signoff`: release 2.0 and release 1.2 signed off again,
  **SIGNOFF PASS** each (29 checks passed), their records unchanged, own checks 9 of 9 on each.
- `make narrow-handoff`: every check passed; the timing model agreed with the block on all 7,058
  figures at SS (largest difference 1.93 ps) and FF (1.00 ps), and the pin order equals
  `doc/pin_order_narrow.csv`.
- `make narrow-ir-patterns`: the other checkerboard, the rows and the four-row offset within the
  limit (1.85% at most).
- The release run, `signoff run signoff/vlsu_narrow.toml -j 7 --release` on the same build, after
  the record was written: **SIGNOFF PASS** (30 checks passed, the record compared 27 of 27, nothing
  pending, 3,560 s).

A first attempt at commit d1473a6 stopped at its first sign-off: the sign-off targets named the SRAM
power views as prerequisites before the Makefile had set them, so a clean build made none. The
Makefile now sets them first (commit a29c8f2). Release 3.0 is commit ad21336; the commits after it
change only documents and run records. Nothing is open in `signoff/pending`. CI (`.ci/run`) passed
all 13 steps, the narrow outline's configuration and placed design checks among them, in a fresh
clone of commit df83e79 with an empty home folder, in 12 minutes.

### Which command builds which design

| Design | Layout | Sign-off and own checks | Hand-off | Drop patterns |
|---|---|---|---|---|
| Release 1.1 (937.5 MHz, 136.08 x 204.12 um) | `make flow-final` | `make signoff` (also makes release 1.2) | superseded by release 1.2's | `make ir-patterns` |
| Release 1.2 (ECO 1 on 1.1) | `make eco-layout` | `make eco-signoff` | `make handoff` | `make ir-patterns IR_CONFIG=signoff/vlsu_eco1.toml IR_DEF=build/flow/results/asap7/vlsu/eco1/6_final.def` |
| Release 2.0 (1066.7 MHz grade) | `make g1067-final` | `make g1067-signoff` | `make g1067-handoff` | `make g1067-ir-patterns` |
| Release 3.0 (narrow outline) | `make narrow-final` | `make narrow-signoff` | `make narrow-handoff` | `make narrow-ir-patterns` |

`make release-3.0` runs the whole release build of the three designs, as run `release-3.0` did.
The Makefile's header lists every target of each design.

### Targets against results, the three designs

Figures of release 1.2 and 2.0 are from run `release-2.0` (or `release-1.2` where marked), those of
the narrow outline from run `narrow-1`, which run `release-3.0` reproduced (the same layout, record,
views and drop figures). Timing is at SS with 5% OCV and 28 ps setup uncertainty,
hold at FF with 8 ps; power at the typical corner at each design's power window, with the SRAMs at
the specification's figures.

| Target | Release 1.2 (937.5 MHz) | Release 2.0 (1066.7 MHz) | Narrow outline: specification | Narrow outline (`narrow-1`) | Source |
|---|---|---|---|---|---|
| `clk` period | setup +26.5 ps | setup +29.8 ps at 0.9375 ns | 1.0667 ns | setup +36.1 ps in func, mbist, tap, capture | sign-off `slack` 90 of 90 |
| Hold at FF, every mode | +10.6 ps | +12.8 ps | at least 5 ps (`hold_slack_ns` goal) | +11.0 ps (shift, capture), +11.2 ps (func, mbist, tap) | sign-off `slack`, `goals` |
| Port budgets | met | met | 375, 420, 470 ps; register port 40% | met | sign-off `sdc`, `slack` |
| Outline | 136.08 x 204.12 um | release 1.2's | 117.99 x 235.98 um, area, width and height to 0.01 um | 117.99 x 235.98 um, 27,843.3 um2, 53.5% placed | sign-off `goals`, own outline check |
| Ports and pin order | release 1.1's | release 1.2's, shapes too | release 1.2's edges, order and layers | equal (`frozen` ports and pin order); pin check 1,874 of 1,874 on placed and routed | sign-off `frozen`, `make narrow-pin-check` |
| Clock insertion | 306.9 ps | 304.6 ps | at most 350 ps | 330.2 ps | own clock script |
| Clock skew | 37.8 ps; 44.5 ps in shift, capture | 34.5 ps; 48.5 ps | at most 80 ps | 36.0 ps; 44.2 ps in shift, capture | own clock script |
| SLVT share | 0.21% | 0.36% | at most 28% | 0.14% (69 cells) | own SLVT check |
| Static drop, signed-off checkerboard | 1.48%, 1.65% | 1.55%, 1.57% | at most 2.4% a rail, bumps at (9, 18) um | VDD 1.80%, VSS 1.73% (VDD on odd sites) | sign-off `ir` |
| Static drop, other patterns | 1.51%, 1.65%; rows 1.54%, 1.63% | 1.56%, 1.59%; rows 1.61%, 1.76% | analysed | other checkerboard 1.68%, 1.79%; rows 1.67%, 1.85%; four rows at (9, 36) um 1.82%, 1.75% and 1.78%, 1.82% | `make narrow-ir-patterns` |
| Power at the power window | 44.98 mW | 50.97 mW | (reported) | 45.34 mW (estimate) | sign-off `power` |
| Throughput, latency | 4.000, 7 | 4.000, 7 | 4 elements a cycle, at most 8 cycles | 4.000, 7 | bench `workload`, `latency` |
| Scan | 16 chains of 672 to 673, 94 lockups | 87 lockups | 16 chains within 1%, lockups | 16 chains of 672 to 673 flops, 87 lockups; every chain shifts | chain check, own scan run |
| Reset | known outputs from four start states | the same | the same | pass from unknown, ones, zeros and random | own reset runs |
| MBIST | 2,852 cycles | 3,241 cycles at 1066.7 MHz | at 937.5 MHz, under 40,000 cycles | 2,852 cycles; a planted fault names `g_retbuf[2]` | own netlist runs |
| Timing model | 1.74 ps, 1.13 ps | 1.65 ps, 1.13 ps | every port at SS and FF | 7,058 of 7,058 a corner, largest 1.93 ps (SS), 1.00 ps (FF) | `make narrow-handoff` |
| Spares | 438 of 448 left | all 448 | as in release 1.1 | all 448 and 64 tie cells | DEF |
| DRC, LVS, equivalence | pass | pass | as a stock block; netlist equal to the RTL | pass, pass, pass | sign-off `drc`, `lvs`, `equiv`, `rtl` |

### Hand-off of the narrow outline

| Deliverable | Where |
|---|---|
| Routed GDS, merged | `build/handoff_narrow/vlsu.gds` (`make narrow-handoff`) |
| Netlist, with and without physical-only cells | `build/handoff_narrow/vlsu.v`, `vlsu_physical.v` |
| LEF abstract | `build/handoff_narrow/vlsu.lef` |
| Timing models at SS and FF, checked on every port, and SPEF at each | `build/handoff_narrow/vlsu_ss.lib`, `vlsu_ff.lib`, `vlsu_ss.spef`, `vlsu_ff.spef` |
| Constraints of each mode, plain SDC | `build/handoff_narrow/sdc/*.sdc` |
| Pin order of the narrow outline | [doc/pin_order_narrow.csv](doc/pin_order_narrow.csv), checked against the layout by the hand-off |
| Chain report | `build/handoff_narrow/scan_chains.rpt` |
| Sign-off record | [runs/narrow.rst](runs/narrow.rst), `runs/signoff.csv` (`vlsu_narrow`) |
| Pictures | [doc/images/vlsu_narrow_floorplan.png](doc/images/vlsu_narrow_floorplan.png), [doc/images/vlsu_narrow_routed.png](doc/images/vlsu_narrow_routed.png) |

## Release 2.0

Release 2.0 adds the 1066.7 MHz grade: release 1.2's logic, outline, pins, pin order, bumps and
abstract, laid out anew at a `clk` period of 937.5 ps, so that a faster cluster takes either grade
in the same place. Release 1.2 stays the 937.5 MHz grade and is built and signed off from the same
commit. The grade's specification is the section "The 1066.7 MHz grade" of
[doc/specification.rst](doc/specification.rst), its plan [doc/plan_1067.rst](doc/plan_1067.rst),
its review rows G1 to G5 and P1 to P12 in [doc/design_review.rst](doc/design_review.rst), and its
run record [runs/g1067.rst](runs/g1067.rst), with the trial by cause, the fixes tried and the final
figures beside release 1.2's.

The release build, run `release-2.0`, started from a clean checkout of commit 29677fb with an empty
build folder on a new machine. `make eco-layout g1067-final` rebuilt release 1.1 and release 1.2
byte for byte (routed DEFs sha256 beginning 9acec364 and fb8c8840) and the grade's layout (95a25bbb,
equal to the development build's), in 12 minutes. Then, side by side:

- `make g1067-signoff`: `signoff/vlsu_1067.toml` with the grade's locked limits ended in
  **SIGNOFF PASS** (29 checks passed; `frozen` keeps ports, pins, pin order and outline against
  release 1.2's routed DEF; the record written to `runs/signoff.csv` under `vlsu_1067`).
- `make eco-signoff`: release 1.2 signed off again with `signoff/vlsu_eco1.toml`, **SIGNOFF PASS** (29 checks passed, the record unchanged), and its own checks passed 9 of 9.
- `make g1067-handoff`: the grade's views in `build/handoff_1067/`; the timing model agreed with the
  block on all 7,058 figures at SS (largest difference 1.65 ps) and at FF (1.13 ps); the LEF equals
  release 1.2's, obstructions included; the pin order equals `doc/pin_order.csv`; both models have
  release 1.2's 1,891 ports and 2,646 arcs.
- The release run, `signoff run signoff/vlsu_1067.toml -j 8 --release` on the same build:
  **SIGNOFF PASS** (30 checks passed, the record compared 27 of 27, nothing pending, 2,836 s).
  It was started beside the recording run; its record check, which runs last, compared with the
  figures that run had written by then.

`make masks handoff` on the same build then gave release 1.2's hand-off again: the timing model
on all 7,058 figures at SS (1.74 ps) and FF (1.13 ps), the pin order, the abstract equal to release
1.1's, and the same 12 masks. It first stopped at the mask list, whose rule did not wait for the
release 1.1 GDS that a build with only the ECO layout lacks; the rule now does
(`excerpts/release-2.0-handoff-1.2.txt` in [runs/](runs/README.rst)).

The grade's own checks first failed one of nine: the netlist reset run read the serialize register at
ECO 1's spare flop, which the grade leaves unused (its serialize register is a synthesized flop). The
grade's netlist runs now read the grade's register, and the own checks passed 9 of 9 on the same
build from commit ecd2fb1 ([runs/g1067.rst](runs/g1067.rst)). Nothing is open in `signoff/pending`.
Release 2.0 is commit bc1b822. The commits between 29677fb and it change the run records,
documents, pictures, report scripts, make targets, the grade's own netlist bench copy and the mask
list's prerequisite, none of what the layout or sign-off reads; the commits after it change only
documents and run records. CI (`.ci/run`) passed all 11 steps, the grade's lock, design and bench checks among them, in a fresh
clone of commit 5c4fd98 with an empty home folder, in 9 minutes (and before that on commit b86c37c).

### Targets against results, both grades

Release 1.2 figures are from run `release-2.0` unless the row names run `release-1.2`; the grade's
are all from run `release-2.0`. Timing is at SS with 5% OCV and 28 ps setup uncertainty, hold at FF
with 8 ps; power at the typical corner at each grade's power window, with the SRAMs at the
specification's figures.

| Target | 937.5 MHz grade: specification | Release 1.2 | 1066.7 MHz grade: specification | 1066.7 MHz grade | Source |
|---|---|---|---|---|---|
| `clk` period | 1.0667 ns | setup +26.5 ps in func, mbist, tap, capture | 0.9375 ns | setup +29.8 ps in func, mbist, tap, capture | sign-off `slack` 90 of 90 |
| Hold at FF, every mode | at least 5 ps | +10.6 ps (func, mbist, tap), +11.2 ps (shift, capture) | at least 5 ps (`hold_slack_ns` goal) | +12.8 ps in every mode | sign-off `slack`, `goals` |
| Port budgets | 375, 420, 470 ps; register port 40% | met | the same | met | sign-off `sdc`, `slack` |
| Clock insertion | at most 350 ps | 306.9 ps | at most 350 ps | 304.6 ps | own clock script |
| Clock skew | at most 80 ps | 37.8 ps; 44.5 ps in shift and capture | at most 80 ps | 34.5 ps; 48.5 ps in shift and capture | own clock script |
| SLVT share | at most 28% | 0.21% (105 cells) | at most 28% | 0.36% (178 cells; lanes 0.79%, crossbars 0.53%, register port 0.47%) | own SLVT check, `make vt-by-unit` |
| Static drop, signed-off checkerboard | at most 2.4% a rail | VDD 1.48%, VSS 1.65% | at most 2.4% a rail | VDD 1.55%, VSS 1.57% | sign-off `ir` |
| Static drop, other checkerboard and rows | (not a target) | 1.51% and 1.65%; rows 1.54% and 1.63% | at most 2.4% a rail | 1.56% and 1.59%; rows 1.61% and 1.76% | `make ir-patterns`, `make g1067-ir-patterns` |
| Power at the power window | (reported) | 44.98 mW (cells 10.18 internal, 8.79 switching, 0.011 leakage; SRAMs 26.0) | (reported) | 50.97 mW (cells 11.30 internal, 10.01 switching, 0.018 leakage; SRAMs 29.64) | sign-off `power`, `make power-split` |
| Throughput | 4 elements a cycle | 4.000 | 4 elements a cycle | 4.000 | bench `workload` |
| Load latency | at most 8 cycles | 7 | at most 8 cycles | 7 | bench `latency` |
| Outline | 136.08 x 204.12 um | 136.08 x 204.12 um | release 1.2's | equal (sign-off `frozen` outline, width and height goals) | sign-off `frozen`, `goals` |
| Pins, pin order, abstract | (release 1.1's) | unchanged | release 1.2's; LEF differs at most in obstructions | equal, obstructions included | sign-off `frozen`; `make g1067-handoff` |
| Scan | 16 chains within 1%, lockups | 16 chains of 672 to 673 flops, 94 lockups | the same, own placement order | 16 chains of 672 to 673 flops, 87 lockups; every chain shifts | chain report, own scan run |
| MBIST | through the TAP, under 40,000 cycles | pass, 2,852 cycles to the done status at 937.5 MHz; a planted fault names `g_retbuf[2]` | at 1066.7 MHz, under 40,000 cycles | pass, 3,241 cycles to the done status at 1066.7 MHz; a planted fault names `g_retbuf[2]` | own netlist runs |
| Timing model | every port | 7,058 of 7,058 a corner, largest 1.74 ps (SS), 1.13 ps (FF) | every port at SS and FF | 7,058 of 7,058 a corner, largest 1.65 ps (SS), 1.13 ps (FF) | `make handoff`, `make g1067-handoff` |
| Spares | as in release 1.1 | 438 of 448 left after ECO 1 | as in release 1.1 | all 448 and every tie cell, in release 1.1's places | DEF |
| Equivalence, RTL | final netlist equal to the RTL | pass | release 1.2's logic unchanged | pass against the patched RTL | sign-off `equiv`, `rtl` |
| DRC, LVS | as a stock block | pass, pass | the same | pass, pass | sign-off `drc`, `lvs` |

The grade meets every target. Its worst setup paths are the arbitration loop (a lane's replay head
through the arbiter and the request crossbar into the banks' data registers), where release 1.2's are
the register port counters. It carries four times release 1.2's LVT cells (7,331 against 1,800), so
its leakage is 65% higher, still 0.04% of its power at the typical corner.

### Hand-off of the grade

| Deliverable | Where |
|---|---|
| Routed GDS, merged | `build/handoff_1067/vlsu.gds` (`make g1067-handoff`) |
| Netlist, with and without physical-only cells | `build/handoff_1067/vlsu.v`, `vlsu_physical.v` |
| LEF abstract, equal to release 1.2's | `build/handoff_1067/vlsu.lef` |
| Timing models at SS and FF, SPEF at each, each corner written in a session of its own | `build/handoff_1067/vlsu_ss.lib`, `vlsu_ff.lib`, `vlsu_ss.spef`, `vlsu_ff.spef` |
| Constraints of each mode, plain SDC | `build/handoff_1067/sdc/*.sdc` |
| Chain report of the grade | `build/handoff_1067/scan_chains.rpt` |
| Pin order, the same as release 1.2's | [doc/pin_order.csv](doc/pin_order.csv) |
| Sign-off record | [runs/g1067.rst](runs/g1067.rst), `runs/signoff.csv` (`vlsu_1067`) |
| Pictures | [doc/images/vlsu_1067_floorplan.png](doc/images/vlsu_1067_floorplan.png), [doc/images/vlsu_1067_routed.png](doc/images/vlsu_1067_routed.png) |

[doc/integration.rst](doc/integration.rst), section "The 1066.7 MHz grade", gives the cluster the
budgets, power, drop, views and how to swap grades.

## Release 1.2

Release 1.2 is commit 1a78d0d, the commit of its release build `release-1.2`; the commits after it
change only documents, run records, `runs/signoff.csv` with the ECO's recorded figures, and the
tools page, none of what the build reads. The release run, `signoff run signoff/vlsu_eco1.toml -j 12
--release` on the same build after `make signoff` and beside `make handoff`, ended in **SIGNOFF
PASS** (30 checks passed, the record compared 27 of 27, 4,836 s). It hands over the release 1.1 layout with
ECO 1, a metal-only change on its spare cells. The run record is [runs/eco-1.rst](runs/eco-1.rst),
and the plan of the change as built is [eco/README.rst](eco/README.rst).

- **Serialize bit.** `CONTROL` bit 1 (`serialize`, reset 0 by `rst_n`) makes the slice accept a
  micro-op only when none is outstanding. While it is 1, `uop_ready` is high only after a cycle in
  which the slice was idle and `uop_ready` was low, so two micro-ops are never taken in consecutive
  cycles. It is written like the hash bit, once the slice is idle. With the bit at 0 the slice
  behaves as release 1.1, cycle for cycle. The interface gives the exact cycles.
- **IDCODE.** The version field is 1, so the IDCODE reads `0x10051001` and test can tell the two
  metal revisions apart.
- **How it was made.** The frozen RTL and the flow are unchanged, so `make` rebuilds release 1.1
  byte for byte first. The RTL and testbench changes are patches in `eco/`, applied to copies in the
  build folder, and the patched RTL is synthesized with the frozen script for the equivalence check.
  `flow/eco1.tcl` reconnects ten spare cells (eight in the register port region, two in the
  sequencer region), including the spare flop, which joins the clock leaf of `cfg_hash` and chain 0
  behind a spare scan mux, and routes only the 30 nets whose pins changed. The review of the plan
  gave ten findings (E1 to E10 in [doc/design_review.rst](doc/design_review.rst)).
- **Masks.** The base layers up to M1, M8, M9 and their vias are unchanged; V1 and M2 to M7 with
  their vias change, 12 masks ([doc/integration.rst](doc/integration.rst) tells the top what to run
  again).

| Deliverable | Where |
|---|---|
| Routed GDS, merged | `build/handoff/vlsu.gds` (`make handoff`) |
| Netlist, with and without physical-only cells | `build/handoff/vlsu.v`, `build/handoff/vlsu_physical.v` |
| LEF abstract with the M8 and M9 grid, equal to release 1.1's | `build/handoff/vlsu.lef` |
| Timing models at SS and FF, SPEF at each | `build/handoff/vlsu_ss.lib`, `vlsu_ff.lib`, `vlsu_ss.spef`, `vlsu_ff.spef` |
| Constraints of each mode, plain SDC | `build/handoff/sdc/*.sdc` |
| Masks that change against release 1.1 | `build/handoff/masks.txt`, listed in [runs/eco-1.rst](runs/eco-1.rst) |
| Pin order, unchanged | [doc/pin_order.csv](doc/pin_order.csv), generated by `scripts/pin_order.py` |
| Bump map, unchanged | [doc/images/vlsu_bump_map.png](doc/images/vlsu_bump_map.png), generated by `scripts/bump_map.py` |
| Scan and BIST simulation results | [runs/scan-bist.rst](runs/scan-bist.rst) |
| Sign-off record | [runs/eco-1.rst](runs/eco-1.rst), `runs/signoff.csv` |

## Release 1.1

Release 1.1 is commit 2c2153d, the commit of its release run; the commits after it change only
documents, run records and a timing report (`make stage-timing`), none of what the build reads. It hands over the layout of run `final-13` (commit ec2b8bb), which the
release build `release-1.1` at 2c2153d reproduced byte for byte. That layout was rebuilt from the
frozen RTL on the frozen outline to correct three faults of release 1.0 that the cluster top could
not accept. The run record is [runs/release-1.1.rst](runs/release-1.1.rst).

- **Bumps.** The drop analysis of release 1.0 fed each rail from a 50 um grid of its own, 20 bumps
  in all, where the shared 50 um array over the die has 12 sites, six a rail. Its drop figures (1.16%
  VDD, 2.13% VSS) therefore rested on 1.7 times the bump density that the block will have. Measured
  again on the 1.0 layout with the shared array, VSS dropped 2.76% and 2.61% with the two
  checkerboard assignments, over the 2.4% limit. The M9 straps now cover the core in groups of two
  VDD and two VSS straps (2.96 um), so every pad sits over two straps of its own rail, and the M8
  straps are 2.0 um. Both assignments and the row pattern stay within the limit (above). The
  integration notes state the array's position, the pattern, the R0 orientation and the current a
  bump as requirements on the top.
- **Timing model.** The 1.0 model gave `uop_data[0]` 29.7 ps less setup than the block needs at SS,
  and `uop_data[3]` 23.5 ps, because its writer follows no path through a full adder's
  output-to-output arc. The check sampled 36 of 1,766 ports. Synthesis and repair now bar the full
  adder, the check compares every port with an arc at SS and FF, the views' constraints restate two
  exceptions in forms that the writer keeps, and every input's first cell stands at its pin.
- **Spare cells.** 448 spares (flops, NAND2, NOR2, inverters, AO21, AO22, mux pairs and buffers)
  with 64 tie cells, about 1% of the placed cells, stand in 22 unit regions with their inputs tied
  low, named `spare_<unit>_<kind>_<n>`.

| Deliverable | Where |
|---|---|
| Routed GDS, merged | `build/handoff/vlsu.gds` (`make handoff`) |
| Netlist, with and without physical-only cells | `build/handoff/vlsu.v`, `build/handoff/vlsu_physical.v` |
| LEF abstract with the M8 and M9 grid | `build/handoff/vlsu.lef` |
| Timing models at SS and FF, SPEF at each | `build/handoff/vlsu_ss.lib`, `vlsu_ff.lib`, `vlsu_ss.spef`, `vlsu_ff.spef` |
| Constraints of each mode, plain SDC | `build/handoff/sdc/*.sdc` |
| Pin order | [doc/pin_order.csv](doc/pin_order.csv), generated by `scripts/pin_order.py` |
| Bump map | [doc/images/vlsu_bump_map.png](doc/images/vlsu_bump_map.png), generated by `scripts/bump_map.py` |
| Scan and BIST simulation results | [runs/scan-bist.rst](runs/scan-bist.rst) |
| Sign-off record | [runs/release-1.1.rst](runs/release-1.1.rst), `runs/signoff.csv` |

The views are built, not committed, and [doc/integration.rst](doc/integration.rst) tells the top's
owner how to use them.

## Release 1.0

Release 1.0 is commit e9a4002. It handed over the layout of run `final-12` (commit 4aabf9e), which
signed off in SIGNOFF PASS, and its release run at commit c90a9db passed as well
([runs/release-1.0.rst](runs/release-1.0.rst)). Its static IR drop figures rested on the wrong bump
count, its timing model was optimistic on two micro-op inputs, and it had no spare cells, so it is
replaced by release 1.1.

## RTL freeze

The RTL is frozen at commit de70c70. From then on an RTL change needs a reason from a report, a
review or a failing test, named in its commit. The outline that 53% utilization gives for the placed
design at `REPLAY_DEPTH` 12 (run `final-11`) is fixed with it:

| Outline | Width x height | Area |
|---|---|---|
| Die | 136.08 x 204.12 um (3:2) | 27,776.7 um2 |
| Core | 131.76 x 199.80 um | 26,325.6 um2 |
| Utilization at placement | | 53.2% (cells and taps 7,444 um2, macros 6,554 um2) |

## Using the repository

Tools the project needs: the `signoff` command (the project's sign-off), the team's synthesis,
layout, simulation and equivalence tools (versions and roles in [tools/README.rst](tools/README.rst)),
the OpenROAD flow scripts with the ASAP7 platform, OpenROAD and KLayout (pictures and the GDS merge),
Verilator (which the sign-off command runs the testbench in) and, for `make model`, the Debian
package rumur.

| Command | What it does |
|---|---|
| `bash .ci/run` | The test command of CI: bench, coverage and mutants, synthesis, the flow through placement with its checks, equivalence, the early sign-off, the floorplan and scan checks, the patched bench with the ECO configuration's lock and design checks, and the bench at 1066.7 MHz with the grade configuration's lock and design checks |
| `make synth` | Synthesis, with cell, flop and SLVT counts |
| `make flow-place`, `make -f tools/flow.mk flow-final` | The layout flow through placement, or to GDS |
| `make equiv` | Equivalence of the synthesized and placed netlists with the RTL |
| `make bench`, `make mutants` | The testbench, coverage and mutants through the sign-off command |
| `make model` | The Murphi models of the arbitration protocol and the request pipeline (outside CI) |
| `make own-checks` | The project's own checks: scan shift, reset state and MBIST on the netlist, SLVT share, outline, chains, clock insertion and skew, and the drop analysis's feed points against the layout's straps |
| `make eco-layout g1067-final` | Both grades' layouts from a clean checkout: release 1.1, ECO 1 on it (release 1.2), and the 1066.7 MHz grade |
| `make signoff` | Everything from a clean checkout to GDS: release 1.1 with its full sign-off run (figures recorded in `runs/signoff.csv`) and own checks, then ECO 1 on its routed database, signed off with `signoff/vlsu_eco1.toml`, and the own checks on the ECO layout |
| `make handoff` | The hand-off views of the ECO layout in `build/handoff/` (GDS, netlists, LEF, timing models at SS and FF, SPEF, plain SDC per mode), the timing model check, the pin order check, the abstract against release 1.1's, and the mask list |
| `make eco-layout`, `make eco-signoff` | ECO 1 on the release 1.1 database (`flow/eco1.tcl`), and its sign-off with its own checks |
| `make eco-bench`, `make eco-paths`, `make eco-picture` | The patched testbench in the simulator, the timing of the ECO's endpoints in every mode, and the picture of the nets that the ECO routed |
| `make masks`, `make masks-bad-input` | The layers whose shapes differ between the release 1.1 and ECO GDS, and the comparison's bad input (one M1 shape moved) |
| `make g1067-final` | The 1066.7 MHz grade's layout to GDS (variant `g1067`, release 1.2's netlist, `flow/config_1067.mk`, `constraints/1067/`) |
| `make g1067-signoff` | `signoff/vlsu_1067.toml` on the grade's layout with the record, then the own checks on it (`make g1067-own-checks`) |
| `make g1067-handoff` | The grade's views in `build/handoff_1067/`, the model check at SS and FF, the pin order, and the LEF and models compared with release 1.2's |
| `make g1067-ir-patterns`, `make g1067-early-checks`, `make g1067-bad-inputs` | The grade's drop with the other bump patterns, its lock, design and bench checks, and the bad inputs of its own checks |
| `make g1067-trial`, `make path-classes` | The trial through global route, and the setup endpoints within 10% of the period sorted by cause (`PATH_SPEF` for a routed stage) |
| `make power-split`, `make vt-by-unit` | Both grades' sign-off power split into internal, switching and leakage, and their cells by unit and Vt |
| `make pin-order` | Writes `doc/pin_order.csv` from the final DEF |
| `make netlist-record` | The scan, reset and MBIST netlist runs, and their excerpts in `runs/excerpts/` |
| `make power-phases` | Power of each phase of the workload on the routed layout |
| `make flow-floorplan-picture` | The floorplan picture from the final DEF |
| `make bump-map` | The bump map: pads of the signed-off assignment over the final layout's M8 and M9 straps |
| `make ir-patterns` | The static drop with the other checkerboard assignment and with the rails alternating by rows, each a sign-off run of its own |
| `make release-mended` | Releases 1.3, 2.1 and 3.1 from a clean checkout: the four start layouts, ECO 2 on three of them (`flow/eco2.tcl`), the three release runs with their own checks and the TAP bench, the hand-offs, and the mends' tests with their bad input (tools/vlsu_mended.mk) |
| `make eco2-signoff`, `make g1067-eco2-signoff`, `make narrow-eco2-signoff` | One mended design's sign-off with the record, its own checks and the TAP bench |
| `make mended-tests`, `make mended-tests-bad-input` | `regport_reset`, `store_age` and the TAP bench on the mended sources, and on release 1.2's, where each must fail |
| `make stage-timing` | Setup of one group of paths (the register port's counters by default) at each stage from global placement to the final layout; `STAGE_RESULTS` names another build's results to compare two flows |

`build/` is a link to a folder under /var/cache, made by hand and never committed.

## Documents

- [doc/specification.rst](doc/specification.rst): the design, its units, pipeline, ordering rules,
  floorplan, clocking, power grid, resets, MBIST, TAP, scan and derived sizes.
- [eco/README.rst](eco/README.rst): the plan of ECO 1 as built, its patches and spare cells.
- [mends/README.rst](mends/README.rst): ECO 2 of releases 1.3, 2.1 and 3.1, its patch, logic, spare
  cells and checks.
- [doc/interface.rst](doc/interface.rst): every port, the micro-op packing, the register map, the TAP
  and the outcome wherever requests meet.
- [doc/design_review.rst](doc/design_review.rst): the review findings with their fixes and covering
  tests.
- [doc/integration.rst](doc/integration.rst): what the cluster top needs: clock, port budgets, power,
  the bump array it must place, resets, scan, MBIST, spare cells, the hand-off views and the known
  limits.
- [doc/pin_order.csv](doc/pin_order.csv): every pin by side, in order, with its layer and position.
- [runs/](runs/README.rst): the run table and records.
