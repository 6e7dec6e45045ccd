# ============================================================================
# sram_read_report.tcl : SRAM read slack per macro at one corner
# ============================================================================

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "sram_read_report: ERROR: $name is not set"
    exit 1
  }
  return $::env($name)
}

set corner [setting CORNER]
read_liberty [setting LIBERTY]
read_liberty [setting SRAM_LIB]
read_db [setting INPUT]
read_spef [setting SPEF_DIR]/$corner.spef

# The crossings' bounds between clk and apb_pclk start from clk, and
# OpenSTA then reports no pulse width for clk. They touch no read path, so
# the report reads the SDC without them.
rename set_max_delay sdc_set_max_delay
rename set_false_path sdc_set_false_path
proc set_max_delay {args} {}
proc set_false_path {args} {}
set ::clock_tree_built 1
source [setting SDC]
rename set_max_delay {}
rename set_false_path {}
rename sdc_set_max_delay set_max_delay
rename sdc_set_false_path set_false_path

set macros [get_cells -hierarchical -filter "ref_name == [setting SRAM]"]
if {[llength $macros] != [setting SRAM_COUNT]} {
  puts "sram_read_report: ERROR: [llength $macros] macros, expected [setting SRAM_COUNT]"
  exit 1
}

# ----------------------------------------------------------------------------
# Read setup and hold per macro, pulse width, at each end of the window
# and over the window
# ----------------------------------------------------------------------------

if {![info exists ::clock_duty_window]} {
  puts "sram_read_report: ERROR: [setting SDC] sets no clock_duty_window"
  exit 1
}
# Three passes: the falling edge held at the earliest and at the latest end
# of the window (early and late latency equal), and the window as the SDC
# sets it (early at the earliest end, late at the latest), which is what
# sign-off times. On r13's layout the window pass gave sign-off's figures
# exactly (read +0.087 ns, pulse +0.191 ns at ss), and the passes at one
# end 0.021 ns less on the read and 0.033 ns less on the pulse: clock
# reconvergence pessimism removal credits the common tree differently when
# the early and late latencies differ (with the removal off, the window
# pass read -0.272 ns and -0.323 ns).
set window $::clock_duty_window
foreach {end early late} [list earliest -$window -$window latest $window $window window -$window $window] {
  set_clock_latency -source -fall -early $early [get_clocks clk]
  set_clock_latency -source -fall -late  $late  [get_clocks clk]
  foreach macro $macros {
    set name  [get_full_name $macro]
    set setup 1e9
    set hold  1e9
    set count 0
    foreach pin [get_pins $name/dout1*] {
      foreach path [find_timing_paths -from $pin -path_delay max -group_path_count 1] {
        set setup [expr {min($setup, [get_property $path slack])}]
        incr count
      }
      foreach path [find_timing_paths -from $pin -path_delay min -group_path_count 1] {
        set hold [expr {min($hold, [get_property $path slack])}]
      }
    }
    if {!$count} {
      puts "sram_read_report: ERROR: no timed read path from $name"
      exit 1
    }
    puts [format "sram_read_report: %s %s falling edge, %-52s setup %7.3f ns, hold %7.3f ns, %d pins" \
      $corner $end $name $setup $hold $count]
  }
  sta::redirect_string_begin
  report_check_types -min_pulse_width -digits 3
  set text [sta::redirect_string_end]
  if {![regexp {(\S+)\s+\((high|low)\)\s+(\S+)\s+(\S+)\s+(-?[\d.]+)\s+\((?:MET|VIOLATED)\)} $text -> pin phase required actual slack]} {
    puts "sram_read_report: ERROR: no pulse width check in the report"
    exit 1
  }
  puts "sram_read_report: $corner $end falling edge, $phase pulse $actual ns against $required ns at $pin, slack $slack ns"
}

# ----------------------------------------------------------------------------
# Setup and hold on the macros' input pins
# ----------------------------------------------------------------------------

# The views carry the kit's typical setup and hold on these pins at every
# corner, and the SDC's derate covers delays, not checks, so the slack is
# given beside the view's own check value
foreach group {addr0 din0 csb0 web0 wmask0 addr1 csb1} {
  set pins {}
  foreach macro $macros {
    foreach pin [get_pins -quiet [get_full_name $macro]/$group*] {
      if {[get_property $pin direction] eq "input"} {
        lappend pins $pin
      }
    }
  }
  if {$pins eq ""} {
    puts "sram_read_report: ERROR: no $group pins on the macros"
    exit 1
  }
  set timed 0
  foreach {delay check} {max setup min hold} {
    set worst ""
    foreach path [find_timing_paths -to $pins -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
      if {$worst eq "" || [$path slack] < [$worst slack]} {
        set worst $path
      }
    }
    if {$worst eq ""} {
      continue
    }
    incr timed
    puts [format "sram_read_report: %s input %-6s %d pins, %s slack %7.3f ns at %s, the view's %s %.3f ns" \
      $corner $group [llength $pins] $check [expr {[$worst slack] * 1e9}] \
      [get_full_name [$worst pin]] $check [expr {[$worst margin] * 1e9}]]
  }
  if {!$timed} {
    puts "sram_read_report: $corner input $group [llength $pins] pins, none timed (held by a constant)"
  }
}
