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
  "g_lane[0].u_store._1622_", "hold3907", "hold3204", "hold3203", "g_lane[0].u_store._1623_",
  "hold3814", "hold3813", "hold3812", "g_lane[0].u_store._1624_", "hold3906",
  "hold3208", "hold3207", "g_lane[0].u_store._1625_", "hold3823", "hold3822",
  "hold3821", "g_lane[0].u_store._1626_", "hold3811", "hold3810", "hold3809",
  "g_lane[0].u_store._1627_", "hold3817", "hold3816", "hold3815", "g_lane[0].u_store._1628_",
  "hold3820", "hold3819", "hold3818", "g_lane[0].u_store._1629_", "hold3853",
  "hold3852", "g_lane[0].u_store._1630_", "hold3835", "hold3834", "g_lane[0].u_store._1631_",
  "hold3841", "hold3840", "g_lane[0].u_store._1632_", "hold3833", "hold3832",
  "g_lane[0].u_store._1633_", "hold3768", "hold3767", "g_lane[0].u_store._1634_", "hold3762",
  "hold3761", "g_lane[0].u_store._1635_", "hold3829", "hold3828", "g_lane[0].u_store._1636_",
  "hold3827", "hold3826", "g_lane[0].u_store._1637_", "hold3845", "hold3844",
  "g_lane[0].u_store._1638_", "hold3839", "hold3838", "g_lane[0].u_store._1639_", "hold3885",
  "hold3884", "g_lane[0].u_store._1640_", "hold3198", "hold3197", "g_lane[0].u_store._1641_",
  "hold3837", "hold3836", "g_lane[0].u_store._1642_", "hold3847", "hold3846",
  "g_lane[0].u_store._1643_", "hold3859", "hold3858", "g_lane[0].u_store._1644_", "hold3851",
  "hold3850", "g_lane[0].u_store._1645_", "hold3899", "hold3898", "g_lane[0].u_store._1646_",
  "hold3849", "hold3848", "g_lane[0].u_store._1647_", "hold3742", "hold3741",
  "g_lane[0].u_store._1648_", "hold3831", "hold3830", "g_lane[0].u_store._1649_", "hold3719",
  "hold3718", "g_lane[0].u_store._1650_", "hold3210", "hold3209", "g_lane[0].u_store._1651_",
  "hold3961", "hold3960", "g_lane[0].u_store._1652_", "hold3725", "hold3724",
  "g_lane[0].u_store._1653_", "hold3202", "hold3201", "g_lane[1].u_store._1613_", "hold3808",
  "hold3807", "hold3806", "g_lane[1].u_store._1614_", "hold3802", "hold3801",
  "hold3800", "g_lane[1].u_store._1615_", "hold3796", "hold3795", "hold3794",
  "g_lane[1].u_store._1616_", "hold3915", "hold3914", "hold3913", "g_lane[1].u_store._1617_",
  "hold3787", "hold3786", "hold3785", "g_lane[1].u_store._1618_", "hold3784",
  "hold3783", "hold3782", "g_lane[1].u_store._1619_", "hold3921", "hold3920",
  "hold3919", "g_lane[1].u_store._1620_", "hold3790", "hold3789", "hold3788",
  "g_lane[1].u_store._1621_", "hold3805", "hold3804", "hold3803", "g_lane[1].u_store._1622_",
  "hold3955", "hold3954", "g_lane[1].u_store._1623_", "hold3923", "hold3922",
  "g_lane[1].u_store._1624_", "hold3918", "hold3917", "hold3916", "g_lane[1].u_store._1625_",
  "hold3929", "hold3928", "g_lane[1].u_store._1626_", "hold3933", "hold3932",
  "g_lane[1].u_store._1627_", "hold3939", "hold3938", "g_lane[1].u_store._1628_", "hold3941",
  "hold3940", "g_lane[1].u_store._1629_", "hold3935", "hold3934", "g_lane[1].u_store._1630_",
  "hold3943", "hold3942", "g_lane[1].u_store._1631_", "hold3947", "hold3946",
  "g_lane[1].u_store._1632_", "hold3931", "hold3930", "g_lane[1].u_store._1633_", "hold3949",
  "hold3948", "g_lane[1].u_store._1634_", "hold3951", "hold3950", "g_lane[1].u_store._1635_",
  "hold3985", "hold3984", "g_lane[1].u_store._1636_", "hold3957", "hold3956",
  "g_lane[1].u_store._1637_", "hold3945", "hold3944", "g_lane[1].u_store._1638_", "hold3729",
  "hold3728", "g_lane[1].u_store._1639_", "hold3744", "hold3743", "g_lane[1].u_store._1640_",
  "hold3925", "hold3924", "g_lane[1].u_store._1641_", "hold3953", "hold3952",
  "g_lane[1].u_store._1642_", "hold3927", "hold3926", "g_lane[1].u_store._1643_", "hold3937",
  "hold3936", "g_lane[1].u_store._1644_", "hold3715", "hold3714", "g_lane[2].u_store._1636_",
  "hold3793", "hold3792", "hold3791", "g_lane[2].u_store._1637_", "hold3717",
  "hold3716", "g_lane[2].u_store._1638_", "hold3799", "hold3798", "hold3797",
  "g_lane[2].u_store._1639_", "hold3746", "hold3745", "g_lane[2].u_store._1640_", "hold3758",
  "hold3757", "g_lane[2].u_store._1641_", "hold3997", "hold3996", "g_lane[2].u_store._1642_",
  "hold3756", "hold3755", "g_lane[2].u_store._1643_", "hold3736", "hold3735",
  "g_lane[2].u_store._1644_", "hold3963", "hold3962", "g_lane[2].u_store._1645_", "hold3740",
  "hold3739", "g_lane[2].u_store._1646_", "hold3772", "hold3771", "g_lane[2].u_store._1647_",
  "hold3977", "hold3976", "g_lane[2].u_store._1648_", "hold3760", "hold3759",
  "g_lane[2].u_store._1649_", "hold3738", "hold3737", "g_lane[2].u_store._1650_", "hold3989",
  "hold3988", "g_lane[2].u_store._1651_", "hold3995", "hold3994", "g_lane[2].u_store._1652_",
  "hold3752", "hold3751", "g_lane[2].u_store._1653_", "hold3987", "hold3986",
  "g_lane[2].u_store._1654_", "hold3959", "hold3958", "g_lane[2].u_store._1655_", "hold3770",
  "hold3769", "g_lane[2].u_store._1656_", "hold3723", "hold3722", "g_lane[2].u_store._1657_",
  "hold3969", "hold3968", "g_lane[2].u_store._1658_", "hold3981", "hold3980",
  "g_lane[2].u_store._1659_", "hold3993", "hold3992", "g_lane[2].u_store._1660_", "hold3967",
  "hold3966", "g_lane[2].u_store._1661_", "hold3971", "hold3970", "g_lane[2].u_store._1662_",
  "hold3731", "hold3730", "g_lane[2].u_store._1663_", "hold3975", "hold3974",
  "g_lane[2].u_store._1664_", "hold3973", "hold3972", "g_lane[2].u_store._1665_", "hold3965",
  "hold3964", "g_lane[2].u_store._1666_", "hold3979", "hold3978", "g_lane[2].u_store._1667_",
  "hold3727", "hold3726", "g_lane[3].u_store._1631_", "hold3766", "hold3765",
  "g_lane[3].u_store._1632_", "hold3911", "hold3200", "hold3199", "g_lane[3].u_store._1633_",
  "hold3212", "hold3211", "g_lane[3].u_store._1634_", "hold3912", "hold3206",
  "hold3205", "g_lane[3].u_store._1635_", "hold3721", "hold3720", "g_lane[3].u_store._1636_",
  "hold3825", "hold3824", "g_lane[3].u_store._1637_", "hold3750", "hold3749",
  "g_lane[3].u_store._1638_", "hold3908", "hold3196", "hold3195", "g_lane[3].u_store._1639_",
  "hold3893", "hold3892", "g_lane[3].u_store._1640_", "hold3895", "hold3894",
  "g_lane[3].u_store._1641_", "hold3875", "hold3874", "g_lane[3].u_store._1642_", "hold3754",
  "hold3753", "g_lane[3].u_store._1643_", "hold3855", "hold3854", "g_lane[3].u_store._1644_",
  "hold3877", "hold3876", "g_lane[3].u_store._1645_", "hold3865", "hold3864",
  "g_lane[3].u_store._1646_", "hold3887", "hold3886", "g_lane[3].u_store._1647_", "hold3861",
  "hold3860", "g_lane[3].u_store._1648_", "hold3871", "hold3870", "g_lane[3].u_store._1649_",
  "hold3867", "hold3866", "g_lane[3].u_store._1650_", "hold3873", "hold3872",
  "g_lane[3].u_store._1651_", "hold3883", "hold3882", "g_lane[3].u_store._1652_", "hold3891",
  "hold3890", "g_lane[3].u_store._1653_", "hold3879", "hold3878", "g_lane[3].u_store._1654_",
  "hold3881", "hold3880", "g_lane[3].u_store._1655_", "hold3869", "hold3868",
  "g_lane[3].u_store._1656_", "hold3863", "hold3862", "g_lane[3].u_store._1657_", "hold3857",
  "hold3856", "g_lane[3].u_store._1658_", "hold3983", "hold3982", "g_lane[3].u_store._1659_",
  "hold3889", "hold3888", "g_lane[3].u_store._1660_", "hold3999", "hold3998",
  "g_lane[3].u_store._1661_", "hold3843", "hold3842", "g_lane[3].u_store._1662_", "hold3903",
  "hold3902",
]
reason = "the partial-sum saturation change rewires each store's write data from new cones and sweeps the old ones; every other cell, the pins, the outline and the clock tree stay as signed off"
