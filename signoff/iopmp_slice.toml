include = "signoff/iopmp_slice.limits.toml"
design = "designs/iopmp_slice.json"

# a flow variant is judged with -D flow=iopmp_slice-NAME
[vars]
flow = "iopmp_slice"

[files]
synth = "build/flow/$flow/results/1_2_yosys.v"
odb = "build/flow/$flow/results/6_final.odb"
gds = "build/flow/$flow/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/iopmp_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/iopmp_slice.sdc"]

# the slice's own ports, with result_valid and result_entry_valid that the top leaves open
[[extra_bench]]
top = "iopmp_slice_tb"
files = ["tb/iopmp_upset_pkg.sv", "tb/iopmp_slice_tb.sv"]
plusargs = ["+test=directed", "+test=random +seed=1", "+test=random +seed=2", "+test=reset +seed=3"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/iopmp_upset_pkg.sv", "model/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan flops and chains are stitched after synthesis; the RTL ties scan_out low"

# slice port budgets, derived in the plan from the worst placed context (pair 3)
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.03, 0.6]
output_ns = [0.0, 0.6]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.3, 50]
output_pct = [0, 50]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

# release 2.0's goals, against the baseline slice S13, which is release 1.1's slice database since the slice's
# inputs are the same: cell power 3.809 mW (16.095 mW, of which 12.286 mW in the SRAMs), cell area 2,564.2 um2,
# setup +13.2 ps and hold +7.8 ps
[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
max = 3.428

[[goal]]
figure = "cell_area_um2"
max = 2564.2

[[goal]]
figure = "setup_slack_ns"
min = 0.010

[[goal]]
figure = "hold_slack_ns"
min = 0.005
