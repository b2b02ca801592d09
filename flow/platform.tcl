# ============================================================================
# platform.tcl    ASAP7 views read in place from the kit
# ============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set lef_dir      $platform_dir/lef

# ----------------------------------------------------------------------------
# Threshold voltages
# ----------------------------------------------------------------------------
# The first flavour gives the flops, clock gates, ties and clock buffers.
set vt_list    {L R SL}
set vt_primary [lindex $vt_list 0]

proc vt_name {tag} {
    return [dict get {L LVT R RVT SL SLVT} $tag]
}

# ----------------------------------------------------------------------------
# Physical views
# ----------------------------------------------------------------------------
set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach tag $vt_list {
    lappend cell_lefs $lef_dir/asap7sc7p5t_28_${tag}_1x_220121a.lef
}

set macro_lefs [dict create \
    fakeregfile_128x64 $lef_dir/fakeregfile_128x64.lef \
    fakeram_256x64     $lef_dir/fakeram_256x64.lef \
    fakeram7_256x32    $lef_dir/fakeram7_256x32.lef]

set site          asap7sc7p5t
set tap_cell      TAPCELL_ASAP7_75t_$vt_primary
set tie_high      [list TIEHIx1_ASAP7_75t_$vt_primary H]
set tie_low       [list TIELOx1_ASAP7_75t_$vt_primary L]
set clock_gate    ICGx1_ASAP7_75t_$vt_primary
set hold_buffer   BUFx2_ASAP7_75t_$vt_primary

# ----------------------------------------------------------------------------
# Timing views
# ----------------------------------------------------------------------------
# Corner codes follow the kit's file names: SS (0.63 V, 100 C), TT, FF.
proc corner_libs {corner} {
    global lib_dir vt_list
    set files {}
    foreach tag $vt_list {
        set vt [vt_name $tag]
        lappend files \
            $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
            $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    return $files
}

proc seq_lib {corner} {
    global lib_dir vt_primary
    return $lib_dir/asap7sc7p5t_SEQ_[vt_name $vt_primary]_${corner}_nldm_220123.lib
}

# The fakeram views are typical only and serve every corner.
set macro_libs [dict create \
    fakeregfile_128x64 $lib_dir/fakeregfile_128x64.lib \
    fakeram_256x64     $lib_dir/fakeram_256x64.lib \
    fakeram7_256x32    $lib_dir/fakeram7_256x32.lib]

# ----------------------------------------------------------------------------
# Cells kept out of mapping and repair
# ----------------------------------------------------------------------------
# DFFHQx4 has no scan twin, and the scan and clock gate cells are placed by
# the flow itself.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*}
set dont_map_cells [concat $dont_use_cells {SDF*_ASAP7_75t_* ICG*_ASAP7_75t_*}]
