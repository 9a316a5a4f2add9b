# Hold buffers of the final layout, each with the early path it serves, and the clock arrivals behind them
source [file join [file dirname [info script]] timing_session.tcl]
set tag $::env(MODE)_$::env(CORNER)
set block [ord::get_db_block]

# Hold repair names its buffers hold<N>.
set buffers {}
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    lappend buffers $inst
  }
}
if {![llength $buffers]} {
  puts stderr "hold_buffers: no hold buffer in $::env(ANALYSIS_DB)"
  exit 1
}

proc port_names {pins} {
  set names {}
  foreach pin $pins {
    if {[get_property $pin is_port]} {
      lappend names [get_full_name $pin]
    }
  }
  return [lsort -unique $names]
}

set table [open [analysis_file hold_buffers_${tag}.tsv] w]
puts $table [join {buffer master area x y start_ports end_ports start end start_clock end_clock slack chain_buffers chain_delay} \t]
set units [$block getDbUnitsPerMicron]
foreach inst $buffers {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set area [expr {double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight] / $units / $units}]
  lassign [$inst getLocation] x y
  set input [get_pins $name/A]
  set output [get_pins $name/Y]

  # ports at either end, whatever the case analysis of this mode
  set start_ports [port_names [get_fanin -to $input -startpoints_only -trace_arcs all]]
  set end_ports [port_names [get_fanout -from $output -endpoints_only -trace_arcs all]]

  # the early path through the buffer with the least slack
  set start -
  set end -
  set start_clock -
  set end_clock -
  set slack -
  set chain 0
  set chain_delay 0.0
  set ends [find_timing_paths -through $output -path_delay min -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends]} {
    set path_end [lindex $ends 0]
    set start [get_full_name [get_property $path_end startpoint]]
    set end [get_full_name [get_property $path_end endpoint]]
    set start_clock [get_name [get_property $path_end startpoint_clock]]
    set end_clock [get_name [get_property $path_end endpoint_clock]]
    set slack [format %.2f [get_property $path_end slack]]
    set previous ""
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {[string match hold*/Y [get_full_name $pin]] && $previous ne ""} {
        incr chain
        set chain_delay [expr {$chain_delay + $arrival - $previous}]
      }
      set previous $arrival
    }
  }
  puts $table [join [list $name $master [format %.4f $area] [expr {double($x) / $units}] [expr {double($y) / $units}] \
    [join $start_ports ,] [join $end_ports ,] $start $end $start_clock $end_clock $slack $chain [format %.2f $chain_delay]] \t]
}
close $table

# Clock arrivals at the register file clock pins against the registers that launch into them.
# The earliest arrival counts at both, since hold compares early clocks.
set arrivals [open [analysis_file macro_clocks_${tag}.tsv] w]
puts $arrivals [join {macro clock_pin macro_arrival launch_flops launch_mean launch_min launch_max} \t]
foreach macro [get_cells -hierarchical -filter "ref_name =~ fakeregfile*"] {
  foreach clock_pin [get_pins -of_objects $macro -filter "direction == input"] {
    set port [file tail [get_full_name $clock_pin]]
    if {$port ni {rclk wclk clk}} {
      continue
    }
    set macro_arrival [get_property $clock_pin arrival_min_rise]
    set prefixes [dict get {wclk {wen_in waddr_in wdata_in} rclk {ren_in raddr_in} clk {}} $port]
    set launch {}
    foreach data_pin [get_pins -of_objects $macro -filter "direction == input"] {
      set data_port [regsub {\[.*} [file tail [get_full_name $data_pin]] {}]
      if {$data_port ni $prefixes} {
        continue
      }
      foreach start [get_fanin -to $data_pin -startpoints_only] {
        if {[get_property $start is_register_clock]} {
          dict set launch [get_full_name $start] [get_property $start arrival_min_rise]
        }
      }
    }
    set times [dict values $launch]
    if {[llength $times]} {
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      puts $arrivals [join [list [get_full_name $macro] $port [format %.2f $macro_arrival] [llength $times] \
        [format %.2f $mean] [format %.2f [tcl::mathfunc::min {*}$times]] [format %.2f [tcl::mathfunc::max {*}$times]]] \t]
    }
  }
}
close $arrivals
puts "hold_buffers: [llength $buffers] buffers in $tag"
