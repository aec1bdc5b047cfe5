# Slice with the saturation change. Its sources are the patched copy that
# make eco-sources writes under build/eco/src.
include = "signoff/mlp_slice.limits.toml"
design = "designs/mlp_slice_eco.json"
patience = 3

[files]
synth = "build/mlp_slice/synth.v"
def = "build/mlp_slice/final.def"
gds = "build/mlp_slice/final.gds"

[[mode]]
name = "func"
sdc = ["flow/mlp_slice/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/mlp_slice/shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["build/eco/src/sim/macros/fakeregfile_128x64.sv"]

# The top's memories, for the bench that tests the slice where it stands
[[macro]]
name = "fakeram7_128x64"
model = ["build/eco/src/sim/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["build/eco/src/sim/macros/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after placement"

# Slice boundary: every pin meets a register on both sides, and the top
# takes 300 ps of each path (see the specification, Slice port contract).
[[timing.port]]
name = "*"
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 2

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "the slice takes scan_mode with the other scan ports of its contract, and has no synchronizer or clock gate that reads it"

# Slice outline held at RTL freeze (see the specification, RTL freeze)
[[goal]]
figure = "die_area_um2"
min = 15850
max = 15860

# The slice on its own pins: h_data held between rows, resets in
# mid-traffic, every normalisation shift, the special values and the
# saturation cases
[[extra_bench]]
top = "mlp_slice_pins_tb"
files = ["build/eco/src/tb/engine_reference.sv", "build/eco/src/tb/engine_stimulus.sv",
  "build/eco/src/tb/mlp_slice_pins_tb.sv"]
plusargs = ["+test=rows", "+test=reset", "+test=normalise", "+test=specials", "+test=saturate"]
