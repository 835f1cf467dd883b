# =============================================================================
# asap7.tcl : ASAP7 kit files and cell choices
# =============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM

# ----------------------------------------------------------------- technology
set tech_lef   $platform/lef/asap7_tech_1x_201209.lef
set tracks_tcl $platform/openRoad/make_tracks.tcl
set rc_tcl     $platform/setRC.tcl
set layer_map  $platform/KLayout/asap7.lyt
set site       asap7sc7p5t

# ------------------------------------------------------------- standard cells
# Vt tags as in the cell names: L, R and SL
set vt_lib(L)  LVT
set vt_lib(R)  RVT
set vt_lib(SL) SLVT

proc cell_lefs {vts} {
    global platform
    set files {}
    foreach vt $vts { lappend files $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
    return $files
}

proc cell_gds {vts} {
    global platform
    set files {}
    foreach vt $vts { lappend files $platform/gds/asap7sc7p5t_28_${vt}_220121a.gds }
    return $files
}

# corner is SS, TT or FF
proc cell_libs {corner vts} {
    global lib_dir vt_lib
    set files {}
    foreach vt $vts {
        set v $vt_lib($vt)
        lappend files \
            $lib_dir/asap7sc7p5t_AO_${v}_${corner}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_INVBUF_${v}_${corner}_nldm_220122.lib.gz \
            $lib_dir/asap7sc7p5t_OA_${v}_${corner}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_SIMPLE_${v}_${corner}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_SEQ_${v}_${corner}_nldm_220123.lib
    }
    return $files
}

# ------------------------------------------------------------------- macros
# fakeram ships one typical view, used at every corner
proc macro_lef {name} { return $::platform/lef/$name.lef }
proc macro_lib {name} { return $::lib_dir/$name.lib }

# ----------------------------------------------------------------- cell roles
set tap_cell      TAPCELL_ASAP7_75t_R
set buffer_cell   BUFx2_ASAP7_75t_R
# The filler must match the implant of its neighbours, so every flavour is given
set filler_cells  {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R
                   FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
set decap_cells   {DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx1_ASAP7_75t_R}

# The kit bars the fractional drives to ease congestion. DFFHQx4 and DFFLQx4
# have no scan twin. Scan and clock-gate cells come only from the RTL or the
# scan step, so synthesis alone bars them.
set dont_use       {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_*}
set synth_dont_use [concat $dont_use {SDF* ICG*}]
