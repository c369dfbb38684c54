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

Floorplan of the routed layout (run `final-12`), 136.08 x 204.12 um, with the routing hidden: the
eight banks in two mirrored columns on the east around their shared channel, the four return buffers
on the west, the lanes, arbiter and crossbars between them, the register port and TAP in the south,
and the clock trunk from the `clk` pin at the southwest corner. `make flow-floorplan-picture` draws
it from the final DEF. The routed picture is kept in the run record, [runs/final-12.rst](runs/final-12.rst).

**Status: signed off (release 1.0).** Run `final-12`, `make signoff` from a clean checkout of
commit 4aabf9e with an empty build folder, ended in **SIGNOFF PASS** (28 checks passed, the rest not
applicable, in 5,315 s at 8 jobs), with its figures recorded in `runs/signoff.csv`, and the
project's own checks passed on the same layout (8 of 8). Hold at FF is at least +10.4 ps and setup at
SS is met in all five modes. The verdict lines are in `runs/excerpts/final-12-signoff.txt`. The
release run of 1.0 (`signoff run --release` at commit c90a9db on the same layout) also ended in
SIGNOFF PASS, with the record compared 25 of 25 ([runs/release-1.0.rst](runs/release-1.0.rst)).

One item of the hand-off stays open, in `signoff/pending` under a key of the project's own, added
after that run: the timing model misses the routed block's setup on `uop_data[0]` by 29.7 ps at SS,
because the model writer follows no path through a full adder's output-to-output arc, so
`make handoff` fails its model check, which compares all 7,058 figures a corner. See Open below.

## Targets and measured results

Figures come from run `final-12`: `make signoff` from a clean checkout of commit 4aabf9e (RTL
de70c70, the frozen outline), with the sign-off figures recorded in `runs/signoff.csv`, unless the
row says otherwise. Runs are recorded in [runs/](runs/README.rst).

| Target | Specification | Measured (`final-12`) | Source |
|---|---|---|---|
| Clock `clk` | 937.5 MHz (1.0667 ns) at SS 0.63 V 100 C, 5% OCV, 28 ps setup uncertainty | setup slack +65.9 ps on clk in func, mbist, tap and capture; every mode met | sign-off `slack`, 90 of 90 |
| Hold | at FF, 8 ps uncertainty, every mode | least +10.4 ps (func, mbist, tap), +12.1 ps (shift, capture) | sign-off `slack` |
| Power | at the two-phase workload's power window | 44.5 mW with the SRAMs at 2.5 and 1.5 mW (estimate) | sign-off `power` |
| Throughput | 4 elements per cycle, conflict-free | 4.000 (also 4.000 for short loads, eight-field and byte stores) | bench `workload` |
| Load latency | at most 8 cycles to the return buffer | 7 | bench `latency` |
| Clock insertion | at most 350 ps, every mode | 300.4 ps (sign-off mean arrival 256.5 ps at SS) | own clock script |
| Clock skew | at most 80 ps, every mode | 39.2 ps (28.3 ps over the registers at sign-off) | own clock script |
| SLVT share | at most 28% of cells | 0.1% (69 of 46,994) of placed cells | own SLVT check |
| Outline | 3:2 at 53% utilization | 136.08 x 204.12 um (1.500), 53.2% placed; die area 27,776.6 um2 as sign-off reads it (goal 27,776 to 27,777) | own outline check, sign-off `goals` |
| Placed cells | about 50,000 (estimate) | 46,994 after routing at `REPLAY_DEPTH` 12 | flow report |
| Scan | 16 chains within 1%, lockups at every change of branch or clock | 16 chains of 672 to 673 flops, 92 lockup latches, every chain shifts on the final netlist | chain report, own scan simulation |
| MBIST | passing on the final netlist, under 40,000 cycles | pass in 2,852 cycles; a planted fault names its macro | own netlist simulation |
| Static IR drop | at most 2.4% per rail at peak | 1.16% VDD, 2.13% VSS (estimate: SRAM power as specified) | sign-off `ir` |
| DRC, LVS | no error beyond a stock block's | pass, pass | sign-off `drc`, `lvs` |
| Equivalence | final netlist equal to the RTL | pass (equiv, rtl) | sign-off |
| Coverage | 90% of lines and branches | 99.9% lines, 99.2% branches | sign-off `coverage` |
| Mutants | 85% of 30, 70% of 20 control | 28 of 30, 19 of 20 | sign-off `mutants` |

## Open

Nothing of the sign-off command is open. The project's own items and known weaknesses:

- **Timing model of `uop_data[0]`** (`signoff/pending`, `timing-model`). The hand-off check compares
  the SS and FF timing models with the routed block's own port timing on every port that has an arc,
  7,058 figures a corner, within 2 ps or 2%. On the 1.0 layout 7,045 agree at SS and 7,054 at FF. The
  setup of `uop_data[0]` is 29.7 ps short at SS and 11.2 ps at FF, and that of `uop_data[3]` 23.5 ps
  and 11.2 ps. Their paths pass a full adder's `CON` to `SN` arc, which the model writer does not
  follow. Nine `rf_data` inputs are up to 2.4 ps pessimistic at SS, and the model keeps 16 checks that
  the constraints exclude (see the integration notes, Known limits). The cluster top must add 30 ps to
  the setup of these two inputs, or time them flat. The layout is frozen and signed off, so no netlist
  change was made for it. The open timer's writer is no substitute (see
  [tools/README.rst](tools/README.rst)).
- The model check's bad input with a driving cell on `clk` passes, because in this tool version the
  driver does not reach the model at all. The other bad input, a model written without the routed
  wires, is rejected.
- Three mutants survive that cannot change any port under any input, as traced in the RTL: the
  arbiter's store order term for lanes whose keys are always equal, a return buffer's output enable
  while MBIST owns the macros, and the completion pop when the count is zero.
- The timing views of both SRAMs are typical only, so every path through them is an estimate with a
  10% derate, and the SRAM power is the specification's figure, so power and IR drop are estimates.
- The VSS rail has eight bumps over the die against VDD's twelve, so its drop (2.13%) takes 89% of the
  2.4% limit and leaves 1.9 mV for the levels above.
- Global routing ends with 175 gcell edges over the 75% planning capacity, every one with free
  tracks, and detailed routing is clean.
- The reset bad input (a control register left unreset) is caught only from the unknown start state;
  from all-ones, all-zeros and random starts the register toggles out of step and those runs pass. The
  reset run's summary can count a few more unknown cycles than cycles watched on a bad netlist,
  because its watch starts 8 cycles before its count.
- The floorplan picture assigns the arbiter's and the request crossbar's logic cells by the registers
  they feed, since flat synthesis leaves them no unit names, so the border between the two is an
  approximation.

## Release 1.0

Release 1.0 (git tag `v1.0`) hands the block to the cluster top as the layout of run `final-12`.
`make handoff` builds its views from that layout into `build/handoff/`, and
[doc/integration.rst](doc/integration.rst) tells the top's owner how to use them.

| Deliverable | Where |
|---|---|
| Routed GDS, merged | `build/handoff/vlsu.gds` (`make handoff`) |
| Netlist, with and without physical-only cells | `build/handoff/vlsu.v`, `build/handoff/vlsu_physical.v` |
| LEF abstract with the M8 and M9 grid | `build/handoff/vlsu.lef` |
| Timing models at SS and FF, SPEF at each | `build/handoff/vlsu_ss.lib`, `vlsu_ff.lib`, `vlsu_ss.spef`, `vlsu_ff.spef` |
| Constraints of each mode, plain SDC | `build/handoff/sdc/*.sdc` |
| Pin order | [doc/pin_order.csv](doc/pin_order.csv), generated by `scripts/pin_order.py` |
| Scan and BIST simulation results | [runs/scan-bist.rst](runs/scan-bist.rst) |
| Sign-off record | [runs/final-12.rst](runs/final-12.rst), `runs/signoff.csv` |

The views are built, not committed. The timing model check of `make handoff` fails on `uop_data[0]` and
`uop_data[3]`, as Open says, and the other views pass their checks (abstract, pin order).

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
| `bash .ci/run` | The test command of CI: bench, coverage and mutants, synthesis, the flow through placement with its checks, equivalence, the early sign-off and the floorplan and scan checks |
| `make synth` | Synthesis, with cell, flop and SLVT counts |
| `make flow-place`, `make -f tools/flow.mk flow-final` | The layout flow through placement, or to GDS |
| `make equiv` | Equivalence of the synthesized and placed netlists with the RTL |
| `make bench`, `make mutants` | The testbench, coverage and mutants through the sign-off command |
| `make model` | The Murphi models of the arbitration protocol and the request pipeline (outside CI) |
| `make own-checks` | The project's own checks: scan shift, reset state and MBIST on the netlist, SLVT share, outline, chains, clock insertion and skew |
| `make signoff` | Everything from a clean checkout to GDS, the full sign-off run with its figures recorded in `runs/signoff.csv`, then the own checks |
| `make handoff` | The hand-off views in `build/handoff/` (GDS, netlists, LEF, timing models at SS and FF, SPEF, plain SDC per mode), the timing model check and the pin order check |
| `make pin-order` | Writes `doc/pin_order.csv` from the final DEF |
| `make netlist-record` | The scan, reset and MBIST netlist runs, and their excerpts in `runs/excerpts/` |
| `make power-phases` | Power of each phase of the workload on the routed layout |
| `make flow-floorplan-picture` | The floorplan picture from the final DEF |

`build/` is a link to a folder under /var/cache, made by hand and never committed.

## Documents

- [doc/specification.rst](doc/specification.rst): the design, its units, pipeline, ordering rules,
  floorplan, clocking, power grid, resets, MBIST, TAP, scan and derived sizes.
- [doc/interface.rst](doc/interface.rst): every port, the micro-op packing, the register map, the TAP
  and the outcome wherever requests meet.
- [doc/design_review.rst](doc/design_review.rst): the review findings with their fixes and covering
  tests.
- [doc/integration.rst](doc/integration.rst): what the cluster top needs: clock, port budgets, power,
  bumps, resets, scan, MBIST, the hand-off views and the known limits.
- [doc/pin_order.csv](doc/pin_order.csv): every pin by side, in order, with its layer and position.
- [runs/](runs/README.rst): the run table and records.
