# Grimsby-IFU

Grimsby-IFU is the bundle fetch and slot-steering unit of a GPU shader core.
It holds the PCs of the core's 32 resident waves, fetches 256-bit lines from
the instruction cache into per-wave windows, reads one bundle per clock on
each of two issue ports, splits it by its template into up to four slots and
three literals, and steers the slots into six execution-unit queues. It is
closed as one flat block, `grimsby_ifu`, on ASAP7 with RVT and LVT cells only.
Release 3.2 is the 1.15 GHz grade (`core_clk` 0.869 ns and `axi_clk`
1.738 ns at the SS corner) with the registers of revision 2, in 3.0's
outline, pins, macro places and spare grid, with the memory clocks and the
enable-loaded registers clock-gated. It chooses line requests in
round-robin order starting after the wave whose request was chosen last.
`QUEUE_DEPTH` is 17.

![layout](runs/layout_3.2.png)

## Targets and results

Release 3.2 is commit b83d32b. A fresh clone with an empty `build/` ran
`make signoff` on it, which built the layout and its views with eight
threads and ended in `SIGNOFF PASS grimsby_ifu: 29 passed` (lock not
applicable outside the working tree, where it passes), goals included, with
every project check and both wrap runs passing, in 59 minutes (run records,
Release 3.2, Release sign-off). Its final DEF (md5 dd8044a5) and its five
views equal those of the recorded run, and later commits change only
records and documents.

Figures come from the whole sign-off run of the layout of commit bd7020e's
flow (`signoff run signoff/grimsby_ifu.toml --record`, SIGNOFF PASS, 29
passed) and from the project's checks and reports on the same layout (run
records, Release 3.2: line-request order at 1.15 GHz). Slack is from
sign-off's own timer. Release 3.1 is what commit 722b02e builds; its table
and those of earlier releases are in the Grimsby-IFU Release Notes.

| target | specification | measured | source |
|---|---|---|---|
| workload power | at most 104.8 mW (goal) | 74.86 mW (3.1: 74.75 mW, 3.0: 110.35 mW), estimate | sign-off `power`, `goals` |
| power outside the macros | at least 5% below 3.0's 41.03 mW | 26.81 mW, 34.7% below; macros 48.06 mW against 69.32 (estimate) | sign-off `power` split (`runs/power_table_3.2.txt`) |
| leakage at SS | not above 3.0's 1.888 mW | 1.797 mW (1.559 mW at FF) | Liberty abstracts, `views/3.2/` |
| cell area | at most 14,000 um2 (goal) | 13,338.5 um2 (3.1: 13,419.2, 3.0: 14,275.6) | sign-off `placement`, `goals` |
| core_clk | 0.869 ns (1.15 GHz) at SS, 0.63 V, 100 C | setup slack +12.5 ps (func), +4.68 ns (shift) | sign-off `slack` |
| axi_clk | 1.738 ns, divided from core_clk, edge-aligned | timed with core_clk | sign-off `slack` |
| hold | 8 ps uncertainty, both modes | hold slack +8.0 ps at FF in both modes | sign-off `slack` |
| flow's own timing | agrees with sign-off | routed setup +10.1 ps at SS, hold +9.1 ps at FF in both modes | flow gate (`make gate-route`) |
| sizing and Vt recovery | setup kept at 10 ps at SS, hold unchanged | +10.1 ps in the flow's timer, +12.5 ps in sign-off's | `make recover`, sign-off `slack` |
| uncertainty, derates, port budgets | 30/55/8 ps, 5% OCV, 380/475/430/520/760 ps | held by the SDC | sign-off `sdc`, `constrained`, `exceptions` |
| clock skew, port registers | sign-off's 5% or 30 ps | core_clk port registers within 16.8 ps of their mean at SS (limit 43.5 ps) | sign-off `clocks`, `make clock-report` |
| memory clocks | 238 to 240 ps at SS, as 3.0 | 244.6 to 256.2 ps, 24.0 ps ahead of the registers' mean (open) | `make clock-report` |
| hold buffers | fewer, port registers at most about 20 ps early | 1,954 (3.1: 2,155, 3.0: 2,616), no port-register chain longer than three | `make hold-buffers` |
| line-request order | one request a cycle, round-robin across the waves | two request-bound waves with `ic_req_ready` high one cycle in eight: 150 and 149 of 299 requests at both phases | bench `fills` |
| latency, selection to queue write | at most 7 cycles | 6 | bench `latency`, sign-off `goals` |
| burst throughput | 8 slots a clock | 8,000 slots per 1,000 cycles | bench `workload`, sign-off `goals` |
| sustained throughput | 6 slots a clock | 6,000.0 on the mixed workload; 5,999.6 on the shuffled mix (not a target) | bench `workload`, sign-off `goals` |
| drop-in for 3.0 and 3.1 | outline, pins, macro places and spare grid of 3.0 | LEF, pin order and spare map equal 3.0's byte for byte; 68 spare groups, none used | sign-off `rebuilt`, `make check-pins`, `make check-spares` |
| Vt | no SLVT, RVT at least 30% | no SLVT instance or GDS cell; RVT 85.8% placed, 82.2% after the tree, 93.6% routed | `make vt-all` |
| outline | 192.564 x 160.92 um, goal 30,900 to 31,000 um2 | 30,987 um2, as 3.0 | sign-off `goals` |
| starting utilization | floorplan check 56 +/- 2% | 54.6% with spares (3.0: 56.9%) | `make check-floorplan` |
| static IR drop | 3% on VDD and VSS, 1.5 mW a macro | 1.25% (estimate) | sign-off `ir` |
| DRC, LVS | no error beyond a stock block's | 0 router violations, no DRC rule beyond the stock ones, LVS clean | sign-off `drc`, `lvs`, `routing` |
| global-route overflow | none before detailed routing, if the netlist allows | 87 tracks at the first route, 42 after repair (open) | route stage log |
| coverage, mutants | 90%; 26 of 30 and 14 of 20 | 100% of lines and of branches; 30 of 30 and 18 of 20 | sign-off `coverage`, `mutants` |
| equivalence | final netlist equal to RTL | proved | sign-off `equiv`, `rtl`; `make equiv` |
| scan | 16 chains, axi_clk flops apart, spare flops scanned | 15 core chains of 1,268 or 1,269 flops, one axi_clk chain of 111, all shift | `make scan-sim` |
| CI time | aim of 30 minutes | 17 min 17 s for commit 2e5ce63, 22 steps passed (run records, CI time); 30 min 58 s for 3.1 on a machine of about half the speed | `.ci/run` |

## Open

* The memory clocks arrive at 244.6 to 256.2 ps at SS, 5 to 16 ps later
  than the plan's 238 to 240 ps, since the tree stage's estimate, whose
  target was set on the first 3.1 placement, reads them closer to the
  routed figure. They lead the registers' mean by 24.0 ps, and 145 hold
  buffers feed macro pins (3.0: 64).
* Global routing still overflows before detailed routing: 87 tracks at the
  first global route and 42 after repair (3.1: 92 and 46). Detailed routing
  closes it with no violation. Of three attempts in release 3.1, the
  placement density of 0.56 was kept (run records, Release 3.1:
  global-route overflow).
* Two mutants survive in fetch control (wave 1's `epoch[0]` stuck at 1, and
  the held-bit select of the redirect's window test). The testbench file is
  no longer locked, but release 3.2 adds only the line-request test, so
  their tests are still to be written.
* The sizing and Vt recovery stage judges its 10 ps floor on the flow's
  extraction. Sign-off reads +12.5 ps on this layout, but read +8.5 ps on
  the 3.1 layout, whose flow figure was +10.0 ps, since the two extractions
  differ net by net.
* The macro power saving rests on the abstract macro views, which charge an
  idle clock edge as much as an access; a compiled memory would save less.
  The macros' timing and power views are typical-only, so every path
  through them and the power and IR figures are estimates.
* The workload never reads a third literal of a bundle, so the literal-store
  memories of lanes 2 and 3 stay gated off in the power run.
* The `ic_fill_tag` one-hot decode, the all-or-none accept on the shuffled
  mix, the fill-error reset mutant of earlier releases, the untested first
  cycle of a new queue threshold (review table R30), the refusal counts as
  ranges in traffic, and a SNAPSHOT or DROPPED write caught by an AXI reset
  remain as in 3.0 (release notes).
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
| `views/` | the committed hand-off views: those of 3.2 under `views/3.2/` (LEF abstract, Liberty abstracts at SS and FF, pin order, spare map; written by `make views update-views`), those of 3.1, 3.0, 2.1, 2.0 and 1.1 under `views/3.1/`, `views/3.0/`, `views/2.1/`, `views/2.0/` and `views/1.1/`, and those of 1.0 in `views/` |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools; see `tools/README.rst` |

## Building and testing

`make` builds release 3.2 from synthesis to GDS and the layout picture under
`build/grimsby_ifu/` (16 minutes on eight threads in the release 3.2 runs,
9 of them in the sizing and Vt recovery stage after routing). Each stage writes
an ODB and a DEF. `make views` writes the hand-off views under
`build/grimsby_ifu/views/`, and `make update-views` copies the committed ones
to `views/3.2/`. `make checks` runs the project's own checks on the result,
the pin table and spare map comparisons among them, and `make wrap` and
`make dropped-wrap` run the refusal counter wrap and the saturated DROPPED
clear. `make path-groups` and `make hold-buffers` write the reports that the
run records quote.

Release 3.1 is what commit 722b02e builds and signs off, release 3.0 what
commit 8333995 builds and signs off, and releases 2.0
and 2.1 are what commit 5a81522 builds; their views and records stay
committed, and the 2.1 metal-only route is no longer in make or CI.

`make signoff` builds the layout and its views, runs the whole sign-off
(`signoff/grimsby_ifu.toml`), the checks and both wrap runs, and fails if
any of them fails. `make model` runs the Murphi models.

The test command is `bash .ci/run`. It runs the function sign-off (lock,
design, bench, mutants and coverage), the flow at full size through
detailed routing and the GDS, the flow gate on slack and router violations,
the early sign-off of the placed layout, the floorplan check, the pin order
against the pin table, the spares against the spare map, equivalence of the
final netlist with the RTL, the scan shift simulation, the reset X check,
the routed-layer check, the Vt mix of every stage, both wrap runs, the
memory clock gate check against a weakened enable, and the
timing ECO stage on a damaged copy of the recovered layout with the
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
