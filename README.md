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

Figures are from the release sign-off: `make signoff` in a fresh clone of
commit d1a1662 with an empty `build/` (run records, Release sign-off),
unless the row names another source. Slack is from sign-off's own timer.

| target | specification | measured | source |
|---|---|---|---|
| core_clk | 0.952 ns (1.05 GHz) at SS, 0.63 V, 100 C | setup slack +34.5 ps (func), +4.70 ns (shift) | sign-off `slack` |
| hold | 8 ps uncertainty, both modes | hold slack +9.0 ps at FF in both modes | sign-off `slack` |
| uncertainty, derates, port budgets | 30/55/8 ps, 5% OCV, 380/475/430/520/760 ps | held by the SDC | sign-off `sdc`, `constrained`, `exceptions` |
| clock skew, port registers | sign-off's 5% or 30 ps | core_clk port registers within 12.4 ps of their mean at SS (limit 47.6 ps) | sign-off `clocks` |
| latency, selection to queue write | at most 7 cycles | 6 | bench `latency`, sign-off `goals` |
| burst throughput | 8 slots a clock | 8,000 slots per 1,000 cycles | bench `workload`, sign-off `goals` |
| sustained throughput | 6 slots a clock | 6,000.0 slots per 1,000 cycles on the mixed workload over 10,000 cycles; 5,999.2 on the shuffled mix (not a target) | bench `workload`, sign-off `goals` |
| queue depth | 8 to 30, planned 24 | 17 (run records, Setting QUEUE_DEPTH) | synthesis and placement survey |
| queue ride-out | half the depth | 8 cycles of stall ridden out | bench `full`, `workload` |
| Vt | no SLVT, RVT at least 30% | no SLVT instance or GDS cell; RVT 80.7% routed | `make vt-all` |
| outline | frozen at 192.564 x 160.92 um, goal 30,900 to 31,000 um2 | 30,987 um2; 55.6% utilization at the floorplan against the 56% start, 60% routed | sign-off `goals`, `make check-floorplan` |
| static IR drop | 3% on VDD and VSS, 1.5 mW a macro | 1.65% on VDD, 1.50% on VSS | sign-off `ir` |
| layers | signals M1 to M7, one in three M7 tracks reserved | met; 1,003 of 3,009 M7 tracks blocked | `make check-routed`, sign-off `routing` |
| instances | about 85,000 as placed | 84,844 cells and 12 macros at placement; 88,180 routed (run records, Growth after placement) | `make growth-report` |
| DRC, LVS, antennas | no error beyond a stock block's | 0 router violations, no DRC rule beyond the stock ones, LVS clean | sign-off `drc`, `lvs`, `routing` |
| coverage, mutants | 90%; 26 of 30 and 14 of 20 | 99.5% of lines, 99.7% of branches; 29 of 30 and 20 of 20 | sign-off `coverage`, `mutants` |
| equivalence | final netlist equal to RTL | proved | sign-off `equiv`, `rtl`; `make equiv` |
| scan | 16 chains, axi_clk flops apart | 15 core chains of 1,239 or 1,240 flops, one axi_clk chain of 111, all shift | `make scan-chains scan-sim` |
| CI time | aim of 30 minutes | 15 min 13 s (run records, CI time) | `.ci/run` |
| power | not a target | 101.6 mW on the workload at 0.952 ns, 65 mW of it in the macros (estimate) | sign-off `power` |

## Status

Release 1.0 (commit d1a1662) is signed off. `make signoff` in a fresh clone
of it with an empty `build/` ended in `SIGNOFF PASS grimsby_ifu: 30 passed`,
with `lock`, `rebuilt`, `goals` and `record` among them, and `make checks`
passed on the same build. `signoff/pending` lists nothing. Later commits
change only records and documents.

RTL freeze is declared again at commit ec7a9db. The two RTL changes after
the first freeze (a095e1f, which counts a queue pop in its own cycle, and
ec7a9db, which tests the fill and redirect windows without a subtractor)
were made for the failing sustained figure of 5,999 on the mixed workload
(run records, Sustained rate on mixed traffic). The outline is frozen at die
192.564 x 160.92 um (30,987 um2), core 190.404 x 158.76 um, and the
floorplan takes it as given.

Open, and written down where they belong:

* The all-or-none accept holds a refused bundle at its port, so a mix whose
  waves name other queue sets from wave to wave loses a few slots in 10,000
  cycles (5,999.2 per 1,000 on the shuffled mix). The specification claims
  six slots a clock for the mixed workload only (review table R24, R27).
* The macros' timing and power views are typical-only, so every path through
  them and the power and IR figures are estimates.
* The fill-error reset mutant survives; no port can observe it
  (Verification, Mutants).
* The first cycle in which a newly written queue threshold governs is not
  visible at the ports and is not tested (review table R30).
* The worst setup paths (+34.5 ps) are the units' ready inputs into the
  queue counts and the literal store's allocation; the worst hold paths
  (+9.0 ps) are the AXI write data (run records, Worst paths).

## Release 1.0

Release 1.0 is commit d1a1662. It holds the RTL frozen at ec7a9db with
`QUEUE_DEPTH` 17, the flow, constraints and sign-off configuration from
which `make` builds the signed-off layout, and the committed views. The
release sign-off is `make signoff` in a fresh clone of that commit with an
empty `build/`: `SIGNOFF PASS grimsby_ifu: 30 passed` in 65 minutes, with
`make checks` passing (run records, Release sign-off). What is signed off is
the block `grimsby_ifu` as that command builds it, in the `func` and
`shift` modes, against the specification's limits.

`make views` builds the hand-off views from the routed database under
`build/grimsby_ifu/views/`: the ODB, DEF and merged GDS, the netlist with
and without the physical cells, SPEF at the slow and fast extraction
corners, the func and shift SDC as the timer holds them, the LEF abstract,
the Liberty abstracts at SS and FF in func, the pin order and the Vt mix of
every stage. The LEF, both Liberty abstracts and the pin order are
committed under `views/` (`make update-views`), and the sign-off's
`rebuilt` check found them equal to those just built. `make check-views`
reads each committed view and finds every RTL port with its direction in
it. doc/integration.rst is the integrator's reference. The ECO stage
(`make eco`) is a scripted stage on the routed database, shown on a
damaged copy of this layout (run records, ECO stage on a damaged copy).

Open at release: the items listed under Status.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file; `grimsby_ifu.v` is the top |
| `models/` | the project's behavioural models of the two SRAM macros |
| `tb/` | the self-checking testbench, its reference model and the reset X check |
| `constraints/` | SDC by clock and interface, for the `func` and `shift` modes |
| `flow/` | the layout flow library (`flow/lib`), the block's setup, floorplan and clock files, scan swap, stitch and reorder, the make files of the views, the growth report and the crossing report |
| `model/` | Murphi models of the fetch protocol and pipeline (`make model`, outside CI) |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, the specification's limits and the pending list |
| `doc/` | specification (`plan.rst`), ports and registers, review table, verification, model checking, integration notes (`integration.rst`) |
| `runs/` | run table, records of the runs that decided something, layout pictures, `signoff.csv` |
| `views/` | the committed hand-off views: LEF abstract, Liberty abstracts at SS and FF, pin order (written by `make views update-views`) |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools; see `tools/README.rst` |

## Building and testing

`make` builds every stage from synthesis to GDS and the layout picture under
`build/grimsby_ifu/` (about five minutes on eight threads). Each stage writes
an ODB and a DEF. `make views` writes the hand-off views under
`build/grimsby_ifu/views/`, and `make update-views` copies the committed ones
to `views/`. `make checks` runs the project's own checks on the result, and
`make signoff` rebuilds, writes the views, runs the whole sign-off and then
the checks. `make model` runs the Murphi models.

The test command is `bash .ci/run`. It runs the function sign-off (lock,
design, bench, mutants and coverage), the flow at full size through detailed
routing and the GDS, the flow gate on slack and router violations, the early
sign-off of the placed layout, the floorplan check, equivalence of the final
netlist with the RTL, the scan shift simulation, the reset X check, the
routed-layer check and the Vt mix of every stage, with independent steps
side by side on fixed CPU sets. It ends with a table of the steps and a line
`N passed, M failed`.

Required tools: the `signoff` command, which is the project's sign-off (only
SIGNOFF PASS is signed off); the synthesis, layout, simulation and
equivalence tools named in `tools/README.rst`; OpenROAD, KLayout, Verilator
and ImageMagick's `convert`; rumur for `make model` only; and the ASAP7
platform of OpenROAD-flow-scripts under `$FLOW_HOME`.
