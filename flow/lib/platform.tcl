# ASAP7 platform files

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set platform_lib_dir $platform_dir/lib/NLDM
set platform_lef_dir $platform_dir/lef

set tech_lef $platform_lef_dir/asap7_tech_1x_201209.lef
set site asap7sc7p5t
set rc_script $platform_dir/setRC.tcl
set rcx_rules $platform_dir/rcx_patterns.rules

# Threshold flavours
# LVT comes first because it gives the flops, clock gates and clock buffers.
# SLVT serves late paths only, under the 25% share of cells.
set vt_flavours {L SL}

set cell_lefs {}
foreach flavour $vt_flavours {
  lappend cell_lefs $platform_lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}

# Liberty by corner
proc platform_libs {corner} {
  global platform_lib_dir vt_flavours
  set names {}
  foreach flavour $vt_flavours {
    set vt [expr {$flavour eq "L" ? "LVT" : "SLVT"}]
    lappend names \
      asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
      asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
      asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
      asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
      asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  lmap name $names { file join $platform_lib_dir $name }
}

set slow_libs [platform_libs SS]
set typical_libs [platform_libs TT]
set fast_libs [platform_libs FF]

# Memory macros
# Their Liberty is typical only, so both corners read the same view.
set macro_masters {fakeregfile_128x64 fakeram7_128x64 fakeram7_64x256}
set macro_lefs [lmap master $macro_masters { file join $platform_lef_dir $master.lef }]
set macro_libs [lmap master $macro_masters { file join $platform_lib_dir $master.lib }]

# Cells kept out of synthesis and repair
# DFFHQx4 has no scan twin. The x1p and xp cells are the platform's
# congestion bar, and SLVT sequentials would break the rule that flops
# and clock gates are LVT.
set dont_use_cells {
  *x1p*_ASAP7*
  *xp*_ASAP7*
  DFFHQx4_*
  DFFLQ*
  ICG*_SL
  DFF*_SL
  SDF*_SL
  DHL*
  DLL*
}

# Keep scan flops out of synthesis, since the swap brings them in
set synth_dont_use [concat $dont_use_cells SDF*]

set tap_cell TAPCELL_ASAP7_75t_L
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set hold_buffer BUFx2_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
# Fillers of both flavours, so that every gap closes the implant of the cells beside it
set filler_cells {}
foreach flavour $vt_flavours {
  foreach name {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend filler_cells ${name}_ASAP7_75t_$flavour
  }
}

# Scan twins of the plain flops
set scan_twins {
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
}
