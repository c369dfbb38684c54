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

Floorplan of the routed layout (run `final-13`, release 1.1), 136.08 x 204.12 um, with the routing
hidden: the eight banks in two mirrored columns on the east around their shared channel, the four
return buffers on the west, the lanes, arbiter and crossbars between them, the register port and
TAP in the south, and the clock trunk from the `clk` pin at the southwest corner.
`make flow-floorplan-picture` draws it from the final DEF. The routed picture is in the run record,
[runs/release-1.1.rst](runs/release-1.1.rst).

**Status: signed off (release 1.1).** Run `final-13`, `make signoff` from a clean checkout of commit
ec2b8bb with an empty build folder, ended in **SIGNOFF PASS** (28 checks passed, the rest
not applicable, in 5,698 s at 8 jobs), with its figures recorded in `runs/signoff.csv`, and
the project's own checks passed on the same layout (9 of 9). The release build, run `release-1.1`,
repeated it from a clean checkout of commit 2c2153d with an empty build folder on another machine
(`make signoff SIGNOFF_CORES=12`): the same routed DEF byte for byte, **SIGNOFF PASS** again (28
checks passed, 5,080 s at 12 jobs), `runs/signoff.csv` unchanged and the own checks 9 of 9. `make
handoff` then passed every check on that build, the timing model among them (7,058 of 7,058 figures
a corner), and the release run, `signoff run signoff/vlsu.toml --release` at commit 2c2153d on the
same build, ended in **SIGNOFF PASS** (29 checks passed, the record compared
25 of 25). Nothing is open in `signoff/pending`. CI (`.ci/run`) passed all 9 steps in a fresh
clone with an empty home folder at commits 2c2153d and 7b498c6.

## Targets and measured results

Figures come from run `final-13`: `make signoff` from a clean checkout of commit ec2b8bb (RTL
de70c70, the frozen outline), with the sign-off figures recorded in `runs/signoff.csv`, unless the
row says otherwise. Runs are recorded in [runs/](runs/README.rst).

| Target | Specification | Measured (`final-13`) | Source |
|---|---|---|---|
| Clock `clk` | 937.5 MHz (1.0667 ns) at SS 0.63 V 100 C, 5% OCV, 28 ps setup uncertainty | setup slack +27.0 ps on clk in func, mbist, tap and capture; every mode met | sign-off `slack`, 90 of 90 |
| Hold | at FF, 8 ps uncertainty, every mode | least +10.7 ps (func, mbist, tap), +10.7 ps (shift), +10.8 ps (capture) | sign-off `slack` |
| Power | at the two-phase workload's power window | 44.98 mW with the SRAMs at 2.5 and 1.5 mW (estimate) | sign-off `power` |
| Throughput | 4 elements per cycle, conflict-free | 4.000 (also 4.000 for short loads, eight-field and byte stores) | bench `workload` |
| Load latency | at most 8 cycles to the return buffer | 7 | bench `latency` |
| Clock insertion | at most 350 ps, every mode | 306.9 ps (sign-off mean arrival 262.9 ps at SS) | own clock script |
| Clock skew | at most 80 ps, every mode | 37.8 ps in func, mbist and tap, 44.6 ps in shift and capture (32.3 ps over the registers at sign-off) | own clock script |
| SLVT share | at most 28% of cells | 0.2% (105 of 49,170) of placed cells | own SLVT check |
| Outline | 3:2 at 53% utilization | 136.08 x 204.12 um (1.500), 53.6% placed; die area 27,776.6 um2 as sign-off reads it (goal 27,776 to 27,777) | own outline check, sign-off `goals` |
| Placed cells | about 50,000 (estimate) | 49,170 after routing, 448 spares and 64 tie cells among them | flow report |
| Scan | 16 chains within 1%, lockups at every change of branch or clock | 16 chains of 672 to 673 flops, 94 lockup latches, every chain shifts on the final netlist | chain report, own scan simulation |
| MBIST | passing on the final netlist, under 40,000 cycles | pass in 2,852 cycles; a planted fault names its macro | own netlist simulation |
| Static IR drop | at most 2.4% per rail at peak, on the shared 50 um bump array | 1.48% VDD, 1.65% VSS with the signed-off checkerboard (VDD where i + j is even); 1.50% and 1.65% with the other; 1.54% and 1.63% with the rails alternating by rows (estimate: SRAM power as specified) | release run's `ir`, `final-13`'s `ir`, `make ir-patterns` |
| Timing model | agrees with the block on every port | 7,058 of 7,058 figures a corner within 2 ps or 2%, largest difference 1.74 ps (SS), 1.13 ps (FF) | `make handoff` |
| DRC, LVS | no error beyond a stock block's | pass, pass | sign-off `drc`, `lvs` |
| Equivalence | final netlist equal to the RTL | pass (equiv, rtl) | sign-off |
| Coverage | 90% of lines and branches | 99.9% lines, 99.2% branches | sign-off `coverage` |
| Mutants | 85% of 30, 70% of 20 control | 28 of 30, 19 of 20 | sign-off `mutants` |

## Open

Nothing of the sign-off command and nothing of the project's own checks is open. Known weaknesses:

- Setup at SS is +27.0 ps, against +65.9 ps in release 1.0. The worst paths are now the register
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
  the routed wires, is rejected.
- Global routing ends with 47 gcell edges over the 75% planning capacity (175 in release 1.0), every
  one with free tracks, and detailed routing is clean.
- The reset bad input (a control register left unreset) is caught only from the unknown start state;
  from all-ones, all-zeros and random starts the register toggles out of step and those runs pass.
- The floorplan picture and the spare cells find the arbiter's and the request crossbar's logic by
  connectivity, since flat synthesis leaves them no unit names, so the border between the two is an
  approximation.
- The pin placer follows the placement, so the rebuild moved pins along their edges against release
  1.0. The sides, layers and interfaces are unchanged; `doc/pin_order.csv` holds the new order.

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
| `bash .ci/run` | The test command of CI: bench, coverage and mutants, synthesis, the flow through placement with its checks, equivalence, the early sign-off and the floorplan and scan checks |
| `make synth` | Synthesis, with cell, flop and SLVT counts |
| `make flow-place`, `make -f tools/flow.mk flow-final` | The layout flow through placement, or to GDS |
| `make equiv` | Equivalence of the synthesized and placed netlists with the RTL |
| `make bench`, `make mutants` | The testbench, coverage and mutants through the sign-off command |
| `make model` | The Murphi models of the arbitration protocol and the request pipeline (outside CI) |
| `make own-checks` | The project's own checks: scan shift, reset state and MBIST on the netlist, SLVT share, outline, chains, clock insertion and skew, and the drop analysis's feed points against the layout's straps |
| `make signoff` | Everything from a clean checkout to GDS, the full sign-off run with its figures recorded in `runs/signoff.csv`, then the own checks |
| `make handoff` | The hand-off views in `build/handoff/` (GDS, netlists, LEF, timing models at SS and FF, SPEF, plain SDC per mode), the timing model check and the pin order check |
| `make pin-order` | Writes `doc/pin_order.csv` from the final DEF |
| `make netlist-record` | The scan, reset and MBIST netlist runs, and their excerpts in `runs/excerpts/` |
| `make power-phases` | Power of each phase of the workload on the routed layout |
| `make flow-floorplan-picture` | The floorplan picture from the final DEF |
| `make bump-map` | The bump map: pads of the signed-off assignment over the final layout's M8 and M9 straps |
| `make ir-patterns` | The static drop with the other checkerboard assignment and with the rails alternating by rows, each a sign-off run of its own |
| `make stage-timing` | Setup of one group of paths (the register port's counters by default) at each stage from global placement to the final layout; `STAGE_RESULTS` names another build's results to compare two flows |

`build/` is a link to a folder under /var/cache, made by hand and never committed.

## Documents

- [doc/specification.rst](doc/specification.rst): the design, its units, pipeline, ordering rules,
  floorplan, clocking, power grid, resets, MBIST, TAP, scan and derived sizes.
- [doc/interface.rst](doc/interface.rst): every port, the micro-op packing, the register map, the TAP
  and the outcome wherever requests meet.
- [doc/design_review.rst](doc/design_review.rst): the review findings with their fixes and covering
  tests.
- [doc/integration.rst](doc/integration.rst): what the cluster top needs: clock, port budgets, power,
  the bump array it must place, resets, scan, MBIST, spare cells, the hand-off views and the known
  limits.
- [doc/pin_order.csv](doc/pin_order.csv): every pin by side, in order, with its layer and position.
- [runs/](runs/README.rst): the run table and records.
