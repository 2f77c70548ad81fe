First synthesis and the FIFO depth
==================================

The first flat synthesis of the whole RTL (Yosys, ss_100C_1v60, flow/scripts/synth.tcl) was run on the working tree that became commit dc0db8b, with ``UPLINK_FIFO_DEPTH`` at 48.

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan
     - First synthesis
   * - Standard cells
     - about 41,400 at depth 48
     - 59,404
   * - Flops
     - 13,450
     - 19,061
   * - Clock gates
     -
     - 249
   * - SRAM macros
     - 9
     - 9

The separate per-unit synthesis (flow target ``units``, hierarchy kept) put the growth in three units: ``queue_manager`` 12,170 cells, ``core_regs`` 8,348 and ``remap_controller`` 5,127. The plan's size table did not count the flop shadow of the forward table (valid, uplink and server port of 256 logins), the per-port uplink counts, or the per-login held, drained and written vectors.

Choice of depth
---------------

The specification derives the lossless receive FIFO depth as 48 words: with the server port stalled at link-up, the second uplink's maximum frame leaves 26 bus words outside the 512-word buffer, and ``floor((D + 4) / 2) >= 26`` needs ``D >= 48`` with the four words that ``down_ingress`` holds. The accepted range is 16 to 48, so 48 is the only depth at or above the lossless one. The parameter stays at 48, and the planned size is corrected rather than the function cut. The stalls run of the bench checks that no word is lost at this depth.

After the first bench bring-up (commit d3021c6) the stored last page was dropped from ``queue_manager`` and the scheduler's eligible register from ``up_scheduler``, which brought the flat count to 58,751 cells and 17,867 flops with the same script. The remaining excess over the plan is the per-login state above, which the function needs.

Not checked here: the count after placement repair, which is in the placement records.
