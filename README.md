# npv_gateway

`npv_gateway` is the N_Port virtualization gateway of a blade Fibre Channel switch. It sits between the switch's 16 internal server ports, which share one 64-bit stream in each direction, and two 2GFC uplinks to the core fabric, and rewrites frame addresses both ways: S_ID from a 256-entry forward table upstream, D_ID from a 512-entry reverse table downstream, with CRC-32 checked on arrival and regenerated on departure. Frames wait in per-login queues in an 8 KB upstream buffer and pass cut-through a 4 KB downstream buffer. A remap controller holds a login's queue while its uplink changes, so frames of one login never pass each other.

The block is hardened flat in sky130hd at 83.33 MHz (12.0 ns) with nine SRAM macros.

![placed layout](runs/layout_place.png)

## Targets and results

Figures come from the RTL of commit d3002d1 and the bench of commit b7e8595, except the clock tree figures (cts-1), which were taken on an earlier placement (place-2, the RTL just before d3021c6). Each row names its run, and `runs/` holds the records.

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock | 12.0 ns at ss_100C_1v60 | setup WNS -0.115 ns after placement (place-4); +0.069 ns after the clock tree and repair on place-2 (placement parasitics); -18.2 ns with global-route parasitics (grt-1) | place-4, cts-1, grt-1 |
| Other clocks | 24.0 ns cfg, 18.82 ns uplinks | positive slack after placement (cfg +7.4, up0_rx +7.2, up1_rx +4.9, up_tx +2.6 ns) | place-4 |
| Hold | 50 ps uncertainty, slow and fast corners | +0.048 ns slow, +0.046 ns fast after the clock tree (placement parasitics) | cts-1 |
| `frame_cycles` | at most 269 | 269 | bench workload |
| D_ID latency | at most 16 core cycles | 14 | bench workload |
| Sustained downstream | 195 MB/s each, 390 MB/s both (derived) | 206 and 206, 411 MB/s | bench workload |
| Upstream rate | 212.5 MB/s line rate | 207 and 207 MB/s | bench workload |
| Clock restart | pass frames within 64 rx cycles of restart, 20 stops each | 40 stops pass; link reset falls within 16 rx cycles | bench restart |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | mutants check |
| Size | about 38,000 placed cells planned (41,400 at FIFO depth 48) | 58,751 cells, 17,867 flops synthesized | synth at d3002d1 |
| Starting utilization, outline | 47%, 3:2 | 46.9%, core 3,179.5 by 2,121.6 um | place-4 |
| Scan | chains of at most 1,200 flops, one domain each | 24 chains, longest 860 flops | place-4, floorplan check |
| Skew and insertion | core 0.6 ns and 3.5 ns, others 0.5 ns and 3.0 ns | not met: core 4.82 to 7.60 ns, skew 2.78 ns at the slow corner; cfg met | cts-1 |
| Reset release | recovery and removal at both corners, release within one period | all 12 synchronizers pass; the core release reaches its 7,726 pins 7.95 ns after the edge at the slow corner (recovery +2.83, removal +1.81 ns) | cts-1, reset report |
| Idle power | within 15% of full load | not measured | |
| Static IR drop | 3% per rail | not measured | |
| Sign-off | SIGNOFF PASS at both corners | not run whole | |


## What is closed and what is open

The design is **not signed off**. `signoff run` has passed its lock, design, bench and mutants checks, and the early run's placement, constrained and exceptions checks; the whole run needs a routed database and GDS, which the flow does not yet produce.

Closed:
- The specification, interface, units, upstream pipeline, review table and integration notes (`doc/`), with the lossless FIFO depth (48), the credit accounting, the sustained downstream rate, the page shares, the D_ID latency, the clock insertion budget and the outline derived.
- The Murphi models of the remap protocol and the dequeue pipeline (`make model`), both passing, each with four seeded faults found.
- The full RTL at FIFO depth 48 and the testbench with its seven runs, all passing on the RTL.
- The flow through placement at 12.0 ns, with scan chains stitched, and its CI checks.

Open:
- Clock trees: the stock tree builder gives core insertion of 4.8 to 7.6 ns with 2.8 ns of skew at the slow corner (placement parasitics), against 3.5 and 0.6 ns. The trunk and regional gate structure of the specification is not built yet.
- Congestion: the global route after the clock tree overflows (57,621 in total), at the SRAM pin edges and in the channels between the macro rows, and with its parasitics the core clock fails setup by 18 ns. Detailed routing waits for both.
- Routing, GDS, the whole sign-off run, idle power, IR drop, gate-level simulation and coverage. The project's own four-state reset simulation passes (16 control outputs known through every reset, `make four-state`), and so does its scan shift simulation on the placed netlist of d3002d1 (all 24 chains at their flow lengths, a 1,024-bit pattern intact on each, `make scan-shift`).
- The size is 58,751 cells against the plan's 41,400, mostly the forward table's flop shadow and the per-login remap vectors. The RTL is not frozen.
- Three mutants survive (transmit FIFO start level, an unreset read-pair select, an R_RDY guard reached only by an empty FIFO inside a frame); none changes what the ports show in the bench's runs.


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
| `make ci` | the test command that CI runs: lock, design rules, bench and mutants through `signoff`, the flow through global placement with the floorplan check and its failing cases, `signoff run --early` on the placed database, the four-state reset simulation with its failing cases, and a render of every document |
| `make model` | both Murphi models and their seeded faults (outside CI, about 7 minutes) |
| `make place` | synthesis, floorplan, power grid, scan and placement |
| `make four-state` | Icarus four-state simulation: no control output unknown after any reset |
| `make scan-shift` | shift simulation of every scan chain on the placed netlist (about 7 minutes) |
| `make signoff` | the whole flow and the full sign-off run |

`build/` holds every result. It is not committed and can be a link to a cache folder.
