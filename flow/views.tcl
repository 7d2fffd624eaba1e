# Hand-off views for chip integration
set build $::env(BUILD)
set view $::env(VIEW)
set views $build/views
file mkdir $views

read_db $build/final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# A view that is not written, or written empty, fails the session, and make with it.
proc check_written {files} {
  foreach file $files {
    if {![file exists $file] || [file size $file] == 0} {
      error "views: $file was not written"
    }
  }
}

# Abstract, netlists and pin order
if {$view eq "layout"} {
  set lef $views/siit_pipe.lef
  set netlist $views/siit_pipe.v
  set physical_netlist $views/siit_pipe_pg.v
  set pin_table $views/siit_pipe_pins.txt
  file delete $lef $netlist $physical_netlist $pin_table

  # Abstract
  # The tool bounds every obstruction by the shapes in the block, which end below the die's
  # north edge, so each obstruction is widened to the die outline.
  write_abstract_lef -bloat_occupied_layers $lef
  set die [$block getDieArea]
  set outline [format "RECT  %g %g %g %g ;" [expr {[$die xMin] / double($dbu)}] \
    [expr {[$die yMin] / double($dbu)}] [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
  set stream [open $lef]
  set text [read $stream]
  close $stream
  set start [string first "\n  OBS\n" $text]
  if {$start < 0} {
    error "views: $lef has no obstructions"
  }
  set obstructions [regsub -all {RECT[^;]*;} [string range $text $start end] $outline]
  foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    if {[string first "LAYER $layer ;" $obstructions] < 0} {
      error "views: $lef has no obstruction on $layer"
    }
  }

  # M8 and M9 hold only the supply pins, so they get no obstruction.
  regsub -all {\n    LAYER M[89] ;(\n     RECT[^;]*;)+} $obstructions {} obstructions
  if {[regexp {LAYER M[89] ;} $obstructions]} {
    error "views: $lef keeps an obstruction on M8 or M9"
  }
  set head [string range $text 0 [expr {$start - 1}]]

  # Supply pins on M8 as well
  # The grid makes pins of the M9 straps only. The M8 straps under them carry the same rails
  # and are given to the chip as pins too, so that its grid can join the block on either layer.
  foreach supply {VDD VSS} {
    set rects {}
    foreach swire [[$block findNet $supply] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M8"} continue
        lappend rects [format "        RECT  %g %g %g %g ;" [expr {[$box xMin] / double($dbu)}] \
          [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
      }
    }
    if {[llength $rects] == 0} {
      error "views: no M8 strap on $supply"
    }
    set marker "\n  PIN $supply\n"
    set pin_start [string first $marker $head]
    set port_end [string first "\n    END\n" $head $pin_start]
    if {$pin_start < 0 || $port_end < 0} {
      error "views: $lef has no port for $supply"
    }
    set head "[string range $head 0 $port_end]      LAYER M8 ;\n[join $rects \n][string range $head $port_end end]"
  }
  foreach supply {VDD VSS} {
    set pin_start [string first "\n  PIN $supply\n" $head]
    set pin_end [string first "\n  END $supply\n" "$head\n" $pin_start]
    set pin [string range $head $pin_start $pin_end]
    if {$pin_start < 0 || $pin_end < 0 || [string first "LAYER M9 ;" $pin] < 0 || [string first "LAYER M8 ;" $pin] < 0} {
      error "views: $lef has no $supply pin on M8 and M9"
    }
  }
  set stream [open $lef w]
  puts -nonewline $stream "$head$obstructions"
  close $stream

  # Netlists
  # The second keeps the supply pins and the fill and tap cells, for the layout trace.
  write_verilog -remove_cells {FILLER* TAPCELL*} $netlist
  write_verilog -include_pwr_gnd $physical_netlist

  # Pin order
  # Each signal pin is given to the die edge nearest its centre, and ordered along that edge
  # from south to north or from west to east.
  set pins {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set bit -
    regexp {\[([0-9]+)\]$} $name -> bit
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
        set line [format "%-24s %-9s %-4s %10.3f %10.3f %-5s %s" $name $direction $edge $x $y \
          [[$box getTechLayer] getName] $bit]
        lappend pins [list $rank $along $line]
      }
    }
  }
  set table [open $pin_table w]
  puts $table [format "# %-22s %-9s %-4s %10s %10s %-5s %s" name direction edge x_um y_um layer bit]
  foreach pin [lsort -integer -index 0 [lsort -real -index 1 $pins]] {
    puts $table [lindex $pin 2]
  }
  close $table

  check_written [list $lef $netlist $physical_netlist $pin_table]
  exit
}

# Constraints of one mode
# The port delays refer to the register nearest the mean clock arrival, which is chosen when
# the constraints are read, so they are read on the routed parasitics at both corners.
if {$view eq "constraints"} {
  set mode $::env(MODE)
  set constraints $views/siit_pipe_$mode.sdc
  file delete $constraints

  source flow/setup.tcl
  read_spef $views/siit_pipe_slow.spef
  set ::clock_tree_built 1
  read_sdc flow/sdc/$mode.sdc
  write_sdc -no_timestamp $constraints

  check_written [list $constraints]
  exit
}

# Timing model of one mode at one corner
# Only this corner's libraries are read. With several corners in one session the timing
# model takes the slow clock-to-output for the fast view too.
set mode $::env(MODE)
set corner $::env(CORNER)
set name [expr {$mode eq "func" ? "siit_pipe_$corner" : "siit_pipe_${mode}_$corner"}]
set model $views/$name.lib
file delete $model

set libs $::env(LIB_CACHE)
set pvt [dict get {slow SS typical TT fast FF} $corner]
foreach vt {LVT RVT SLVT} {
  foreach {group version} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
    read_liberty $libs/asap7sc7p5t_${group}_${vt}_${pvt}_nldm_$version.lib
  }
}
foreach macro {fakeram7_64x256 fakeram_256x128 fakeram_256x64} {
  read_liberty $libs/${macro}_$corner.lib
}
set_thread_count $::env(THREADS)

read_spef $views/siit_pipe_$corner.spef

# The constraints put a BUFx2 driver on every input, which would add its delay to each
# clock-to-output arc and hide part of every hold requirement. The chip's own timing
# brings the real driver, so set_driving_cell is ignored while the constraints are read.
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc flow/sdc/$mode.sdc
write_timing_model -library_name $name -cell_name siit_pipe $model

check_written [list $model]
