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

Routed layout, 133.92 x 200.88 um: the eight banks in two mirrored columns on the east around their
shared channel, the four return buffers on the west, the lanes, arbiter and crossbars between them.

**Status: not signed off.** The design is routed to GDS and the full sign-off run has been made on it
(run `final-10`); what it still fails stands in `signoff/pending`, listed under [Open](#open).

## Targets and measured results

Figures come from run `final-10` (commit 0d78175: RTL de70c70, flow 3e75194) unless the row says
otherwise. Runs are recorded in [runs/](runs/README.rst).

| Target | Specification | Measured | Source |
|---|---|---|---|
| Clock `clk` | 937.5 MHz (1.0667 ns) at SS 0.63 V 100 C, 5% OCV, 28 ps setup uncertainty | flow: setup met, minimum period 993.9 ps (extracted, flow constraints) | `final-10` flow report |
| Hold | at FF, 8 ps uncertainty | flow: no hold violation | `final-10` flow report |
| Throughput | 4 elements per cycle, conflict-free | 4.000 | bench `workload` |
| Load latency | at most 8 cycles to the return buffer | 7 | bench `latency` |
| Clock insertion | at most 350 ps | 312.9 ps (every mode) | own clock script, `final-9` |
| Clock skew | at most 80 ps | 40.8 ps (func, mbist, tap), 45.7 ps (shift, capture) | own clock script, `final-9` |
| SLVT share | at most 28% of cells | 3.8% at synthesis, 0.4% placed | synthesis report, floorplan check |
| Outline | 3:2 at 53% utilization | 133.92 x 200.88 um (1.500), 54% placed | floorplan check, `final-9` |
| Placed cells | about 50,000 (estimate) | 46,934 after routing at `REPLAY_DEPTH` 12 | `final-9` |
| Scan | 16 chains within 1% | 16 chains of 672 to 673 flops, 92 lockup latches | `final-10` chain report |
| MBIST | passing on the final netlist, under 40,000 cycles | 2,852 cycles on the placed netlist | own netlist simulation |
| Coverage | 90% of lines and branches | 99.9% lines, 99.2% branches | sign-off `coverage` |
| Mutants | 85% of 30, 70% of 20 control | 27 of 30, 19 of 20 | sign-off `mutants` |
| Static IR drop | at most 2.4% per rail at peak | see `final-10` sign-off | sign-off `ir` |

## Open

See `signoff/pending` for every item that the sign-off command still fails, each with its figure.
Known weaknesses that are not sign-off items:

- Four mutants survive. Three of them (in the arbiter's store order term, a return buffer's output
  enable and the completion pop) cannot change any port under any input, as traced in the RTL. The
  fourth, the clearing of the MBIST sticky fail bits at the start of a run, can only be seen with an
  intermittent macro fault, which the macro models do not yet offer.
- The die was sized at `REPLAY_DEPTH` 8 to 53% and holds 54% at placement at depth 12; the tree, hold
  and repair buffers take it to 57% after routing.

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
