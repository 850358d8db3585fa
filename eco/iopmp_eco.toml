include = "signoff/iopmp.limits.toml"
design = "designs/iopmp_eco.json"

# the top is read flat with its eight slices, so every tool gets three times its time-out
patience = 3

# release 1.1: release 1.0's routed top with the 4 KB page rule added by an ECO; the slices are release 1.0's
[files]
synth = "build/flow/iopmp_eco/results/1_2_yosys.v"
odb = "build/flow/iopmp_eco/results/6_final.odb"
gds = "build/flow/iopmp_eco/results/6_final.gds"

[frozen]
start = "build/flow/iopmp/results/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["u_range/_766_"]
reason = "u_range/_766_ made the end-of-space carry term, which the page crossing replaces, and is removed because nothing reads it"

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
from = ["u_sequencer.answer_data", "u_sequencer.held_entry", "u_sequencer.access_error"]
to = ["u_ring_node.ring_out_data", "u_ring_node.ring_out_error"]
reason = "the main side holds the answer until the next access, and the ring node takes it when the synchronized acknowledge toggle equals its request toggle"

# the main scan chains carry no data in the functional mode, so their ports keep a tenth of the period outside there
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0, 10]
output_pct = [0, 10]

# the patch adds five gates and removes the one that nothing reads, and the repair may only size the new gates
[[goal]]
figure = "cells_added"
max = 5

[[goal]]
figure = "cells_removed"
max = 1

# every start cell is held by dont_touch and locked while the new cells are legalized
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# 15 nets change their pins and 7 more have M2 wire over a new gate (23 rerouted in T26P); every other net is held as
# special wiring while these are routed, so the router's reworking of kept neighbours (T18: 537 nets laid, 1,406
# changed) cannot reach them; a held net in a marker with a routed one joins them for the next round, and a trial of
# the rounds on T26 added one net in each of two rounds
[[goal]]
figure = "nets_rerouted"
max = 30
