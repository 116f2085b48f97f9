# Grimsby-IFU

Grimsby-IFU is the bundle fetch and slot-steering unit of a GPU shader core.
It holds the PCs of the core's 32 resident waves, fetches 256-bit lines from
the instruction cache into per-wave windows, reads one bundle per clock on
each of two issue ports, splits it by its template into up to four slots and
four literals, and steers the slots into six execution-unit queues. It is
closed as one flat block, `grimsby_ifu`, on ASAP7 with RVT and LVT cells only,
at 1.05 GHz (0.952 ns) at the SS corner. `QUEUE_DEPTH` is 17.

![layout](runs/layout.png)

## Targets and results

Figures are from the whole sign-off run on the layout of commit 0a7ab6d
(run records, Final sign-off), unless the row names another source. The
bench has since gained reads of the snapshot registers after each reset
(commit bc11625), for which lock, design, bench, coverage, mutants and goals
were run again.

| target | specification | measured | source |
|---|---|---|---|
| core_clk | 0.952 ns (1.05 GHz) at SS, 0.63 V, 100 C | setup slack +35.7 ps (func), +4.72 ns (shift) | sign-off `slack` |
| hold | 8 ps uncertainty, both modes | hold slack +4.4 ps at FF | sign-off `slack` |
| uncertainty, derates, port budgets | 30/55/8 ps, 5% OCV, 380/475/430/520/760 ps | held by the SDC | sign-off `sdc`, `constrained`, `exceptions` |
| clock skew, port registers | sign-off's 5% or 30 ps | 27.5 ps skew; port registers within 15.6 ps of the mean | sign-off `clocks` |
| latency, selection to queue write | at most 7 cycles | 6 | bench `latency` |
| burst throughput | 8 slots a clock | 8,000 slots per 1,000 cycles | bench `workload` |
| sustained throughput | 6 slots a clock | 6,000 slots per 1,000 cycles (port-disjoint queues); 5,999 with mixed bundles | bench `workload` |
| queue depth | 8 to 30, planned 24 | 17 (run records, Setting QUEUE_DEPTH) | synthesis and placement survey |
| queue ride-out | half the depth | 8 cycles of stall ridden out | bench `full`, `workload` |
| Vt | no SLVT, RVT at least 30% | no SLVT instance or GDS cell; RVT 77.9% | `make vt-all` |
| utilization | 56% starting, 1.2:1 | 55.9% at the floorplan, core aspect 1.199; 60.9% routed | `make check-floorplan`, sign-off `placement` |
| static IR drop | 3% on VDD and VSS, 1.5 mW a macro | 1.65% | sign-off `ir` |
| layers | signals M1 to M7, one in three M7 tracks reserved | met; 1,004 of 3,011 M7 tracks blocked | `make check-routed`, sign-off `routing` |
| instances | about 85,000 as placed | 84,316 cells and 12 macros at placement; 92,888 after the tree and hold repair | run records |
| DRC, LVS, antennas | no error beyond a stock block's | 0 router violations, no DRC rule beyond the stock ones, LVS clean | sign-off `drc`, `lvs`, `routing` |
| coverage, mutants | 90%; 26 of 30 and 14 of 20 | 100% lines and branches; 29 of 30 and 20 of 20 with the bench of bc11625 (28 of 30 in the whole run) | sign-off `coverage`, `mutants` |
| equivalence | final netlist equal to RTL | proved | sign-off `equiv`, `rtl`; `make equiv` |
| scan | 16 chains, axi_clk flops apart | 15 core chains of 1,241 or 1,242 flops, one axi_clk chain of 111, all shift | `make scan-sim` |
| power | not a target | 100.0 mW on the workload at 0.952 ns, 65 mW of it in the macros (estimate) | sign-off `power` |

## Status

The block is signed off: the whole sign-off run on the layout of commit
0a7ab6d ended in `SIGNOFF PASS grimsby_ifu: 28 passed`, and the project's own
checks (`make checks`) pass on the same layout. `signoff/pending` lists
nothing.

RTL freeze is declared at commit 1aeba18, the last RTL change. Its outline,
from the 56% starting utilization: die 192.56 x 160.92 um (30,987 um2), core
190.40 x 158.76 um.

Open, and written down where they belong:

* The sustained figure of 6,000 comes from a workload whose two ports name
  disjoint queues. With mixed bundles the all-or-none accept blocks at the
  head of each port and the rate is 5,999 (review table R24, Verification).
* 92,888 cells after the clock tree and hold repair, above the plan's 85,000;
  `QUEUE_DEPTH` was set at placement, where the count is 84,328 with the
  macros.
* The macros' timing and power views are typical-only, so every path through
  them and the power and IR figures are estimates.
* The ECO stage (`make eco`) is written and was shown to repair a damaged
  copy of the layout, but stays outside the default chain since the routed
  layout needs no repair.
* The fill-error reset mutant survives; no port can observe it
  (Verification, Mutants).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file; `grimsby_ifu.v` is the top |
| `models/` | the project's behavioural models of the two SRAM macros |
| `tb/` | the self-checking testbench, its reference model and the reset X check |
| `constraints/` | SDC by clock and interface, for the `func` and `shift` modes |
| `flow/` | the layout flow library (`flow/lib`), the block's setup, floorplan and clock files, scan swap and stitch |
| `model/` | Murphi models of the fetch protocol and pipeline (`make model`, outside CI) |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, the specification's limits and the pending list |
| `doc/` | specification (`plan.rst`), ports and registers, review table, verification, model checking |
| `runs/` | run table, records of the runs that decided something, layout pictures, `signoff.csv` |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools; see `tools/README.rst` |

## Building and testing

`make` builds every stage from synthesis to GDS and the layout picture under
`build/grimsby_ifu/` (about five minutes on eight threads). Each stage writes
an ODB and a DEF. `make checks` runs the project's own checks on the result,
and `make signoff` rebuilds, runs the whole sign-off and then the checks.
`make model` runs the Murphi models.

The test command is `bash .ci/run`. It runs the function sign-off (lock,
design, bench, mutants and coverage), the flow at full size through detailed routing
and the GDS, the flow gate on slack and router violations, the early
sign-off of the placed layout, the floorplan check, equivalence of the final
netlist with the RTL, the scan shift simulation, the reset X check, the
routed-layer check and the Vt mix of every stage. It ends with a line
`N passed, M failed`.

Required tools: the `signoff` command, which is the project's sign-off (only
SIGNOFF PASS is signed off); the synthesis, layout, simulation and
equivalence tools named in `tools/README.rst`; OpenROAD, KLayout, Verilator
and ImageMagick's `convert`; rumur for `make model` only; and the ASAP7
platform of OpenROAD-flow-scripts under `$FLOW_HOME`.
