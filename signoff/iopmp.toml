include = "signoff/iopmp.limits.toml"
design = "designs/iopmp.json"

# the top is read flat with its eight slices, so every tool gets three times its time-out
patience = 3

[files]
synth = "build/flow/iopmp/results/1_2_yosys.v"
odb = "build/flow/iopmp/results/6_final.odb"
gds = "build/flow/iopmp/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/iopmp.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/iopmp.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/iopmp_upset_pkg.sv", "model/fakeram7_64x256.sv"]

[[macro]]
name = "iopmp_slice"
lef = "build/flow/iopmp_slice/views/iopmp_slice.lef"
gds = "build/flow/iopmp_slice/results/6_final.gds"
lib = { slow = "build/flow/iopmp_slice/views/iopmp_slice_slow.lib", fast = "build/flow/iopmp_slice/views/iopmp_slice_fast.lib", typical = "build/flow/iopmp_slice/views/iopmp_slice_typical.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are stitched after synthesis; the RTL ties scan_out low"

[[allow]]
what = "unread_input"
names = ["ring_in_data[51]", "ring_in_data[52]", "ring_in_data[53]", "ring_in_data[54]", "ring_in_data[55]", "ring_in_data[56]", "ring_in_data[57]", "ring_in_data[58]", "ring_in_data[59]", "ring_in_data[60]", "ring_in_data[61]", "ring_in_data[62]", "ring_in_data[63]"]
reason = "a write supplies entry bits 50:0; hardware makes lock_copy, nonempty, the reserved bits and parity, so bits 63:51 of the write data are ignored"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "both reset pins are asynchronous and enter two-flop synchronizers in each clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_main.ack_toggle", "u_ring_node.request_toggle", "u_sequencer.main_ready"]
reason = "the ring access's request and acknowledge toggles and the main domain's ready flag each enter a two-flop iopmp_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.request_addr", "u_ring_node.request_data", "u_ring_node.request_write"]
to = ["u_ring_main.access_addr", "u_ring_main.access_data", "u_ring_main.access_write"]
reason = "the ring node holds the access until the acknowledge returns, and the main side takes it when the synchronized request toggle differs from its acknowledge toggle"

[[crossing]]
scheme = "qualified"
from = ["u_sequencer.answer_data", "u_sequencer.held_entry", "u_sequencer.access_error", "u_ring_main.cut_short"]
to = ["u_ring_node.ring_out_data", "u_ring_node.ring_out_error"]
reason = "the main side holds the answer, through a main reset as well, until the next access, and the ring node takes it when the synchronized acknowledge toggle equals its request toggle"

# the main scan chains carry no data in the functional mode, so their ports keep a tenth of the period outside there
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0, 10]
output_pct = [0, 10]

# release 2.0's goals, against the baseline top T28 (release 2.0's base built with release 1.0's flow): spine cell
# power 7.542 mW (136.302 mW, of which 128.760 mW in the slices), cell area 4,298.6 um2 against release 1.1's
# 4,306.6 um2, setup +25.7 ps and hold +11.1 ps; the hold buffer goal is the project's cell check
[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
max = 6.788

[[goal]]
figure = "cell_area_um2"
max = 4306.6

[[goal]]
figure = "setup_slack_ns"
min = 0.010

[[goal]]
figure = "hold_slack_ns"
min = 0.005
