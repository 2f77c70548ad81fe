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
