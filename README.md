# VLSU bank slice

The vector segment load/store bank slice (`vlsu`) executes segment loads and stores for one vector
core. It splits each micro-op into one element stream per field, runs four field lanes with strided
address generators and load replay queues against a 16 KB array of eight single-port SRAM banks,
gathers load elements into 256-bit register images in four return-buffer macros, and writes them
back to the register file. Store images arrive from the register file, and the cache controller
refills and evicts whole 64-byte lines. The block is one flat level in ASAP7 at 937.5 MHz, with full
scan in 16 chains, March C- MBIST of all 12 macros through an IEEE 1149.1 TAP, and five timing modes
(`func`, `mbist`, `tap`, `shift`, `capture`).

<img src="doc/images/vlsu_routed.png" alt="Routed layout of the slice" width="300">

Routed layout, 136.08 x 204.12 um: the eight banks in two mirrored columns on the east around their
shared channel, the four return buffers on the west, the lanes, arbiter and crossbars between them.

**Status: not signed off.** The design is routed to GDS on its frozen outline (run `final-11`), and
every check of the sign-off command that has finished on it passes: function, logic, layout, power,
IR drop, DRC, LVS and setup and hold slack in all five modes at every corner. Its timing audits
(clocks, sdc, constrained, exceptions), which take about 40 minutes a mode on one core, and with them
the run's record of figures (`runs/signoff.csv`), had not finished, so `signoff/pending` lists the
record. The complete run before it, `final-10`, on the previous outline of 133.92 x 200.88 um, ended
in SIGNOFF FAIL with 27 checks passed, clocks, sdc, constrained and exceptions among them, and two
failed: structure, on 104 reserved input bits that the configuration now lists and that pass in
`final-11`, and record. Its verdict lines are in `runs/excerpts/final-10-signoff.txt`.

## Targets and measured results

Figures come from run `final-11` (commit 148c84c: RTL de70c70, the frozen outline) unless the row
says otherwise. Runs are recorded in [runs/](runs/README.rst).

| Target | Specification | Measured | Source |
|---|---|---|---|
| Clock `clk` | 937.5 MHz (1.0667 ns) at SS 0.63 V 100 C, 5% OCV, 28 ps setup uncertainty | setup slack +65.9 ps on clk in func, mbist and tap; every mode met | sign-off `slack`, 90 of 90 |
| Hold | at FF, 8 ps uncertainty | met in every mode; least +0.5 ps (shift and capture at FF), +3.5 ps in func | sign-off `slack` |
| Power | at the two-phase workload's power window | 44.4 mW with the SRAMs at 2.5 and 1.5 mW (`final-10`, estimate) | sign-off `power` |
| Throughput | 4 elements per cycle, conflict-free | 4.000 (also 4.000 for short loads, eight-field and byte stores) | bench `workload` |
| Load latency | at most 8 cycles to the return buffer | 7 | bench `latency` |
| Clock insertion | at most 350 ps, every mode | 300.4 ps | own clock script |
| Clock skew | at most 80 ps, every mode | 39.2 ps | own clock script |
| SLVT share | at most 28% of cells | 0.1% of placed cells (3.8% at synthesis) | floorplan check, synthesis report |
| Outline | 3:2 at 53% utilization | 136.08 x 204.12 um (1.500), 53.2% placed | floorplan check |
| Placed cells | about 50,000 (estimate) | 46,982 after routing at `REPLAY_DEPTH` 12 | floorplan check |
| Scan | 16 chains within 1%, lockups at every change of branch or clock | 16 chains of 672 to 673 flops, 92 lockup latches, every chain shifts on the final netlist | chain report, own scan simulation |
| MBIST | passing on the final netlist, under 40,000 cycles | pass in 2,852 cycles; a planted fault names its macro | own netlist simulation |
| Static IR drop | at most 2.4% per rail at peak | 1.16% VDD, 2.13% VSS (estimate: SRAM power as specified) | sign-off `ir` |
| DRC, LVS | no error beyond a stock block's | pass, pass | sign-off `drc`, `lvs` |
| Equivalence | final netlist equal to the RTL | pass (equiv, rtl) | sign-off |
| Coverage | 90% of lines and branches | 99.9% lines, 99.2% branches | sign-off `coverage` |
| Mutants | 85% of 30, 70% of 20 control | 27 of 30, 19 of 20 | sign-off `mutants` |

## Open

`signoff/pending` holds the one open sign-off item, the record of figures. Known weaknesses:

- Three mutants of run `final-11` survive that cannot change any port under any input, as traced in
  the RTL: the arbiter's store order term for lanes whose keys are always equal, a return buffer's
  output enable while MBIST owns the macros, and the completion pop when the count is zero. A fourth
  survivor of that run, the clearing of the MBIST sticky fail bits at a start, is caught since commit
  8c56db8 by a run with an intermittent macro fault; that was checked on a mutated copy of the RTL,
  and the mutants check has not been run again since.
- Hold slack in the test modes at FF is thin (+0.5 ps), and the timing views of both SRAMs are
  typical only, so every path through them is an estimate with a 10% derate.
- The VSS rail has eight bumps over the die against VDD's twelve, so its drop (2.13%) is the closer
  one to the 2.4% limit.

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
the OpenROAD flow scripts with the ASAP7 platform, OpenROAD, Verilator, KLayout and, for `make model`,
the Debian package rumur.

| Command | What it does |
|---|---|
| `bash .ci/run` | The test command of CI: bench, coverage and mutants, synthesis, the flow through placement with its checks, equivalence, the early sign-off and the floorplan and scan checks |
| `make synth` | Synthesis, with cell, flop and SLVT counts |
| `make flow-place`, `make -f tools/flow.mk flow-final` | The layout flow through placement, or to GDS |
| `make equiv` | Equivalence of the synthesized and placed netlists with the RTL |
| `make bench`, `make mutants` | The testbench, coverage and mutants through the sign-off command |
| `make model` | The Murphi models of the arbitration protocol and the request pipeline (outside CI) |
| `make own-checks` | The project's own checks: scan shift, reset state and MBIST on the netlist, SLVT share, outline, chains, clock insertion and skew |
| `make signoff` | Everything from a clean checkout to GDS, the full sign-off run, then the own checks |

`build/` is a link to a folder under /var/cache, made by hand and never committed.

## Documents

- [doc/specification.rst](doc/specification.rst): the design, its units, pipeline, ordering rules,
  floorplan, clocking, power grid, resets, MBIST, TAP, scan and derived sizes.
- [doc/interface.rst](doc/interface.rst): every port, the micro-op packing, the register map, the TAP
  and the outcome wherever requests meet.
- [doc/design_review.rst](doc/design_review.rst): the review findings with their fixes and covering
  tests.
