# Hand-off views of the routed block, one corner and one mode a session

set view_corner $::env(CORNERS)
if { [llength $view_corner] != 1 } {
  utl::error FLW 960 "views are written one corner a session, not for $view_corner"
}
set view_mode $::env(IPP_VIEW_MODE)
set view_kind $::env(IPP_VIEW_KIND)
set views $::env(IPP_VIEWS)
set generator "make views (flow/views.tcl) from [file tail $::env(RESULTS_DIR)]/6_final.odb"

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Metal fill of the GDS
# The kit's own filler fills only inside a seal ring, which a block has not.
# With the platform's fill rules Metal1, Metal2, Metal3 and Metal5 stayed under
# the kit's 35% global density, so our own rules add smaller shapes 0.45 um from
# any wire. They leave out TopMetal2, which is the chip's, and Metal2 and Metal3,
# which flow/views_fill.py fills on the merged GDS. The router's obstructions go
# as in the flow's final DEF. This session extracts nothing, since extraction
# drops the router's patches.
if { $view_kind eq "gds" } {
  density_fill -rules $::env(IPP_ROOT)/flow/views_fill.json
  source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
  deleteRoutingObstructions
  file mkdir $::env(IPP_VIEWS_FILL)
  write_def $::env(IPP_VIEWS_FILL)/6_final.def
  exit
}

# Parasitics
# The flow's setRC left its own via resistances in the database, so every cut
# layer gets the kit's own figure back before extraction. The kit's OpenRCX
# rules are nominal only, so capacitance is scaled by 1.12 at slow and 0.88 at
# fast, the spread of its min and max rule sets, as the sign-off does.
set spef $views/ipp_$view_corner.spef
if { $view_mode eq "func" && $view_kind eq "model" } {
  set tech_lef [open $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef]
  set tech_text [read $tech_lef]
  close $tech_lef
  foreach {- name body} [regexp -all -inline -line {^LAYER (\w+)\n((?:.*\n)*?)END \1} $tech_text] {
    set layer [$tech findLayer $name]
    if { $layer ne "NULL" && [$layer getType] eq "CUT"
         && [regexp -line {^\s*RESISTANCE\s+([0-9.eE+-]+)} $body -> ohms] } {
      $layer setResistance $ohms
    }
  }

  set scale [dict get {slow 1.12 fast 0.88} $view_corner]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  adjust_rc -cc_factor $scale -gndc_factor $scale
  write_spef $spef
}
read_spef $spef

# Constraints as the sign-off reads them
# The port budgets refer to the register nearest the mean clock arrival, which
# the sign-off picks at each corner on its own, so each corner gets its file.
cd $::env(IPP_ROOT)
set ::clock_tree_built 1
if { $view_kind eq "sdc" } {
  read_sdc constraints/ipp_$view_mode.sdc
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp -digits 4 $views/ipp_${view_mode}_$view_corner.sdc
  exit
}

# Timing model
# The input driving cells are left out, because write_timing_model would count
# them into every arc and the chip's own drivers replace them at integration.
# The source latency of aclk belongs to the chip, so the model leaves it out too.
rename set_driving_cell ipp_set_driving_cell
proc set_driving_cell { args } {}
read_sdc constraints/ipp_$view_mode.sdc
rename set_driving_cell {}
rename ipp_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

set model_name [expr { $view_mode eq "func" ? "ipp_$view_corner" : "ipp_${view_mode}_$view_corner" }]
write_timing_model -library_name $model_name $views/$model_name.lib.raw
set raw [open $views/$model_name.lib.raw]
set model [read $raw]
close $raw
set out [open $views/$model_name.lib w]
puts -nonewline $out "/* Written by $generator, mode $view_mode, corner $view_corner */\n$model"
close $out
file delete $views/$model_name.lib.raw

if { $view_mode ne "func" || $view_corner ne "slow" } {
  exit
}

# Netlists
# Fill cells and antenna diodes have no function, so the logical netlist leaves
# them out. The physical one keeps every cell and the supply connections.
write_verilog -remove_cells [find_physical_only_masters] $views/ipp.v
write_verilog -include_pwr_gnd $views/ipp_physical.v

# LEF abstract
# The writer covers every layer that the block uses with one obstruction, which
# also buries the pins of that layer. Each layer's obstruction is rewritten as
# the whole die less every pin on it, widened by the layer's spacing, so that
# a chip router sees each pin open from outside the block.
write_abstract_lef -bloat_occupied_layers $views/ipp.lef.raw
set raw [open $views/ipp.lef.raw]
set abstract [read $raw]
close $raw
file delete $views/ipp.lef.raw

set die [$block getDieArea]
set micron [$block getDbUnitsPerMicron]
set die_x [expr { [$die xMax] / double($micron) }]
set die_y [expr { [$die yMax] / double($micron) }]
set obstructions "  OBS\n"
set occupied [lindex [regexp -inline {  OBS\n.*?  END\n} $abstract] 0]
foreach {- layer_name} [regexp -all -inline -line {^    LAYER (\S+) ;$} $occupied] {
  set layer [$tech findLayer $layer_name]
  set space [expr { [$layer getSpacing] / double($micron) }]
  set holes {}
  foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if { [[$box getTechLayer] getName] eq $layer_name } {
          lappend holes [list [expr { [$box xMin] / double($micron) - $space }] [expr { [$box yMin] / double($micron) - $space }] \
            [expr { [$box xMax] / double($micron) + $space }] [expr { [$box yMax] / double($micron) + $space }]]
        }
      }
    }
  }

  # Cut the die into bands along y at the hole edges, then each band along x
  set cuts [list 0.0 $die_y]
  foreach hole $holes {
    lappend cuts [expr { max(0.0, [lindex $hole 1]) }] [expr { min($die_y, [lindex $hole 3]) }]
  }
  set cuts [lsort -real -unique $cuts]
  append obstructions "    LAYER $layer_name ;\n"
  foreach bottom [lrange $cuts 0 end-1] top [lrange $cuts 1 end] {
    set open {}
    foreach hole $holes {
      if { [lindex $hole 1] < $top && [lindex $hole 3] > $bottom } {
        lappend open [list [expr { max(0.0, [lindex $hole 0]) }] [expr { min($die_x, [lindex $hole 2]) }]]
      }
    }
    set left 0.0
    foreach gap [lsort -real -index 0 $open] {
      if { [lindex $gap 0] > $left } {
        append obstructions [format "     RECT  %.3f %.3f %.3f %.3f ;\n" $left $bottom [lindex $gap 0] $top]
      }
      set left [expr { max($left, [lindex $gap 1]) }]
    }
    if { $left < $die_x } {
      append obstructions [format "     RECT  %.3f %.3f %.3f %.3f ;\n" $left $bottom $die_x $top]
    }
  }
}
append obstructions "  END\n"
regsub {  OBS\n.*?  END\n} $abstract $obstructions abstract
set out [open $views/ipp.lef w]
puts -nonewline $out "# Written by $generator\n$abstract"
close $out

