# Hand-off views for chip integration
set build $::env(BUILD)
set corner $::env(CORNER)
set views $build/views
file mkdir $views

set database $build/final.odb
if {[info exists ::env(VIEW_DB)]} {
  set database $::env(VIEW_DB)
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Parasitics from the routed wires, or from placement when the database has none. The
# extraction rules hold one corner, so every corner gets the same SPEF.
proc annotate_parasitics {spef} {
  set clock_net [[[ord::get_db_block] findBTerm clk_core] getNet]
  if {[$clock_net getWire] eq "NULL"} {
    puts "views: the database is not routed, so no SPEF is written"
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    return 0
  }
  define_process_corner -ext_model_index 0 rules
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
  return 1
}

# Corner-free views: abstract, netlist, constraints and pin order
if {$corner eq "none"} {
  source flow/setup.tcl

  write_abstract_lef -bloat_occupied_layers $views/siit_pipe.lef
  write_verilog -remove_cells {FILLER* TAPCELL*} $views/siit_pipe.v

  # The port delays refer to the register nearest the mean clock arrival, which is chosen
  # when the constraints are read, so they are read on the same parasitics as the timing
  # views. This session's SPEF is not kept.
  set scratch $build/views_constraints.spef
  if {[annotate_parasitics $scratch]} {
    file delete $scratch
  }
  set ::clock_tree_built 1
  read_sdc flow/sdc/func.sdc
  write_sdc -no_timestamp $views/siit_pipe.sdc

  # Pin order
  # Each signal pin is given to the die edge nearest its centre, and ordered along that edge
  # from south to north or from west to east.
  set die [$block getDieArea]
  set pins {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        set distances [dict create \
          W [expr {[$box xMin] - [$die xMin]}] \
          S [expr {[$box yMin] - [$die yMin]}] \
          E [expr {[$die xMax] - [$box xMax]}] \
          N [expr {[$die yMax] - [$box yMax]}]]
        set edge [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
        set along [expr {$edge in {W E} ? $y : $x}]
        set rank [lsearch {W S E N} $edge]
        set direction [string tolower [$bterm getIoType]]
        set line [format "%-24s %-9s %-4s %10.3f %10.3f %s" [$bterm getName] $direction $edge $x $y \
          [[$box getTechLayer] getName]]
        lappend pins [list $rank $along $line]
      }
    }
  }
  set table [open $views/siit_pipe_pins.txt w]
  puts $table [format "# %-22s %-9s %-4s %10s %10s %s" name direction edge x_um y_um layer]
  foreach pin [lsort -integer -index 0 [lsort -real -index 1 $pins]] {
    puts $table [lindex $pin 2]
  }
  close $table
  exit
}

# Corner views
# Only this corner's libraries are read. With both corners in one session the timing
# model takes the slow clock-to-output for the fast view too.
set libs $::env(LIB_CACHE)
set pvt [dict get {slow SS fast FF} $corner]
foreach vt {LVT RVT SLVT} {
  foreach {group version} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
    read_liberty $libs/asap7sc7p5t_${group}_${vt}_${pvt}_nldm_$version.lib
  }
}
foreach macro {fakeram7_64x256 fakeram_256x128 fakeram_256x64} {
  read_liberty $libs/${macro}_$corner.lib
}
set_thread_count $::env(THREADS)

annotate_parasitics $views/siit_pipe_$corner.spef

# Timing model
# The constraints put a BUFx2 driver on every input, which would add its delay to each
# clock-to-output arc and hide part of every hold requirement. The chip's own timing
# brings the real driver, so set_driving_cell is ignored while the constraints are read.
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc flow/sdc/func.sdc
write_timing_model -library_name siit_pipe_$corner -cell_name siit_pipe $views/siit_pipe_$corner.lib
