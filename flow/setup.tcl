# Libraries, corners and parasitics for every OpenROAD stage
set platform $::env(PLATFORM_DIR)
set libs $::env(LIB_CACHE)
set macros {fakeram7_64x256 fakeram_256x128 fakeram_256x64}
set_thread_count $::env(THREADS)

# Slow and fast corners. An ASAP7 cell library comes first, so that the session works in
# ps and fF. The macros have a typical view only, which serves both corners under a
# library name of its own for each, made by make.
define_corners slow fast
foreach {corner pvt} {slow SS fast FF} {
  foreach vt {LVT RVT SLVT} {
    foreach {group version} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
      read_liberty -corner $corner $libs/asap7sc7p5t_${group}_${vt}_${pvt}_nldm_$version.lib
    }
  }
  foreach macro $macros {
    read_liberty -corner $corner $libs/${macro}_$corner.lib
  }
}

# the synthesized netlist, unless a database is loaded
if {[ord::get_db_block] eq "NULL"} {
  read_verilog $::env(BUILD)/synth.v
  link_design siit_pipe
}

# Kept from repair: the kit's weak cells, scan flops and clock gates, which only the scan
# and clock steps place, and the Q-output flops that have no scan twin.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}

# parasitics from the kit, with the clock tree estimated on M5
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# Signals use M2 to M7. M1 holds the cell pins and rails, and M8 and M9 carry power only.
# The floorplan sets them again once it has made the tracks.
set signal_layers M2-M7
set clock_layers M4-M7
set top_signal_layer M7
if {[llength [[ord::get_db_block] getTrackGrids]] > 0} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

# M8 and M9 have no resistance in the kit's RC table; these are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Fillers of all three Vt, for the routing and ECO stages
set fillers {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
