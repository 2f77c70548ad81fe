# npv_gateway

`npv_gateway` is the N_Port virtualization gateway of a blade Fibre Channel switch. It sits between the switch's 16 internal server ports, which share one 64-bit stream in each direction, and two 2GFC uplinks to the core fabric, and rewrites frame addresses both ways: S_ID from a 256-entry forward table upstream, D_ID from a 512-entry reverse table downstream, with CRC-32 checked on arrival and regenerated on departure. Frames wait in per-login queues in an 8 KB upstream buffer and pass cut-through a 4 KB downstream buffer. A remap controller holds a login's queue while its uplink changes, so frames of one login never pass each other.

The block is hardened flat in sky130hd at 83.33 MHz (12.0 ns) with nine SRAM macros.

![placed layout](runs/layout_place.png)

## Targets and results

The RTL is that of commit d3002d1 and has not changed since. The flow figures come from the flow of commit db5ce15 (placement place-8, clock tree cts-2, global route grt-2, detailed route route-1, sign-off signoff-1) and the bench figures from commit 2bd4c63. Each row names its run, and `runs/` holds the records.

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock | 12.0 ns at ss_100C_1v60 | setup WNS -0.978 ns after placement; -0.450 ns after the clock tree and repair (placement parasitics); -4.374 ns with global-route parasitics; -7.059 ns in sign-off on the first route, whose shorts and detours make it meaningless | place-8, cts-2, grt-2, signoff-1 |
| Other clocks | 24.0 ns cfg, 18.82 ns uplinks | positive slack after the clock tree and at global route | cts-2, grt-2 |
| Hold | 50 ps uncertainty, slow and fast corners | +0.040 ns slow, +0.047 ns fast after the clock tree (placement parasitics); -1.163 ns with global-route parasitics | cts-2, grt-2 |
| `frame_cycles` | at most 269 | 269 | bench workload |
| D_ID latency | at most 16 core cycles | 14 | bench workload |
| Sustained downstream | 195 MB/s each, 390 MB/s both (derived) | 206 and 206, 411 MB/s | bench workload |
| Upstream rate | 212.5 MB/s line rate | 207 and 207 MB/s | bench workload |
| Clock restart | pass frames within 64 rx cycles of restart, 20 stops each | 40 stops pass; link reset falls within 16 rx cycles | bench restart |
| Coverage | 90% of lines and branches | 99.13% of lines, 98.72% of branches | coverage check |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | mutants check |
| Size | about 38,000 placed cells planned (41,400 at FIFO depth 48) | 58,751 cells, 17,867 flops synthesized; 80,676 cells after the tree and repair | synth, cts-2 |
| Starting utilization, outline | 47%, 3:2 | 46.92%, core 3,179.52 by 2,121.60 um, die 3,199.76 by 2,143.36 um | place-8, utilization script |
| Scan | chains of at most 1,200 flops, one domain each | 24 chains, longest 860 flops; all shift a 1,024-bit pattern intact on the placed netlist | place-8, scan shift |
| Skew and insertion | core 0.6 ns and 3.5 ns, others 0.5 ns and 3.0 ns, scan 3.0 ns and 0.5 ns | not met on core (2.30 to 5.40 ns, skew 3.10 ns at the slow corner) and scan (1.14 to 5.75 ns, 4.62 ns); cfg, up0_rx, up1_rx and up_tx met | clock report on route-1 |
| Reset release | recovery and removal at both corners, release within one period | every release within one period (core: 7,710 pins in 3.74 ns at the slow corner); removal misses by up to 0.066 ns on the uplink receive-side core resets | reset report on route-1 |
| Idle power | within 15% of full load | not met: 44.2% (31.7 against 71.8 mW, typical corner, extracted parasitics) | idle power script on route-1 |
| Routing | met1 to met4, no violation | 6,515 overflow at global route; 8,620 router markers after 4 iterations; 2,062 nets with antenna violations | grt-2, route-1 |
| Static IR drop | 3% per rail | not measured: the power check cannot run the workload on a netlist with split bus ports | signoff-1 |
| Sign-off | SIGNOFF PASS at both corners | SIGNOFF FAIL: 16 checks pass; gatesim, structure, crossings, antenna, power, ir, drc, lvs, slack, electrical and constrained fail; routing and clocks open | signoff-1 |

## What is closed and what is open

The design is **not signed off**. A whole `signoff run` on the first routed database and GDS (signoff-1) ended in SIGNOFF FAIL. lock, size, design, bench, coverage, mutants, equiv, rtl, grid, macros, placement, parasitics, corners, sdc, exceptions and goals pass. The failures and their causes are in runs/05_first_route.rst, and every one stands in signoff/pending with its figure. The structure and crossings entries were added after that run and pass in a run of those two checks on the same netlist.

The RTL is frozen at the content of commit d3002d1. From here on an RTL change needs a reason from a report, a review or a failing test.

Closed:
- The specification, interface, units, upstream pipeline, review table and integration notes (`doc/`), with the lossless FIFO depth (48), the credit accounting, the sustained downstream rate, the page shares, the D_ID latency, the clock insertion budget and the outline derived.
- The Murphi models of the remap protocol and the dequeue pipeline (`make model`), both passing, each with four seeded faults found.
- The full RTL at FIFO depth 48 and the testbench with its seven runs, all passing on the RTL, with coverage and mutants in CI.
- The flow from synthesis to GDS, one script a stage, with the floorplan and scan checks in CI. The project's own scripts (four-state reset simulation, scan shift, clock and reset reports, idle power, utilization) each fail on their committed bad input.

Open:
- Congestion: the global route after the tree still overflows by 6,515, over the bottom macro row where the buses between the south channel and the core cross it. The detailed route was started from it on purpose, as a first pass, and stopped after four iterations with 8,620 markers. Antennas are not repaired.
- Timing at global route fails by 4.4 ns on the detoured nets. Repair after routing, on extracted parasitics, is the next step.
- gatesim, power and IR drop cannot run, because synthesis splits the bus ports and the bench cannot bind to the netlists. The next synthesis must keep them.
- `scan_in[8]` and `scan_in[12]` had no input delay in func mode in signoff-1, because hold repair put more buffers on them than the SDC traced. The SDC now traces 64, and this is not yet rerun.
- Clock trees: the stock builder misses insertion and skew on every clock but cfg. The hand-placed trunk of the specification (`CTS_SCRIPT=cts_trunk.tcl`) halves the skew but comes to 6.2 to 8.4 ns of insertion, because the RTL gates each enable where the plan assumed regional gates beside about 250 flops (runs/06_clock_trunk.rst).
- Idle power is 44.2% of full load against 15%, held by the clock tree above the gates.
- The size is 58,751 cells against the plan's 41,400, mostly the forward table's flop shadow and the per-login remap vectors.
- Three mutants survive (transmit FIFO start level, an unreset read-pair select, an R_RDY guard reached only by an empty FIFO inside a frame); none changes what the ports show in the bench's runs.
- The widened channels and logic-free areas of the floorplan change the plan, and have not been through a design review.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog RTL, one module per file; top `npv_gateway` |
| `tb/` | self-checking testbench (`npv_gateway_tb`), fabric and PCS model |
| `model/` | transaction-level reference model used as the scoreboard, and the Murphi models of the remap protocol and the dequeue pipeline |
| `doc/` | specification, interface, units, upstream pipeline, design review, integration notes (reStructuredText) |
| `constraints/` | SDC for the `func` and `scan_shift` modes |
| `flow/` | Yosys and OpenROAD stage scripts driven by make |
| `scripts/` | checks of the project's own (floorplan and scan targets) |
| `signoff/` | sign-off configuration; `npv_gateway.limits.toml` holds the specification's limits and is not edited here |
| `runs/` | run table, run records, layout picture and report excerpts |
| `tests/cases/` | inputs on which the project's own checks must fail |

## Tools

The project needs the machine's `signoff` command (the sign-off: only `SIGNOFF PASS` is signed off), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, the sky130A PDK with `sky130_fd_sc_hd` and `sky130_sram_macros` under `$PDK_ROOT`, and, for `make model` only, the Debian package `rumur`.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command that CI runs: lock, design rules, bench, coverage and mutants through `signoff`, the flow through global placement with the floorplan check and its failing cases, `signoff run --early` on the placed database, the four-state reset simulation with its failing cases, and a render of every document |
| `make model` | both Murphi models and their seeded faults (outside CI, about 7 minutes) |
| `make place` | synthesis, floorplan, power grid, scan and placement |
| `make four-state` | Icarus four-state simulation: no control output unknown after any reset |
| `make scan-shift` | shift simulation of every scan chain on the placed netlist (about 7 minutes) |
| `make idle-power` | idle against full-load standard-cell power on the final database, with its failing case |
| `make utilization` | outline and utilization at the floorplan and at the end, with its failing case |
| `make signoff` | the whole flow to GDS, every script above, the clock and reset reports, and the full sign-off run |

`build/` holds every result. It is not committed and can be a link to a cache folder.
