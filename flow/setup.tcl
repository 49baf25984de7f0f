# Common start of every layout stage
source flow/settings.tcl

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set design orford_txg
set pnr_dir [env_or PNR_DIR build/pnr]
set netlist [env_or NETLIST build/synth/orford_txg.v]
set sdc_file [env_or SDC_FILE flow/grade_1250.sdc]
set release_dir [env_or RELEASE_DIR build/release]
file mkdir $pnr_dir $pnr_dir/reports
set_thread_count [env_or THREADS 8]

# Options of one router's own, kept with the tool and not in the flow
set tool_options {}
if {[env_or PNR_TOOL_OPTIONS ""] ne ""} {
  source $::env(PNR_TOOL_OPTIONS)
}

proc tool_options {step} {
  if {[dict exists $::tool_options $step]} {
    return [dict get $::tool_options $step]
  }
  return {}
}

# Memory macros of the release
set macro_shapes {fakeram_256x64 fakeram7_128x64 fakeram7_64x28}
set macro_lefs {}
set macro_libs {}
foreach shape $macro_shapes {
  lappend macro_lefs $release_dir/lef/$shape.lef
  lappend macro_libs $release_dir/lib/$shape.lib
}

# Physical views
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list $platform_dir/lef/asap7sc7p5t_28_${vt_base}_1x_220121a.lef \
                    $platform_dir/lef/asap7sc7p5t_28_${vt_fast}_1x_220121a.lef]

# Timing views: SS for setup, FF for hold
# The macros have a typical view only; the SDC derates it by 10%.
proc corner_libs {corner} {
  global platform_dir vt_base vt_fast macro_libs
  set lib_dir $platform_dir/lib/NLDM
  set files {}
  foreach vt [list $vt_base $vt_fast] {
    foreach group {AO OA SIMPLE} {
      lappend files $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_211120.lib.gz
    }
    lappend files $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
  }
  return [concat $files $macro_libs]
}

set corners [env_or CORNERS "ss ff"]
define_corners {*}$corners
foreach corner $corners {
  foreach lib [corner_libs [string toupper $corner]] {
    read_liberty -corner $corner $lib
  }
}

# Load a design: the netlist for the first stage, else the previous stage's database
proc load_stage {previous} {
  global tech_lef cell_lefs macro_lefs netlist design pnr_dir
  if {$previous eq ""} {
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
      read_lef $lef
    }
    read_verilog $netlist
    link_design $design
  } else {
    read_db $pnr_dir/$previous.odb
  }
}

# Constraints, with scan_en left free so that shift paths get hold repair
proc load_constraints {} {
  global sdc_file dont_use_cells platform_dir
  read_sdc $sdc_file
  unset_case_analysis [get_ports scan_en]
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  set_dont_use $dont_use_cells
  source $platform_dir/setRC.tcl

  # The kit leaves M8 and M9 without resistance, which stops any drop analysis on the mesh
  set_layer_rc -layer M8 -resistance $::m8_resistance -capacitance 1e-10
  set_layer_rc -layer M9 -resistance $::m9_resistance -capacitance 1e-10
  set_wire_rc -clock -layer M5
}

proc save_stage {name} {
  global pnr_dir
  write_db $pnr_dir/$name.odb
  write_def $pnr_dir/$name.def
}

# Constraints of the layout folder. A grade's file reads orford_txg.sdc beside it, which is the name
# that its copy takes here, so the common constraints are copied as orford_txg_common.sdc and the
# copy reads them by that name. A plain copy would read itself until Tcl gave up.
proc copy_constraints {} {
  global sdc_file pnr_dir design
  set common ${design}_common.sdc
  file copy -force [file join [file dirname $sdc_file] orford_txg.sdc] $pnr_dir/$common
  set source [open $sdc_file]
  set text [read $source]
  close $source
  set pattern {(\[file join \[file dirname \[info script\]\] )orford_txg\.sdc\]}
  if {[regsub -all $pattern $text "\\1$common\]" text] != 1} {
    error "copy_constraints: $sdc_file does not read orford_txg.sdc beside it exactly once"
  }
  set copy [open $pnr_dir/$design.sdc w]
  puts -nonewline $copy $text
  close $copy
}

# Netlist without fill, decap and tap cells, for simulation and equivalence
proc write_logic_netlist {file} {
  set physical {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $file
}

# Setup, then hold. Only hold repair may add the delay cells, which fall under the barred *xp*
# sizes: one gives the delay of two or three small buffers, but on a data path it is slow. They
# stay allowed afterwards, so that a later repair of slew can size them rather than swap them out.
#
# Setup is repaired with scan_en at 0, as sign-off times it in func. Left free, scan_en's 40% budget
# at 800 ps times it into every scan enable, a path that no sign-off mode has, and where the placer
# put the ring away from the pin those ends missed by 200 ps, set the repair's worst end and kept it
# from closing the rest.
proc repair_setup {} {
  set_dont_use [get_lib_cells $::hold_cells]
  set_case_analysis 0 [get_ports scan_en]
  repair_timing -setup
  unset_case_analysis [get_ports scan_en]
  unset_dont_use [get_lib_cells $::hold_cells]
}

proc repair_setup_hold {} {
  repair_setup
  repair_timing -hold -hold_margin $::hold_margin {*}[tool_options hold_repair]
}

proc block {} {
  return [ord::get_db_block]
}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc dbu {microns} {
  return [ord::microns_to_dbu $microns]
}

# SLVT share of the logic cells
proc slvt_cells {} {
  set fast {}
  set total 0
  foreach cell [get_cells *] {
    set ref [get_property $cell ref_name]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $ref] || [string match fakeram* $ref]} {
      continue
    }
    incr total
    if {[string match *_ASAP7_75t_SL $ref]} {
      lappend fast $cell
    }
  }
  return [list $total $fast]
}

proc report_slvt {} {
  lassign [slvt_cells] total fast
  puts [format "slvt: %d of %d cells, %.1f%%" [llength $fast] $total [expr {100.0 * [llength $fast] / $total}]]
}

# Over the cap, the SLVT cells with the most setup slack go back to LVT
proc cap_slvt {} {
  lassign [slvt_cells] total fast
  set excess [expr {[llength $fast] - int(floor($::slvt_cap * $total))}]
  if {$excess <= 0} {
    report_slvt
    return
  }
  set ranked {}
  foreach cell $fast {
    set slack 1e9
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
      set pin_slack [get_property $pin slack_max]
      if {$pin_slack ne "" && $pin_slack < $slack} {
        set slack $pin_slack
      }
    }
    lappend ranked [list $slack $cell]
  }
  foreach item [lrange [lsort -real -decreasing -index 0 $ranked] 0 [expr {$excess - 1}]] {
    set cell [lindex $item 1]
    set base [regsub {_SL$} [get_property $cell ref_name] _L]
    replace_cell $cell [lindex [get_lib_cells */$base] 0]
  }
  puts "slvt: $excess cells back to LVT"
  report_slvt
}

# Clock arrival at every register of a clock, by register name
proc register_arrivals {clock} {
  set arrivals {}
  foreach pin [get_pins -hierarchical */CLK] {
    set clocks [get_property $pin clocks]
    if {[get_property $pin is_register_clock] && [llength $clocks] && [get_name [lindex $clocks 0]] eq $clock} {
      dict set arrivals [get_full_name [get_cells -of_objects $pin]] [get_property $pin arrival_max_rise]
    }
  }
  return $arrivals
}

# Registers that take an input port or drive an output port, clocks and resets aside
proc port_registers {} {
  set registers {}
  foreach port [get_ports -filter "direction == input"] {
    if {[get_name $port] ni {clk rng_clk rst_n rng_rst_n scan_en}} {
      lappend registers {*}[get_fanout -from $port -endpoints_only -only_cells]
    }
  }
  foreach port [get_ports -filter "direction == output"] {
    lappend registers {*}[get_fanin -to $port -startpoints_only -only_cells]
  }
  return [lsort -unique [lmap cell $registers {get_full_name $cell}]]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Latest clock arrival against the target, and the port registers against the mean arrival,
# which is the reference of the port budgets
proc report_clock_targets {clock} {
  set arrivals [register_arrivals $clock]
  set mean [mean [dict values $arrivals]]
  set worst 0.0
  set farthest ""
  set count 0
  foreach register [port_registers] {
    if {[dict exists $arrivals $register]} {
      incr count
      set offset [expr {[dict get $arrivals $register] - $mean}]
      if {abs($offset) > abs($worst)} {
        set worst $offset
        set farthest $register
      }
    }
  }
  set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
  puts [format "clock %s: latest arrival %.1f ps (target %d), mean %.1f ps" $clock $latest $::cts_insertion_target $mean]
  puts [format "clock %s: %d port registers, farthest %+.1f ps from the mean (target %d): %s" \
    $clock $count $worst $::cts_max_skew $farthest]
}
