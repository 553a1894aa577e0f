# Rottnest-RSC port timing figures
# Used on the final database and on a top that holds the Liberty view, so that both give the same figures

proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

# Keep the larger, or with "min" the smaller, of two figures under a key
proc keep_figure {name key value {side max}} {
  upvar $name figures
  if {![dict exists $figures $key]} {
    dict set figures $key $value
  } elseif {$side eq "max" && [dict get $figures $key] < $value} {
    dict set figures $key $value
  } elseif {$side eq "min" && [dict get $figures $key] > $value} {
    dict set figures $key $value
  }
}

# Latest or earliest arrival of one transition at a pin
proc arrival_at {pin rf side} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] $rf $side]
  if {$path eq "NULL"} {
    error "no arrival at [get_full_name $pin]"
  }
  return [$path arrival]
}

# Setup and hold requirement of one input against each clock it reaches, the worst endpoint as a model takes it.
# The requirement is the data delay less the capture clock's latency plus the check, so the port's own arrival and
# the clock period drop out. The data delay counts from the first pin after the port, because the timer puts the
# driving cell's delay on the port's net, where a top adds it again from its own driving cell; the driving cell's
# slew stays in the figure.
proc input_requirements {port} {
  set figures {}
  foreach rf {rise fall} {
    foreach side {max min} {
      set kind [expr {$side eq "max" ? "setup" : "hold"}]
      set ends [find_timing_paths -${rf}_from $port -path_delay $side -group_path_count 100000 -endpoint_path_count 1]
      foreach end $ends {
        if {[$end is_unconstrained]} continue
        set clock [$end target_clk]
        if {$clock eq "NULL"} continue
        set pins [[$end path] pins]
        set name [get_full_name $port]
        if {[llength $pins] >= 2 && [get_full_name [lindex $pins end]] eq $name} {
          set after [lindex $pins end-1]
        } elseif {[llength $pins] >= 2 && [get_full_name [lindex $pins 0]] eq $name} {
          set after [lindex $pins 1]
        } else {
          error "the path from $name does not start at the port"
        }
        set data [expr {[$end data_arrival_time] - [arrival_at $after $rf $side]}]
        set latency [$end target_clk_delay]
        if {$side eq "max"} {
          set requirement [expr {$data - $latency + [$end margin]}]
        } else {
          set requirement [expr {$latency - $data + [$end margin]}]
        }
        keep_figure figures [list [get_name $clock] $kind $rf] [ps $requirement]
      }
    }
  }
  return $figures
}

# Latest and earliest arrival of each edge at one output after the edge of its launching clock at the clock pin
proc output_delays {port} {
  set figures {}
  foreach rf {rise fall} {
    foreach side {max min} {
      set kind [expr {$side eq "max" ? "clock_to_output_max" : "clock_to_output_min"}]
      foreach end [find_timing_paths -${rf}_to $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
        if {[$end is_unconstrained]} continue
        if {![regexp {^\S+ \S+ \S+ (\S+) \^} [[$end path] tag] -> clock]} continue
        keep_figure figures [list $clock $kind $rf] [ps [$end data_arrival_time]] $side
      }
    }
  }
  return $figures
}

# Measure every port that no clock is defined on: {port {{clock kind transition} value ...}}
proc measure_ports {ports} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set figures {}
  set count 0
  foreach port $ports {
    set name [get_full_name $port]
    if {$name in $clock_ports} continue
    set direction [get_property $port direction]
    if {$direction eq "input"} {
      dict set figures $name [input_requirements $port]
    } elseif {$direction eq "output"} {
      dict set figures $name [output_delays $port]
    }
    incr count
    if {$count % 200 == 0} {
      puts "port timing: $count ports measured"
    }
  }
  return $figures
}

# Write the figures as a table: port, clock, kind, transition, value in ps
proc write_port_table {path figures} {
  set fd [open $path w]
  puts $fd [join {port clock kind transition value_ps} "\t"]
  set rows 0
  dict for {port arcs} $figures {
    dict for {key value} $arcs {
      puts $fd [join [list $port {*}$key [format %.3f $value]] "\t"]
      incr rows
    }
  }
  close $fd
  if {$rows == 0} {
    error "no port has a timed arc for $path"
  }
  puts "port timing: wrote $rows rows to $path"
}
