# Endpoints that each timing exception of one mode covers, with the registers that launch into them

# exception commands as the SDC calls them
# Each command is recorded with the files and lines that called it, then run as usual. The
# timer evaluates the mode's own SDC one command at a time, without its file and line, so a
# call made there is found by its text.
set exceptions {}
set mode_sdc_lines [split [read [set channel [open [file join [file dirname [file dirname [file normalize [info script]]]] constraints $::env(MODE).sdc]]]] \n]
close $channel

proc mode_sdc_line {text} {
  set text [string trim $text]
  set number 0
  foreach line $::mode_sdc_lines {
    incr number
    if {[string trim $line] eq $text} {
      return $number
    }
  }
  return 0
}

proc constraint_site {} {
  set sites {}
  set top_line 0
  set helpers_only 1
  for {set level 1} {$level < [info frame] - 1} {incr level} {
    set frame [info frame $level]
    if {[dict exists $frame file]} {
      if {[string match */constraints/* [dict get $frame file]]} {
        set sites [linsert $sites 0 "[file tail [dict get $frame file]]:[dict get $frame line]"]
        if {[file tail [dict get $frame file]] ne "common.tcl"} {
          set helpers_only 0
        }
      }
    } elseif {[dict get $frame type] eq "eval" && ![llength $sites]} {
      if {!$top_line} {
        set top_line [mode_sdc_line [lindex [split [dict get $frame cmd] \n] 0]]
      } else {
        set top_line [expr {$top_line + [dict get $frame line] - 1}]
      }
    }
  }
  if {$helpers_only && $top_line} {
    lappend sites "$::env(MODE).sdc:$top_line"
  }
  return [join $sites " < "]
}
foreach command {set_max_delay set_false_path set_case_analysis set_disable_timing set_multicycle_path set_clock_groups} {
  rename $command sdc_$command
  proc $command {args} [string map [list COMMAND $command] {
    lappend ::exceptions [list COMMAND [constraint_site] $args]
    sdc_COMMAND {*}$args
  }]
}

source [file join [file dirname [info script]] timing_session.tcl]
set mode $::env(MODE)

# Objects come as handles whose type ends their name (_p_Port, _p_Pin, _p_Clock).
proc objects_of_kind {objects kind} {
  return [lsearch -all -inline -glob $objects *_p_$kind]
}

proc option_value {arguments option} {
  set index [lsearch -exact $arguments $option]
  if {$index < 0} {
    return ""
  }
  return [lindex $arguments [expr {$index + 1}]]
}

# Launching registers of one endpoint, taken from its fan-in and kept only where the
# exception's own start clock or port reaches them.
proc launch_registers {endpoint from_clocks from_ports} {
  set found {}
  foreach start [get_fanin -to $endpoint -startpoints_only] {
    if {[get_property $start is_port]} {
      if {[get_full_name $start] in $from_ports} {
        lappend found [get_full_name $start]
      }
      continue
    }
    set clocks [lmap clock [get_property $start clocks] {get_name $clock}]
    foreach clock $from_clocks {
      if {$clock in $clocks} {
        lappend found [pin_instance_name $start]
        break
      }
    }
  }
  return [lsort -unique $found]
}

set table [open [analysis_file exceptions_$mode.tsv] w]
puts $table [join {mode index command site from to value endpoint launch} \t]
set index 0
foreach entry $exceptions {
  lassign $entry command site arguments
  incr index
  set from [option_value $arguments -from]
  set to [option_value $arguments -to]
  set from_clocks {}
  set from_ports {}
  set from_text ""
  set to_text ""
  if {$from ne ""} {
    set from_clocks [lmap clock [objects_of_kind $from Clock] {get_name $clock}]
    set from_ports [lmap port [objects_of_kind $from Port] {get_full_name $port}]
    set from_text [join [concat $from_clocks [expr {[llength $from_ports] > 4 ? "[llength $from_ports] ports" : $from_ports}]] ,]
  }
  if {$to ne ""} {
    set to_clocks [lmap clock [objects_of_kind $to Clock] {get_name $clock}]
    set to_pins [objects_of_kind $to Pin]
    set to_text [join [concat $to_clocks [expr {[llength $to_pins] ? "[llength $to_pins] pins" : ""}]] ,]
  }
  set value [lindex $arguments end]

  switch $command {
    set_max_delay {
      set query {}
      if {$from ne ""} {
        lappend query -from $from
      }
      if {$to ne ""} {
        lappend query -to $to
      }
      set ends [find_timing_paths {*}$query -path_delay max -group_path_count 1000000 -endpoint_path_count 1]
      set endpoints [lsort -unique [lmap end $ends {get_full_name [get_property $end endpoint]}]]
      if {![llength $endpoints]} {
        puts $table [join [list $mode $index $command $site $from_text $to_text $value - -] \t]
      }
      foreach endpoint $endpoints {
        set launch [launch_registers [get_pins $endpoint] $from_clocks $from_ports]
        puts $table [join [list $mode $index $command $site $from_text $to_text $value $endpoint [join $launch " "]] \t]
      }
    }
    set_false_path {
      # A hold-only false path is paired with the bound above it and covers the same
      # endpoints, which the timer no longer reports on its early side.
      if {"-hold" in $arguments} {
        puts $table [join [list $mode $index $command $site $from_text $to_text -hold same -] \t]
        continue
      }
      # A whole false path removes its paths from every report, so its endpoints are the
      # listed pins that a driven net reaches.
      set endpoints {}
      foreach pin [objects_of_kind $to Pin] {
        set net [get_property $pin net]
        if {$net ne "" && [llength [get_fanin -to $pin -levels 1]] > 1} {
          lappend endpoints [get_full_name $pin]
        }
      }
      foreach endpoint [lsort $endpoints] {
        puts $table [join [list $mode $index $command $site $from_text $to_text - $endpoint -] \t]
      }
    }
    set_case_analysis {
      set objects [lindex $arguments end]
      set held [lsort [lmap object $objects {get_full_name $object}]]
      set data_pins 0
      set clock_pins 0
      foreach pin [get_fanout -from $objects -endpoints_only -trace_arcs all] {
        if {[get_property $pin is_register_clock]} {
          incr clock_pins
        } else {
          incr data_pins
        }
      }
      puts $table [join [list $mode $index $command $site [join $held ,] - [lindex $arguments 0] \
        "reaches $data_pins data pins, $clock_pins clock pins" -] \t]
    }
    default {
      puts $table [join [list $mode $index $command $site $from_text $to_text $value unhandled -] \t]
    }
  }
}
close $table

# register clock pins that no clock reaches in this mode
set unclocked {}
set clocked 0
foreach pin [all_registers -clock_pins] {
  if {[llength [get_property $pin clocks]]} {
    incr clocked
  } else {
    lappend unclocked [pin_instance_name $pin]
  }
}

# arcs that the timer leaves out, by reason
with_output_to_variable disabled {report_disabled_edges}
set reasons {}
foreach line [split $disabled \n] {
  if {[regexp {\s(constant|loop|user|cond|bidirect|tristate)} $line -> reason]} {
    dict incr reasons $reason
  }
}

set summary [open [analysis_file exceptions_${mode}_clocks.txt] w]
puts $summary "mode $mode"
puts $summary "recorded commands [llength $exceptions]"
puts $summary "register clock pins clocked $clocked"
puts $summary "register clock pins unclocked [llength $unclocked] [join [lsort $unclocked] { }]"
dict for {reason count} $reasons {
  puts $summary "disabled arcs $reason $count"
}
close $summary
puts "exceptions: $mode, [llength $exceptions] commands recorded"
