Idle power on route-1
=====================

We ran ``scripts/idle_power.sh`` on the route-1 database (RTL of d3002d1, flow of db5ce15) at the typical corner with extracted parasitics. The workload run places both windows, 10 us each: idle from 299,598 to 309,598 ns and full load from 101,268 to 111,268 ns. The check fails as it did beside signoff-1:

.. code-block:: text

   idle: standard cells 31.701 mW (clock 18.660 mW), macros 38.763 mW left out, parasitics from extracted
   load: standard cells 71.788 mW (clock 20.577 mW), macros 38.763 mW left out, parasitics from extracted
   idle: breakdown of 31.701 mW over 4356 clock tree cells and 17867 flops, 17728 with RTL activity, 7747 of 7747 enable flops found
   idle_power: FAIL, idle 31.701 mW, full load 71.788 mW, idle 44.2% of full load, limit 15%

The script now breaks both windows down, so that the cause can be read from its report. It walks each clock from its source port through the root mux, the buffers and the clock gates to the flops, and gives every clock cell a part: root mux, trunk (buffers that drive no flop), leaf buffers of ungated flops, gates, tree below the gates. Flops are on the ungated root or behind a gate. Every other cell goes to the clock and unit of the flops, gates, SRAMs or output ports that its logic cone feeds, shared equally where it feeds several. A unit is a top-level instance, and a flop that synthesis named after a top-level wire goes to the instance that drives that wire. The power of each cell is the timer's own, so the switching power of a net is counted at its driver. The parts add up to the timer's total within 0.1%, and the script fails when they do not. The full breakdown of this run, as the script wrote it, is kept beside this record.

Cause
-----

Almost all of the idle power is the ungated part of the core clock:

.. list-table::
   :header-rows: 1

   * - Core clock
     - Cells
     - Idle (mW)
     - Full load (mW)
   * - Root mux
     - 1
     - 0.009
     - 0.009
   * - Trunk above the gates
     - 622
     - 6.479
     - 6.479
   * - Leaf buffers of ungated flops
     - 397
     - 9.841
     - 9.841
   * - Clock gates
     - 152
     - 0.355
     - 0.422
   * - Tree below the gates
     - 2,191
     - 0.000
     - 1.693
   * - Flops on the ungated root
     - 2,821
     - 11.323
     - 12.301
   * - Flops behind gates
     - 11,119
     - 0.000
     - 3.469
   * - Logic and data
     - 59,919
     - 0.172
     - 30.286
   * - Core total
     -
     - 28.179
     - 64.500
   * - cfg, up0_rx, up1_rx and up_tx together
     -
     - 3.522
     - 7.288
   * - All standard cells
     -
     - 31.701
     - 71.788

In idle every core gate is closed, so the gated trees and the 11,119 flops behind them draw nothing, and the logic draws 0.17 mW. The tree from the mux to the gates and to the ungated flops (16.3 mW) and the 2,821 flops on it (11.3 mW) make up 27.6 mW, 87% of the idle figure, and draw the same at full load. Only 18 of the 3,484 flops on ungated roots of all five clocks changed in the idle window (the scheduler's start and step, the downstream phase, the clock monitors and the cfg state). Every other one takes an edge each cycle and keeps its value.

The flops on the ungated core root by unit, with their share of the leaf buffers that clock them:

.. list-table::
   :header-rows: 1

   * - Unit
     - Flops
     - Native
     - Mux
     - Merged
     - Feedback
     - Plain
     - Idle (mW)
   * - downstream
     - 876
     - 213
     - 129
     - 452
     - 29
     - 53
     - 5.591
   * - uplink0
     - 482
     - 0
     - 60
     - 321
     - 25
     - 76
     - 3.225
   * - uplink1
     - 482
     - 0
     - 58
     - 323
     - 25
     - 76
     - 3.143
   * - registers
     - 356
     - 0
     - 102
     - 190
     - 11
     - 53
     - 2.552
   * - queues
     - 177
     - 0
     - 15
     - 56
     - 6
     - 100
     - 1.253
   * - ingress
     - 123
     - 0
     - 26
     - 84
     - 2
     - 11
     - 0.878
   * - egress0
     - 80
     - 0
     - 1
     - 49
     - 13
     - 17
     - 0.598
   * - egress1
     - 80
     - 0
     - 2
     - 48
     - 12
     - 18
     - 0.549
   * - scheduler
     - 62
     - 0
     - 4
     - 49
     - 1
     - 8
     - 0.508
   * - remap
     - 56
     - 0
     - 3
     - 5
     - 26
     - 22
     - 0.406
   * - cfg_side
     - 36
     - 0
     - 1
     - 33
     - 0
     - 2
     - 0.258
   * - upstream_pages, core_reset_sync, top level
     - 11
     - 0
     - 0
     - 1
     - 0
     - 10
     - 0.082
   * - All
     - 2,821
     - 213
     - 401
     - 1,611
     - 150
     - 446
     - 19.043

Native flops have an enable pin (``sedfxtp``). Mux flops take D from a ``mux2`` with their own Q on one input. Merged flops were enable flops in synthesis (``$_DFFE_``) whose mux ABC folded into other logic. Feedback flops have no enable but see their own Q within three levels of logic (counters, state). Plain flops load every cycle (pipeline stages, synchronizers, port registers). So 2,225 of the 2,821 are enable flops. In the whole netlist 725 flops take D from a ``mux2`` fed by their own Q, 550 of them on ungated roots: 129 in downstream, 102 in registers, 100 in cfg_slave, 64 and 69 in uplink0 and uplink1 (all clocks), 35 in cfg_side, 26 in ingress, 15 in queues, and 10 in the rest. The largest groups are the downstream queue entries (213 flops, 1.40 mW) and slot marks (``slot_start``, ``slot_end``, ``slot_port``, 384 flops), the downstream output registers (``srv_out_data``, ``down_data0``, ``down_data1``, 64 each, about 0.4 mW each), the staging registers of the register file (``vector_read``, ``use_increment``, ``use_decrement``, ``counter_read``, 32 each), and the CRC and word registers of each uplink's ingress. Each of them loads on an enable that stays low with no frames.

The trunk takes 6.5 mW in 622 buffers that drive no flop. They carry the clock to the 152 gates, the 397 leaf buffers and the 18 SRAM clock pins. The specification (Idle power) places a regional gate beside every group of about 250 flops with only the trunk ungated, but the netlist has one gate for each RTL enable and leaves 2,821 flops on the root, so the leaf level (9.8 mW) stays ungated as well.

Synthesis clock gating
----------------------

We estimated what ``clockgate -pos sky130_fd_sc_hd__sdlclkp_4 GATE:CLK:GCLK`` would save, with one gate for each clock and enable of the generic netlist. For each group, the flops' internal power and their share of the leaf buffers fall by one minus the enable's duty, a visible enable mux goes, and the new gate costs what a closed gate of the same clock costs now (the 152 core gates draw 2.3 uW each on average in idle). The enable's duty comes from the RTL activity where the enable is a named signal, from the timer's duty at the flop's enable pin or mux select where one is visible, and otherwise from the group's largest output toggle rate. That last one is a lower bound on the duty, so it overstates the saving. It covers 885 of the 2,595 flops and 5.2 mW of the 15.5 mW idle saving. The trunk is left as it is.

.. list-table::
   :header-rows: 1

   * - Gating
     - Gates
     - Flops
     - Idle (mW)
     - Full load (mW)
     - Idle / full load
   * - As built
     -
     -
     - 31.70
     - 71.79
     - 44.2%
   * - Every enable group on ungated roots
     - 221
     - 2,595
     - 16.19
     - 58.04
     - 27.9%
   * - Groups of 8 or more flops
     - 105
     - 2,275
     - 17.87
     - 59.62
     - 30.0%

The saving is nearly the same in both windows, because these flops are idle at full load as well, so the ratio only falls to 28 to 30%. Gating the flops that already sit behind an RTL gate would cost 2.1 mW in idle for 902 more gates, since those flops draw nothing while their gate is closed. At 58 mW full load the limit allows 8.7 mW in idle, against the 16.2 mW that remain. What remains is the core trunk (6.5 mW), the 596 core root flops without an enable and their leaf share (4.1 mW), the gates, and the other four clocks (3.5 mW before gating). Reaching 15% needs, beyond synthesis gating, a smaller trunk above the gates and enables in the RTL for the registers that load every cycle without need.

Not measured
------------

* The estimate does not synthesize, rebuild the clock tree or route again. A new tree would change the trunk and the leaf buffers, and the gates' own switching when open is left out.
* Each window is one stretch of 10 us from one seed. Activity comes from the RTL run, mapped onto registers, ports and kit cells, and the timer propagates it through the logic and takes the clock pins' activity from the SDC.
* SRAM power is left out, as the specification's idle power is standard-cell power. The figures are at the typical corner only.
* 139 of the 17,867 flops had no RTL activity under their names (four unnamed flops and bits such as ``access_address[14]`` that the RTL run does not hold under that name), and the timer propagated theirs.

Commands
--------

The run used the route-1 database and its SRAM views, at two jobs, in a clean checkout of 57b952d with the scripts of this record:

.. code-block:: sh

   ODB=<route-1>/final.odb MACRO_DIR=<route-1>/macros JOBS=2 scripts/idle_power.sh
   CASE=tests/cases/idle_power_load_as_idle.sh ODB=<route-1>/final.odb MACRO_DIR=<route-1>/macros JOBS=2 scripts/idle_power.sh

The first run took 7 min 34 s with the build of the traced bench, and 1 min 24 s once the activity was cached. The second failed as it must (100.0% of full load). The report is ``breakdown.txt`` in the script's output folder.

These figures were taken with ``extract_parasitics`` alone, before the script read the extracted parasitics back as SPEF, and the timer then sees no wire capacitance. Every figure above therefore leaves out the wires' share, which falls mostly on the clock tree in both windows. The breakdown has not been repeated since.
