# Slice with the saturation change. Its sources are the patched copy that
# make eco-sources writes under build/eco/src.
include = "signoff/mlp_slice.limits.toml"
design = "designs/mlp_slice_eco.json"
patience = 3

[files]
synth = "build/mlp_slice_eco/synth.v"
def = "build/mlp_slice_eco/final.def"
gds = "build/mlp_slice_eco/final.gds"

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

# Saturation change on the signed-off slice: the change puts in its cones
# and hold buffers beside each store, and takes out the old write cones
# (make eco-frozen-except lists them from the change's record), so the
# stores' write data is all that may differ in logic.
[frozen]
start = "build/mlp_slice/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "logic"]
except = [
  "g_lane[*].u_store.u_sram.u_macro",
  "g_lane[0].u_store._1622_", "hold3591", "hold3204", "hold3203", "g_lane[0].u_store._1623_",
  "hold3480", "hold3479", "hold3478", "g_lane[0].u_store._1624_", "hold3590",
  "hold3208", "hold3207", "g_lane[0].u_store._1625_", "hold3501", "hold3500",
  "hold3499", "g_lane[0].u_store._1626_", "hold3492", "hold3491", "hold3490",
  "g_lane[0].u_store._1627_", "hold3483", "hold3482", "hold3481", "g_lane[0].u_store._1628_",
  "hold3486", "hold3485", "hold3484", "g_lane[0].u_store._1629_", "hold3575",
  "hold3574", "g_lane[0].u_store._1630_", "hold3529", "hold3528", "g_lane[0].u_store._1631_",
  "hold3547", "hold3546", "g_lane[0].u_store._1632_", "hold3537", "hold3536",
  "g_lane[0].u_store._1633_", "hold3513", "hold3512", "g_lane[0].u_store._1634_", "hold3515",
  "hold3514", "g_lane[0].u_store._1635_", "hold3527", "hold3526", "g_lane[0].u_store._1636_",
  "hold3523", "hold3522", "g_lane[0].u_store._1637_", "hold3555", "hold3554",
  "g_lane[0].u_store._1638_", "hold3545", "hold3544", "g_lane[0].u_store._1639_", "hold3581",
  "hold3580", "g_lane[0].u_store._1640_", "hold7998", "hold3198", "hold3197",
  "g_lane[0].u_store._1641_", "hold3543", "hold3542", "g_lane[0].u_store._1642_", "hold3557",
  "hold3556", "g_lane[0].u_store._1643_", "hold3565", "hold3564", "g_lane[0].u_store._1644_",
  "hold3573", "hold3572", "g_lane[0].u_store._1645_", "hold3587", "hold3586",
  "g_lane[0].u_store._1646_", "hold3569", "hold3568", "g_lane[0].u_store._1647_", "hold3505",
  "hold3504", "g_lane[0].u_store._1648_", "hold3511", "hold3510", "g_lane[0].u_store._1649_",
  "hold3503", "hold3502", "g_lane[0].u_store._1650_", "hold3589", "hold3210",
  "hold3209", "g_lane[0].u_store._1651_", "hold3705", "hold3704", "g_lane[0].u_store._1652_",
  "hold3408", "hold3407", "g_lane[0].u_store._1653_", "hold7995", "hold3202",
  "hold3201", "g_lane[1].u_store._1613_", "hold3468", "hold3467", "hold3466",
  "g_lane[1].u_store._1614_", "hold3465", "hold3464", "hold3463", "g_lane[1].u_store._1615_",
  "hold3614", "hold3613", "hold3612", "g_lane[1].u_store._1616_", "hold3599",
  "hold3598", "hold3597", "g_lane[1].u_store._1617_", "hold3602", "hold3601",
  "hold3600", "g_lane[1].u_store._1618_", "hold3605", "hold3604", "hold3603",
  "g_lane[1].u_store._1619_", "hold3608", "hold3607", "hold3606", "g_lane[1].u_store._1620_",
  "hold3611", "hold3610", "hold3609", "g_lane[1].u_store._1621_", "hold3462",
  "hold3461", "hold3460", "g_lane[1].u_store._1622_", "hold3651", "hold3650",
  "g_lane[1].u_store._1623_", "hold3625", "hold3624", "g_lane[1].u_store._1624_", "hold3629",
  "hold3628", "g_lane[1].u_store._1625_", "hold3627", "hold3626", "g_lane[1].u_store._1626_",
  "hold3631", "hold3630", "g_lane[1].u_store._1627_", "hold3639", "hold3638",
  "g_lane[1].u_store._1628_", "hold3653", "hold3652", "g_lane[1].u_store._1629_", "hold3633",
  "hold3632", "g_lane[1].u_store._1630_", "hold3643", "hold3642", "g_lane[1].u_store._1631_",
  "hold3655", "hold3654", "g_lane[1].u_store._1632_", "hold3641", "hold3640",
  "g_lane[1].u_store._1633_", "hold3647", "hold3646", "g_lane[1].u_store._1634_", "hold3659",
  "hold3658", "g_lane[1].u_store._1635_", "hold3424", "hold3423", "g_lane[1].u_store._1636_",
  "hold3665", "hold3664", "g_lane[1].u_store._1637_", "hold3645", "hold3644",
  "g_lane[1].u_store._1638_", "hold3657", "hold3656", "g_lane[1].u_store._1639_", "hold3685",
  "hold3684", "g_lane[1].u_store._1640_", "hold3637", "hold3636", "g_lane[1].u_store._1641_",
  "hold3661", "hold3660", "g_lane[1].u_store._1642_", "hold3635", "hold3634",
  "g_lane[1].u_store._1643_", "hold3649", "hold3648", "g_lane[1].u_store._1644_", "hold3663",
  "hold3662", "g_lane[2].u_store._1636_", "hold3620", "hold3619", "hold3618",
  "g_lane[2].u_store._1637_", "hold3617", "hold3616", "hold3615", "g_lane[2].u_store._1638_",
  "hold3471", "hold3470", "hold3469", "g_lane[2].u_store._1639_", "hold3667",
  "hold3666", "g_lane[2].u_store._1640_", "hold3623", "hold3622", "hold3621",
  "g_lane[2].u_store._1641_", "hold3474", "hold3473", "hold3472", "g_lane[2].u_store._1642_",
  "hold3675", "hold3674", "g_lane[2].u_store._1643_", "hold3681", "hold3680",
  "g_lane[2].u_store._1644_", "hold3695", "hold3694", "g_lane[2].u_store._1645_", "hold3683",
  "hold3682", "g_lane[2].u_store._1646_", "hold3693", "hold3692", "g_lane[2].u_store._1647_",
  "hold3422", "hold3421", "g_lane[2].u_store._1648_", "hold3691", "hold3690",
  "g_lane[2].u_store._1649_", "hold8000", "hold3673", "hold3672", "g_lane[2].u_store._1650_",
  "hold3703", "hold3702", "g_lane[2].u_store._1651_", "hold3707", "hold3706",
  "g_lane[2].u_store._1652_", "hold3689", "hold3688", "g_lane[2].u_store._1653_", "hold3418",
  "hold3417", "g_lane[2].u_store._1654_", "hold3671", "hold3670", "g_lane[2].u_store._1655_",
  "hold3687", "hold3686", "g_lane[2].u_store._1656_", "hold3677", "hold3676",
  "g_lane[2].u_store._1657_", "hold3426", "hold3425", "g_lane[2].u_store._1658_", "hold3701",
  "hold3700", "g_lane[2].u_store._1659_", "hold3699", "hold3698", "g_lane[2].u_store._1660_",
  "hold3412", "hold3411", "g_lane[2].u_store._1661_", "hold3416", "hold3415",
  "g_lane[2].u_store._1662_", "hold3679", "hold3678", "g_lane[2].u_store._1663_", "hold3414",
  "hold3413", "g_lane[2].u_store._1664_", "hold3420", "hold3419", "g_lane[2].u_store._1665_",
  "hold3410", "hold3409", "g_lane[2].u_store._1666_", "hold3697", "hold3696",
  "g_lane[2].u_store._1667_", "hold7999", "hold3669", "hold3668", "g_lane[3].u_store._1631_",
  "hold3406", "hold3405", "g_lane[3].u_store._1632_", "hold3592", "hold3200",
  "hold3199", "g_lane[3].u_store._1633_", "hold3594", "hold3212", "hold3211",
  "g_lane[3].u_store._1634_", "hold3593", "hold3206", "hold3205", "g_lane[3].u_store._1635_",
  "hold3489", "hold3488", "hold3487", "g_lane[3].u_store._1636_", "hold3477",
  "hold3476", "hold3475", "g_lane[3].u_store._1637_", "hold3495", "hold3494",
  "hold3493", "g_lane[3].u_store._1638_", "hold3588", "hold3196", "hold3195",
  "g_lane[3].u_store._1639_", "hold3567", "hold3566", "g_lane[3].u_store._1640_", "hold3571",
  "hold3570", "g_lane[3].u_store._1641_", "hold3535", "hold3534", "g_lane[3].u_store._1642_",
  "hold3498", "hold3497", "hold3496", "g_lane[3].u_store._1643_", "hold3507",
  "hold3506", "g_lane[3].u_store._1644_", "hold3541", "hold3540", "g_lane[3].u_store._1645_",
  "hold3517", "hold3516", "g_lane[3].u_store._1646_", "hold3553", "hold3552",
  "g_lane[3].u_store._1647_", "hold3509", "hold3508", "g_lane[3].u_store._1648_", "hold3533",
  "hold3532", "g_lane[3].u_store._1649_", "hold3519", "hold3518", "g_lane[3].u_store._1650_",
  "hold3531", "hold3530", "g_lane[3].u_store._1651_", "hold3551", "hold3550",
  "g_lane[3].u_store._1652_", "hold3563", "hold3562", "g_lane[3].u_store._1653_", "hold3559",
  "hold3558", "g_lane[3].u_store._1654_", "hold3561", "hold3560", "g_lane[3].u_store._1655_",
  "hold3549", "hold3548", "g_lane[3].u_store._1656_", "hold3539", "hold3538",
  "g_lane[3].u_store._1657_", "hold3521", "hold3520", "g_lane[3].u_store._1658_", "hold3709",
  "hold3708", "g_lane[3].u_store._1659_", "hold3577", "hold3576", "g_lane[3].u_store._1660_",
  "hold3711", "hold3710", "g_lane[3].u_store._1661_", "hold3431", "hold3430",
  "g_lane[3].u_store._1662_", "hold3525", "hold3524"
]
reason = "the partial-sum saturation change rewires each store's write data from new cones and sweeps the old ones; every other cell, the pins, the outline and the clock tree stay as signed off"
