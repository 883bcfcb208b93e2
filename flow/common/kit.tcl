# ASAP7 kit files, read where the platform installs them

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set rc_script $platform_dir/setRC.tcl
set macro_names {fakeregfile_128x64}

# Vt flavours by library tag: LVT is the base, SLVT is kept for timing repair
proc kit_cell_lef {vt} {
  set tag [dict get {LVT L SLVT SL} $vt]
  return $::platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}

proc kit_libs {corner vt} {
  set dir $::platform_dir/lib/NLDM
  return [list \
    $dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
    $dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
    $dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
    $dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
    $dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib]
}

# The register file has one typical view, read at every corner
proc kit_macro_lefs {} {
  return [lmap name $::macro_names {string cat $::platform_dir/lef/$name.lef}]
}

proc kit_macro_libs {} {
  return [lmap name $::macro_names {string cat $::platform_dir/lib/NLDM/$name.lib}]
}

# Cells kept out of every mapping and repair: the platform's weak xp cells,
# and DFFHQx4, which has no scan twin
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_*}

# Timing views of one corner, both Vt flavours and the macros
proc read_kit_libraries {corner} {
  source $::platform_dir/liberty_suppressions.tcl
  foreach lib [concat [kit_libs $corner LVT] [kit_libs $corner SLVT] [kit_macro_libs]] {
    read_liberty $lib
  }
}
