include = "signoff/npv_gateway.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]

# LEF copies with antenna gate areas on the input pins, made by flow/prepare_macros.py
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/flow/macros/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/macros/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

# Scan flops and chains are stitched in the flow, after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis"

# Scan ports: static in functional mode with 2 ns for the tester's wiring;
# in scan shift the tester's budget on the 40 ns scan clock
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
modes = ["scan_shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# The SRAM views limit address and mask transitions to 0.04 ns, which no kit
# cell meets; the SDC's transition limit holds these pins instead
[[timing.macro_pin]]
name = ["*.macro/addr0*", "*.macro/addr1*", "*.macro/wmask0*"]
reason = "the SRAM Liberty sets a 0.04 ns transition limit on address and mask pins that no driver in the kit meets"

# Coverage exclusions, unreachable arms only
[[coverage.exclude]]
module = "cfg_regs"
text = ["default: begin"]
reason = "state is two bits and is only ever loaded with STATE_IDLE (its reset value), STATE_WAIT or STATE_RELEASE, so the fourth code that the default arm handles never occurs"

[[coverage.exclude]]
module = "uplink_control"
text = ["default: begin"]
reason = "state resets to STATE_HOLD_RX and is only ever loaded with the seven named codes 0 to 6, so code 7, which the default arm handles, never occurs"

[[coverage.exclude]]
module = "down_buffer"
text = ["3'd3: owed_words = 12'd807;", "default: owed_words = 12'd1076;"]
reason = "outstanding_total never exceeds 2. A login (room_for_login) and an R_RDY grant (may_grant) each add one outstanding credit, and both need committed <= LIMIT (269) while committed already holds 269 words for every outstanding credit, so at most one is outstanding when either adds one. The ten phases leave the registered committed time to follow each event before the next."

# Byte address bits of the configuration port
[[allow]]
what = "unread_input"
names = ["cfg_awaddr[0]", "cfg_awaddr[1]", "cfg_araddr[0]", "cfg_araddr[1]"]
reason = "every register and table entry is one 32-bit word and the configuration port ignores address bits [1:0] (Interface of npv_gateway, Configuration port), so axi_lite_slave keeps only bits [15:2] of each address"

# Crossings in func mode. Every clock pair is asynchronous, cfg and core
# included (Specification of npv_gateway, Timing exceptions).

# Configuration handshake and core status
[[crossing]]
scheme = "synchroniser"
from = ["registers.request_sync.d[0]", "acknowledge", "cfg_side.core_running", "cfg_side.interrupt"]
reason = "request (cfg to core) and acknowledge, core running and interrupt (core to cfg) are each one register output taken through its own two-flop bit_sync in the receiving domain. Request and acknowledge are four-phase levels that change only after the other side has been seen, and core running and interrupt are status levels (Units and internal interfaces, Configuration interfaces)"

# Uplink FIFO pointers
[[crossing]]
scheme = "synchroniser"
from = ["uplink0.rx_fifo.write_code", "uplink0.rx_fifo.read_code", "uplink0.tx_fifo.write_code", "uplink0.tx_fifo.read_code", "uplink1.rx_fifo.write_code", "uplink1.rx_fifo.read_code", "uplink1.tx_fifo.write_code", "uplink1.tx_fifo.read_code"]
reason = "Gray pointer codes of the four async_fifo instances. Each code is a register that changes one bit a step, the wrap included, and each bit enters its own bit_sync on the other side, of three flops where the core reads a code of an uplink half (rx write code, tx read code) and two elsewhere (Specification of npv_gateway, Timing exceptions and Clocks and resets)"

# R_RDY and frames-sent counts
[[crossing]]
scheme = "synchroniser"
from = ["uplink0.control.rrdy_code", "uplink0.control.owed_code", "uplink0.control.sent_code", "uplink1.control.rrdy_code", "uplink1.control.owed_code", "uplink1.control.sent_code"]
reason = "the received R_RDY count (upN_rx to core), the owed R_RDY count (core to up_tx) and the frames-sent count (up_tx to core) cross as registered Gray counts, one bit changing a step, each bit through a bit_sync of three flops into the core and two into up_tx (Specification of npv_gateway, Downstream credit accounting and Timing exceptions)"

# Uplink status levels
[[crossing]]
scheme = "synchroniser"
from = ["uplink0.control.link_active_sync.d[0]", "uplink0.monitor.toggle_sync.d[0]", "up0_tx_link_reset", "uplink0.control.link_reset_requested", "uplink0.transmitter.soon_sync.d[0]", "uplink1.control.link_active_sync.d[0]", "uplink1.monitor.toggle_sync.d[0]", "up1_tx_link_reset", "uplink1.control.link_reset_requested", "uplink1.transmitter.soon_sync.d[0]"]
reason = "registered levels, each taken through a two-flop bit_sync: link active and the receive clock toggle (upN_rx to core), the transmitter's link reset output (up_tx to core), and the link reset request, inverted into link_release, and rrdy_soon (core to up_tx). The toggle flips on every receive cycle and the clock monitor only tests it for change, and rrdy_soon only delays the start of an SOF (Specification of npv_gateway, Clocks and resets and Sustained downstream rate)"

# Uplink FIFO halves running
[[crossing]]
scheme = "synchroniser"
from = ["uplink0.rx_reset.sync_n", "uplink0.rx_core_reset.sync_n", "uplink0.tx_reset.sync_n", "uplink0.tx_core_reset.sync_n", "uplink1.rx_reset.sync_n", "uplink1.rx_core_reset.sync_n", "uplink1.tx_reset.sync_n", "uplink1.tx_core_reset.sync_n"]
reason = "the released reset of each FIFO half is read by the other half as a data level through its own two-flop bit_sync (write_peer_sync, read_peer_sync), so that neither half takes a word until the other runs, and the uplink half's released reset clears the core half through a two-flop bit_sync (rx_uplink_sync, tx_uplink_sync) (Specification of npv_gateway, Clocks and resets)"

# Reset ports
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_cfg_n", "rst_up0_rx_n", "rst_up1_rx_n", "rst_up_tx_n"]
reason = "each reset port is asserted asynchronously and released by a two-flop reset_sync in every domain that it clears. rst_upN_rx_n and rst_up_tx_n reach only reset_syncs clocked by their uplink clock; the core halves of their crossing groups are cleared from the uplink half's released reset after a two-flop bit_sync in the core (rx_uplink_sync, tx_uplink_sync), so no core flop takes these ports without a synchronizer. rst_core_n clears both halves of every crossing group, each half through its own reset_sync (Specification of npv_gateway, Clocks and resets)"

# Uplink clears from the core
[[crossing]]
scheme = "reset"
from = ["uplink0.control.rx_hold", "uplink0.control.tx_hold", "uplink1.control.rx_hold", "uplink1.control.tx_hold"]
reason = "rx_hold and tx_hold are core registers that join the reset ports in the clear of an uplink's receive or transmit group. In the uplink domain they reach only the asynchronous clear of that group's reset_sync, which releases it on its own clock (Specification of npv_gateway, Clocks and resets)"

# Configuration command and response
[[crossing]]
scheme = "qualified"
from = ["cfg_side.request_write", "cfg_side.request_address", "cfg_side.request_data", "cfg_side.request_strobe"]
reason = "cfg_regs loads the command in the cycle that request rises and holds it until acknowledge has been seen to fall, and core_regs loads it only in its idle state once request has passed request_sync (Specification of npv_gateway, Timing exceptions)"

[[crossing]]
scheme = "qualified"
from = ["cfg_side.response_data", "cfg_side.response_code"]
reason = "core_regs writes the response no later than the edge that raises acknowledge and holds it while acknowledge is high, and cfg_regs takes it only in its wait state once acknowledge has passed core_sync (Specification of npv_gateway, Timing exceptions)"

# Uplink FIFO storage
[[crossing]]
scheme = "qualified"
from = ["uplink0.rx_fifo.rows[*].word", "uplink0.tx_fifo.rows[*].word", "uplink1.rx_fifo.rows[*].word", "uplink1.tx_fifo.rows[*].word"]
reason = "FIFO rows are written in the source domain and read through a mux on the read index. A row is used only after the synchronized Gray write pointer shows it written (read_valid), and it is not written again until the synchronized read pointer shows it read (Specification of npv_gateway, Timing exceptions)"
