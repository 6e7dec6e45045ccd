# ============================================================================
# sram_capture_hold.tcl : SRAM read data hold at its capture registers
# ============================================================================

proc stop {message} {
  puts "sram_capture_hold: ERROR $message"
  exit 2
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "setting $name is not given"
  }
  return $::env($name)
}

proc number {name} {
  set value [setting $name]
  if {![string is double -strict $value]} {
    stop "setting $name is not a number: $value"
  }
  return $value
}

proc readable {path} {
  if {![file readable $path]} {
    stop "cannot read $path"
  }
  return $path
}

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

# The macro's hold on dout1 after clk1 rises (T_HOLD of the kit's Verilog
# model) and the least margin that passes come from the Makefile
set corner       [setting CORNER]
set model_hold   [number SRAM_OUTPUT_HOLD]
set least_margin [number SRAM_HOLD_MARGIN]
set macro_count  [number SRAM_COUNT]
set read_pins    [setting SRAM_READ_PINS]

set liberty_setting [dict create ss_100C_1v60 LIB_SLOW tt_025C_1v80 LIB_TYPICAL ff_n40C_1v95 LIB_FAST]
if {![dict exists $liberty_setting $corner]} {
  stop "unknown corner $corner (ss_100C_1v60, tt_025C_1v80 or ff_n40C_1v95)"
}

# ----------------------------------------------------------------------------
# Views, database and parasitics of one corner
# ----------------------------------------------------------------------------

set spef [readable [setting SPEF_DIR]/$corner.spef]
define_corners $corner
read_liberty [readable [setting [dict get $liberty_setting $corner]]]
read_liberty [readable [setting SRAM_LIB]]
read_db [readable [setting INPUT]]
# The SDC's early derate on the macro and its hold uncertainty on clk are
# noted as the SDC is read, so that the margin takes them as STA does
set macro_derate ""
set cell_derate 1.0
set hold_uncertainty 0.0
rename set_timing_derate sdc_set_timing_derate
rename set_clock_uncertainty sdc_set_clock_uncertainty
proc set_timing_derate {args} {
  set early [lsearch -exact $args -early]
  if {$early >= 0 && [lsearch -exact $args -cell_delay] >= 0} {
    set value [lindex $args [expr {$early + 1}]]
    set objects [lrange $args [expr {$early + 2}] end]
    set objects [lsearch -all -inline -not -regexp $objects {^-}]
    if {$objects eq ""} {
      set ::cell_derate $value
    } else {
      foreach object [join $objects] {
        if {[get_name $object] eq [setting SRAM]} {
          set ::macro_derate $value
        }
      }
    }
  }
  sdc_set_timing_derate {*}$args
}
proc set_clock_uncertainty {args} {
  if {[lsearch -exact $args -hold] >= 0} {
    set ::hold_uncertainty [lindex $args [expr {[lsearch -exact $args -hold] + 1}]]
  }
  sdc_set_clock_uncertainty {*}$args
}
set ::clock_tree_built 1
read_sdc [readable [setting SDC]]
rename set_timing_derate {}
rename set_clock_uncertainty {}
rename sdc_set_timing_derate set_timing_derate
rename sdc_set_clock_uncertainty set_clock_uncertainty
if {$macro_derate eq ""} {
  set macro_derate $cell_derate
}
read_spef $spef

set macros [get_cells -quiet -hierarchical -filter "ref_name == [setting SRAM]"]
if {[llength $macros] != $macro_count} {
  stop "$corner: [llength $macros] macros of [setting SRAM] in [setting INPUT], expected $macro_count"
}

# ----------------------------------------------------------------------------
# Clock path back to the source
# ----------------------------------------------------------------------------

# Driver pins from a clock pin back to the port, through buffers and gates
proc clock_drivers {pin} {
  set drivers {}
  while {1} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} break
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver eq ""} break
    lappend drivers [get_full_name $driver]
    set cell [get_full_name [get_cells -of_objects $driver]]
    set pin [get_pins -quiet $cell/CLK]
    if {$pin eq ""} {
      set pin [get_pins -quiet $cell/A]
    }
    if {$pin eq ""} break
  }
  return $drivers
}

# ----------------------------------------------------------------------------
# Margin at each macro
# ----------------------------------------------------------------------------

# The model's data stays valid from the macro's earliest clk1 edge plus its
# hold, early derated, and a capture register needs it until its own latest
# clock edge plus the hold uncertainty and its Liberty hold. The shared
# clock path's early and late spread and the delay from dout1 to D are left
# out, as credit not taken, so the margin lies under STA's slack.
set worst_margin 1e9
set worst_name ""
foreach macro $macros {
  set name [get_full_name $macro]
  set clock_pin [get_pins -quiet $name/clk1]
  if {$clock_pin eq "" || [get_nets -quiet -of_objects $clock_pin] eq ""} {
    stop "$corner: $name/clk1 is not connected"
  }
  set macro_arrival [get_property $clock_pin arrival_min_rise]
  set macro_path [clock_drivers $clock_pin]

  # Capture registers of each read data bit, through buffers. Bits that the
  # design never reads (tile bits 95:80) have no load and are only counted.
  set capture {}
  set unread 0
  foreach bit [get_pins -quiet $name/$read_pins] {
    set net [get_nets -quiet -of_objects $bit]
    if {$net eq "" || [get_pins -quiet -of_objects $net -filter "direction == input"] eq ""} {
      incr unread
      continue
    }
    set found 0
    set drivers [list $bit]
    while {[llength $drivers]} {
      set next {}
      foreach driver $drivers {
        foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $driver] -filter "direction == input"] {
          set cell [get_cells -of_objects $load]
          set cell_name [get_full_name $cell]
          if {[get_pins -quiet $cell_name/CLK] ne ""} {
            lappend capture $load
            set found 1
          } elseif {[regexp {__(clk)?buf_[0-9]+$} [get_property $cell ref_name]]} {
            lappend next [get_pins $cell_name/X]
          }
        }
      }
      set drivers $next
    }
    if {!$found} {
      stop "$corner: no capture register found for [get_full_name $bit]"
    }
  }
  if {$capture eq ""} {
    stop "$corner: no capture register found for $name ($read_pins)"
  }

  set macro_worst 1e9
  foreach data_pin [lsort -unique $capture] {
    set register [get_full_name [get_cells -of_objects $data_pin]]
    set register_arrival [get_property [get_pins $register/CLK] arrival_max_rise]

    # Liberty hold at this pin, the larger of rising and falling data
    set register_hold -1e9
    foreach edge {-rise_to -fall_to} {
      set path [lindex [find_timing_paths -path_delay min $edge $data_pin] 0]
      if {$path eq ""} {
        stop "$corner: no hold check at [get_full_name $data_pin]"
      }
      set register_hold [expr {max($register_hold, [$path margin] * 1e9)}]
    }

    set margin [expr {$macro_arrival + $model_hold * $macro_derate - ($register_arrival + $hold_uncertainty + $register_hold)}]
    if {$margin < $macro_worst} {
      set macro_worst $margin
      set worst_register $register
      set worst_arrival $register_arrival
      set worst_hold $register_hold
    }
  }

  # Early and late spread at the last pin the two clock paths share
  set credit 0.0
  foreach driver [clock_drivers [get_pins $worst_register/CLK]] {
    if {[lsearch -exact $macro_path $driver] >= 0} {
      set credit [expr {[get_property [get_pins $driver] arrival_max_rise] - [get_property [get_pins $driver] arrival_min_rise]}]
      break
    }
  }

  puts [format "sram_capture_hold: %s %s clk1 %.3f ns, %d capture registers (%d bits unread), worst %s clock %.3f ns hold %.3f ns, margin %.3f ns (shared path credit %.3f ns not taken)" \
    $corner $name $macro_arrival [llength [lsort -unique $capture]] $unread $worst_register $worst_arrival $worst_hold $macro_worst $credit]
  if {$macro_worst < $worst_margin} {
    set worst_margin $macro_worst
    set worst_name $name
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

set summary [format "%s worst margin %.3f ns at %s, at least %.3f ns with the model's hold of %.3f ns derated by %.2f and %.3f ns of hold uncertainty" \
  $corner $worst_margin $worst_name $least_margin $model_hold $macro_derate $hold_uncertainty]
if {$worst_margin < $least_margin} {
  puts "sram_capture_hold: FAIL $summary"
  exit 1
}
puts "sram_capture_hold: PASS $summary"
