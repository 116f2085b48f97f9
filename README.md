# Grimsby-IFU

Grimsby-IFU is the bundle fetch and slot-steering unit of a GPU shader core.
It holds the PCs of the core's 32 resident waves, fetches 256-bit lines from
the instruction cache into per-wave windows, reads one bundle per clock on
each of two issue ports, splits it by its template into up to four slots and
four literals, and steers the slots into six execution-unit queues. It is
closed as one flat block, `grimsby_ifu`, on ASAP7 with RVT and LVT cells only.
Release 3.0 is the 1.15 GHz speed grade: `core_clk` 0.869 ns and `axi_clk`
1.738 ns at the SS corner, with the registers of revision 2, in the outline,
pins and spare grid of release 2.0. `QUEUE_DEPTH` is 17.

![layout](runs/layout_3.0.png)

## Targets and results

Release 3.0 is commit 8333995: `make signoff` in a fresh clone of it with an
empty `build/` rebuilt the layout and its views and ended in `SIGNOFF PASS
grimsby_ifu: 29 passed` (lock not applicable outside the working tree, where
it passes), with every project check and both wrap runs passing, in 45
minutes (run records, Release sign-off). Its final DEF (md5 f9f5589a) equals
the layout whose sign-off run recorded the figures below, and later commits
change only records and documents. Other figures come from the project's
checks and reports on the same layout (run records, Release 3.0: the 1.15
GHz speed grade). Slack is from sign-off's own timer. Releases 2.1, 2.0, 1.1
and 1.0, with their tables, are in the release notes
(`doc/release_notes.rst`).

| target | specification | measured | source |
|---|---|---|---|
| core_clk | 0.869 ns (1.15 GHz) at SS, 0.63 V, 100 C | setup slack +18.5 ps (func), +4.69 ns (shift) | sign-off `slack` |
| axi_clk | 1.738 ns, divided from core_clk, edge-aligned | timed with core_clk, minimum period 567 ps at SS | sign-off `slack`, Liberty abstract |
| hold | 8 ps uncertainty, both modes | hold slack +5.8 ps at FF in both modes | sign-off `slack` |
| uncertainty, derates, port budgets | 30/55/8 ps, 5% OCV, 380/475/430/520/760 ps | held by the SDC | sign-off `sdc`, `constrained`, `exceptions` |
| clock skew, port registers | sign-off's 5% or 30 ps | core_clk port registers within 20.3 ps of their mean at SS (limit 43.5 ps) | sign-off `clocks` |
| latency, selection to queue write | at most 7 cycles | 6 | bench `latency`, sign-off `goals` |
| burst throughput | 8 slots a clock | 8,000 slots per 1,000 cycles | bench `workload`, sign-off `goals` |
| sustained throughput | 6 slots a clock | 6,000.0 on the mixed workload; 5,999.7 on the shuffled mix (not a target) | bench `workload`, sign-off `goals` |
| drop-in for 2.0 | outline, pins, macro places and spare grid of 2.0 | LEF, pin order and spare map equal 2.0's byte for byte; 68 spare groups, none used | sign-off `rebuilt`, `make check-pins`, `make check-spares` |
| Vt | no SLVT, RVT at least 30% | no SLVT instance or GDS cell; RVT 81.0% placed, 82.7% after the tree, 81.3% routed | `make vt-all` |
| outline | 192.564 x 160.92 um, goal 30,900 to 31,000 um2 | 30,987 um2, as 2.0 | sign-off `goals` |
| starting utilization | floorplan check 56 +/- 2% | 56.3% without spares, 56.9% with them | `make check-floorplan` |
| static IR drop | 3% on VDD and VSS, 1.5 mW a macro | 1.78% on VDD, 1.63% on VSS (estimate) | sign-off `ir` |
| DRC, LVS | no error beyond a stock block's | 0 router violations, no DRC rule beyond the stock ones, LVS clean | sign-off `drc`, `lvs`, `routing` |
| coverage, mutants | 90%; 26 of 30 and 14 of 20 | 99.5% of lines, 99.7% of branches; 29 of 30 and 19 of 20 | sign-off `coverage`, `mutants` |
| equivalence | final netlist equal to RTL | proved | sign-off `equiv`, `rtl`; `make equiv` |
| scan | 16 chains, axi_clk flops apart, spare flops scanned | 15 core chains of 1,268 or 1,269 flops, one axi_clk chain of 111, all shift | `make scan-sim` |
| power | not a target | 110.3 mW on the workload at 0.869 ns (101.8 mW for 2.0 at 0.952 ns); leakage 1.888 mW at SS (estimates) | sign-off `power`, Liberty abstract |
| CI time | aim of 30 minutes | 22 min 29 s for commit 0968a82, 21 steps passed (run records, CI time) | `.ci/run` |

## Open

* Global routing still overflows before detailed routing: 69 tracks at the
  first global route and 54 after repair, nearly all horizontal over the
  steering crossbar. Three attempts failed and the fourth, padding the
  crossbar's gates, halved it; detailed routing closes it with no violation
  (run records, Release 3.0, Global-route overflow).
* The flow's own routed setup figure is -16.2 ps, on `scan_en` into queue
  entry clock gates, which only the flow's functional session times; it is
  listed in `signoff/pending`.
* Hold on the memory inputs is met mostly by clock arrival (64 hold buffers
  feed memory pins, against 540 on the unchanged RTL), but the registers that
  capture the queue ready inputs were not moved to chosen tree leaves; one
  hold buffer sits on a ready path within the 40 ps setup guard (+27.6 ps).
* Two mutants survive in logic that 3.0 added (the in-use copy's release
  term and the held-bit select of the redirect's window test). The revision
  2 bench is locked, so their tests wait for its next revision.
* The `ic_fill_tag` inputs reach a one-hot decode ahead of their register,
  so their setup arcs rose by up to 157 ps at SS (integration notes,
  section Release 3.0); the port budget holds in sign-off.
* The macros' timing and power views are typical-only, so every path
  through them and the power and IR figures are estimates.
* The all-or-none accept costs mixes whose waves change queue sets a few
  slots in 10,000 cycles (5,999.7 per 1,000 on the shuffled mix).
* The fill-error reset mutant of earlier releases, the untested first cycle
  of a new queue threshold (review table R30), the refusal counts as ranges
  in traffic, and a SNAPSHOT or DROPPED write caught by an AXI reset remain
  as in 2.1 (release notes).
* No flat chip timing with the block has been run.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file; `grimsby_ifu.v` is the top |
| `models/` | the project's behavioural models of the two SRAM macros |
| `tb/` | the self-checking testbench of revision 2, its reference model, the reset X check and the second tops of the refusal and DROPPED wrap runs |
| `constraints/` | SDC by clock and interface, for the `func` and `shift` modes |
| `flow/` | the layout flow library (`flow/lib`), the block's setup, floorplan and clock files, scan swap, stitch and reorder, the make files of the views, the growth report and the crossing report |
| `model/` | Murphi models of the fetch protocol and pipeline (`make model`, outside CI) |
| `scripts/` | the project's own checks, the pin table reader, the reports of failing path groups and hold buffers, and the record pictures |
| `signoff/` | the sign-off configuration (`grimsby_ifu.toml`), the specification's limits and the pending list |
| `doc/` | specification (`plan.rst`), ports and registers, review table, verification, model checking, integration notes (`integration.rst`), release notes (`release_notes.rst`) |
| `runs/` | run table, records of the runs that decided something, layout pictures, `signoff.csv` |
| `views/` | the committed hand-off views: those of 3.0 under `views/3.0/` (LEF abstract, Liberty abstracts at SS and FF, pin order, spare map; written by `make views update-views`), those of 2.1, 2.0 and 1.1 under `views/2.1/`, `views/2.0/` and `views/1.1/`, and those of 1.0 in `views/` |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools; see `tools/README.rst` |

## Building and testing

`make` builds release 3.0 from synthesis to GDS and the layout picture under
`build/grimsby_ifu/` (a few minutes on eight threads). Each stage writes
an ODB and a DEF. `make views` writes the hand-off views under
`build/grimsby_ifu/views/`, and `make update-views` copies the committed ones
to `views/3.0/`. `make checks` runs the project's own checks on the result,
the pin table and spare map comparisons among them, and `make wrap` and
`make dropped-wrap` run the refusal counter wrap and the saturated DROPPED
clear. `make path-groups` and `make hold-buffers` write the reports that the
run records quote.

Releases 2.0 and 2.1 are what commit 5a81522 builds and signs off; their
views and records stay committed, and the 2.1 metal-only route is no longer
in make or CI.

`make signoff` builds the layout and its views, runs the whole sign-off
(`signoff/grimsby_ifu.toml`), the checks and both wrap runs, and fails if
any of them fails. `make model` runs the Murphi models.

The test command is `bash .ci/run`. It runs the function sign-off (lock,
design, bench, mutants and coverage), the flow at full size through
detailed routing and the GDS, the flow gate on slack and router violations,
the early sign-off of the placed layout, the floorplan check, the pin order
against the pin table, the spares against the spare map, equivalence of the
final netlist with the RTL, the scan shift simulation, the reset X check,
the routed-layer check, the Vt mix of every stage, both wrap runs, and the
timing ECO stage on a damaged copy of the routed layout with the
equivalence of its netlist. Independent steps run side by side on fixed CPU
sets. It ends with a table of the steps and a line `N passed, M failed`.

## Tools

Everything that names the synthesis, layout, simulation and equivalence
tools, with their versions and the step that each one runs, stands in
`tools/` and is described in `tools/README.rst`.

Required tools: the `signoff` command, which is the project's sign-off (only
SIGNOFF PASS is signed off); the synthesis, layout, simulation and
equivalence tools named in `tools/README.rst`; OpenROAD, KLayout, Verilator
and ImageMagick's `convert`; rumur for `make model` only; and the ASAP7
platform of OpenROAD-flow-scripts under `$FLOW_HOME`.
