# ==============================================================================
# platform.tcl  ASAP7 libraries, views and cell choices
# ==============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7

# ------------------------------------------------------------------------------
# Liberty, slow corner
# ------------------------------------------------------------------------------

# One set of files for each threshold flavour
set lib_dir      $platform_dir/lib/NLDM
set vt_flavours  {LVT RVT SLVT}

proc corner_libs {corner} {
    set libs {}
    foreach vt $::vt_flavours {
        lappend libs \
            $::lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
            $::lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
            $::lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
            $::lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
            $::lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    return $libs
}

# SS 0.63 V 100 C, TT 0.7 V 25 C, FF 0.77 V 0 C
set slow_libs     [corner_libs SS]
set typical_libs  [corner_libs TT]
set fast_libs     [corner_libs FF]

# ------------------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------------------

set tech_lef      $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs     [list \
    $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set rc_script     $platform_dir/setRC.tcl
set rcx_rules     $platform_dir/rcx_patterns.rules
set track_script  $platform_dir/openRoad/make_tracks.tcl

# ------------------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------------------

set cell_gds      [list \
    $platform_dir/gds/asap7sc7p5t_28_L_220121a.gds \
    $platform_dir/gds/asap7sc7p5t_28_R_220121a.gds \
    $platform_dir/gds/asap7sc7p5t_28_SL_220121a.gds]
set layer_map     $platform_dir/KLayout/asap7.lyt

# ------------------------------------------------------------------------------
# Cell choices
# ------------------------------------------------------------------------------

# Fractional-drive cells crowd the M1 pins. Flops other than DFFHQN either
# lack a scan twin, clock on the falling edge or carry an asynchronous
# reset. Scan flops are swapped in after the floorplan, and clock gates stand
# only where the RTL instantiates its wrapper.
set dont_use_cells {
    *x1p*_ASAP7*  *xp*_ASAP7*
    DFFHQx4_*  DFFLQ*  DFFASRHQN*  DHL*  DLL*
    SDF*  ICG*
}

set site_name           asap7sc7p5t
set tap_cell            TAPCELL_ASAP7_75t_R
set tie_high_cell       {TIEHIx1_ASAP7_75t_R H}
set tie_low_cell        {TIELOx1_ASAP7_75t_R L}
set slvt_pattern        *_ASAP7_75t_SL
set clock_gate_pattern  ICG*
set spare_pattern       spare_*

# Scan twin of a plain flop, or an empty string for any other cell
proc scan_twin {cell} {
    if {![regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} $cell -> drive suffix]} {
        return ""
    }
    return SDFHx${drive}_$suffix
}
