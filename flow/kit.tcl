# Kit views
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set tech_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
set std_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set std_lib(slow) $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set std_lib(fast) $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set std_lib(typ) $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib

# Sign-off's cell views
# The sign-off command reads the OpenROAD flow's copy of the cell library, revision
# 0.1.3, while the flow implements against the kit's 0.1.4, whose input capacitance
# ranges make the same paths about 4% slower. The partition's timing models and flat
# timing use sign-off's copy, so that they time each level as its sign-off does.
foreach {signoff_corner signoff_suffix} {slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C} {
  set signoff_std_lib($signoff_corner) $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$signoff_suffix.lib
}

# The SRAMs are characterized at -55 C for the fast corner, the cells at -40 C
set macro_suffix(slow) slow_1p08V_125C
set macro_suffix(fast) fast_1p32V_m55C
set macro_suffix(typ) typ_1p20V_25C

proc macro_libs {corner} {
  global kit macros macro_suffix
  lmap macro $macros { expr {"$kit/sg13g2_sram/lib/${macro}_$macro_suffix($corner).lib"} }
}

proc macro_lefs {} {
  global kit macros
  lmap macro $macros { expr {"$kit/sg13g2_sram/lef/$macro.lef"} }
}

# Cell roles
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}
set pass_buffer {sg13g2_buf_1 A X}
set abc_driver sg13g2_buf_4
set abc_load_ff 6.0

# Keep synthesis off scan flops, clock gates, delay cells and tri-states
set synth_dont_use {sg13g2_sdf* sg13g2_*lgcp_1 sg13g2_sighold sg13g2_dfrbp_2
  sg13g2_dlygate* sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp sg13g2_dl*}
