# Top with the saturation change. Its sources are the patched copy that
# make eco-sources writes under build/eco/src.
include = "signoff/mlp_engine.limits.toml"
design = "designs/mlp_engine_eco.json"
patience = 4

# The changed slice's whole sign-off run, which the levels check reads, as
# make signoff leaves it, and the folder of the top with the changed slices
[vars]
slice_report = "build/signoff-all/mlp_slice_eco/report.json"
engine_dir = "build/mlp_engine_eco"

[files]
synth = "$engine_dir/synth.v"
def = "$engine_dir/final.def"
gds = "$engine_dir/final.gds"

[[mode]]
name = "func"
sdc = ["flow/mlp_engine/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/mlp_engine/shift.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["build/eco/src/sim/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["build/eco/src/sim/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["build/eco/src/sim/macros/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after placement"

[[macro]]
name = "mlp_slice"
report = "$slice_report"
lef = "build/mlp_slice_eco/views/mlp_slice.lef"
gds = "build/mlp_slice_eco/final.gds"
lib = { slow = "build/mlp_slice_eco/views/mlp_slice_slow.lib", typical = "build/mlp_slice_eco/views/mlp_slice_typical.lib", fast = "build/mlp_slice_eco/views/mlp_slice_fast.lib" }

# Ports without a budget of the specification: the clock, the reset and scan
[[timing.port]]
name = "*"
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# Reset
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
to = ["u_reset_sync.first_stage", "u_reset_sync.second_stage"]
reason = "rst_n asserts asynchronously into the two-stage synchronizer, which releases it on the clock"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["rst_n"]
to = ["unit_rst_n", "unit_settled", "port_settled", "port_open", "token_rst_n", "slice_rst_n", "stream_open",
  "u_psum_collector.psum_valid", "u_register_file.reg_ack", "u_scoreboard.act_ready", "u_scoreboard.act_ready_copy",
  "u_scoreboard.wt_ready", "u_scoreboard.wt_ready_copy"]
reason = "synthesis maps the synchronizer's scan bypass (scan_mode ? rst_n : second stage) to an OA222 whose consensus term also reads rst_n; with scan_mode held at 0 that term changes no output, so these registers take the reset only from the synchronizer, as the equivalence proof with scan_mode = 0 shows"

# Die held at RTL freeze (see the specification, RTL freeze)
[[goal]]
figure = "die_area_um2"
min = 100430
max = 100450

# The top's own layout is the signed-off top's: the change reaches the
# slices alone, so the top's ports, pins, outline, clock tree, placement
# and logic must equal the frozen top's final layout.
[frozen]
start = "build/mlp_engine/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "logic"]
reason = "the saturation change is made inside the slices; the top keeps the signed-off top's final layout"
