# Design-rule limits at the block's ports, as the block's own timing sets them
# The largest load that each output may drive, and the slowest transition that each
# input may take, before a pin on the port's net breaks its Liberty max_transition or
# max_capacitance. Every port is bisected at once: each round sets each port's trial
# value and reads the violators from report_check_types. Sourced by flow/views.tcl,
# which writes the limits into the models, and by scripts/model_arcs.tcl, which finds
# them again on the block.
#
# OpenSTA's capacitance check lets a pin pass up to about 1 fF over its limit (a
# driver with max_capacitance 92.16 fF passed at 93.1 fF), so the bisection finds the
# slew limit only, and the capacitance limit is taken from the limit and the load that
# the report gives at the upper bound of the search.

# pins that break a slew or capacitance limit now: pin -> {slew|capacitance -> {limit actual}}
proc limit_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators -verbose
  set report [sta::redirect_string_end]
  set pins {}
  set section ""
  set pin ""
  foreach line [split $report \n] {
    if {[regexp {^max (slew|capacitance)$} $line -> section]} {
      set pin ""
    } elseif {[regexp {^(Pin|Port) (\S+)( [\^v])?$} $line -> kind pin]} {
      if {$section eq ""} {
        error "report_check_types: $pin before a section heading"
      }
      set limit ""
      set actual ""
    } elseif {[regexp "^max $section\\s+(\[-\\d.\]+)$" $line -> limit]} {
    } elseif {[regexp "^$section\\s+(\[-\\d.\]+)$" $line -> actual]} {
    } elseif {[regexp {^Slack\s+(\S+)} $line]} {
      if {$pin eq "" || $limit eq "" || $actual eq ""} {
        error "report_check_types: a slack without its pin, limit and value in\n$report"
      }
      dict set pins $pin $section [list $limit $actual]
      set pin ""
    } elseif {[regexp {^(-+|\s*)$} $line]} {
    } else {
      error "unparsed line of report_check_types: $line"
    }
  }
  if {$pin ne ""} {
    error "report_check_types: $pin without its slack in\n$report"
  }
  return $pins
}

# the names of the pins on a port's net, the port itself left out
proc port_net_pins {port} {
  set net [get_nets -quiet $port]
  if {$net eq ""} {
    return {}
  }
  return [lmap pin [get_pins -quiet -of_objects $net] {get_full_name $pin}]
}

# value of each port at which its net's pins stay within their limits
# kind load: set_load -pin_load on outputs; kind transition: set_input_transition on
# inputs. The session's own loads and transitions are overwritten. reannotate is a
# command run after each change, such as reading the port nets' SPEF again. A port
# whose net reaches no pin, or that keeps every limit at the upper bound, gets none.
# A port that breaks a limit at 0 stops the search.
proc port_limits {kind ports upper rounds {reannotate {}}} {
  set pins {}
  set low {}
  set high {}
  set searched {}
  set limits {}
  set capacity {}
  foreach port $ports {
    set net_pins [port_net_pins $port]
    if {[llength $net_pins]} {
      dict set pins $port $net_pins
      dict set low $port 0.0
      dict set high $port $upper
      lappend searched $port
    } else {
      dict set limits $port none
    }
  }
  for {set round -1} {$round <= $rounds} {incr round} {
    foreach port $searched {
      # round -1 tries 0, round 0 the upper bound, and the rest halve the interval
      if {$round == -1} {
        set value 0.0
      } elseif {$round == 0} {
        set value $upper
      } else {
        set value [expr {([dict get $low $port] + [dict get $high $port]) / 2.0}]
      }
      dict set trial $port $value
      if {$kind eq "load"} {
        set_load -pin_load $value [get_ports $port]
      } elseif {$kind eq "transition"} {
        set_input_transition $value [get_ports $port]
      } else {
        error "port_limits: unknown kind $kind"
      }
    }
    if {$reannotate ne ""} {
      uplevel #0 $reannotate
    }
    set violators [limit_violators]
    set next {}
    foreach port $searched {
      set broken 0
      foreach pin [dict get $pins $port] {
        if {![dict exists $violators $pin]} continue
        if {[dict exists $violators $pin slew]} {
          set broken 1
        }
        # at the upper bound, each capacitance limit gives a load limit directly: the
        # pin's limit less what the net holds besides the port's load
        if {$round == 0 && $kind eq "load" && [dict exists $violators $pin capacitance]} {
          lassign [dict get $violators $pin capacitance] limit actual
          set room [expr {$limit - ($actual - $upper)}]
          if {![dict exists $capacity $port] || $room < [dict get $capacity $port]} {
            dict set capacity $port $room
          }
          set broken 1
        }
      }
      if {$round == -1 && $broken} {
        error "$port breaks a limit on its net at $kind 0"
      }
      if {$round == 0 && !$broken} {
        dict set limits $port none
        continue
      }
      lappend next $port
      if {$broken} {
        dict set high $port [dict get $trial $port]
      } else {
        dict set low $port [dict get $trial $port]
      }
    }
    set searched $next
  }
  foreach port $searched {
    set limit [dict get $low $port]
    if {[dict exists $capacity $port] && [dict get $capacity $port] < $limit} {
      set limit [dict get $capacity $port]
    }
    if {$limit <= 0.0} {
      error "$port: no load within the limits of its net"
    }
    dict set limits $port $limit
  }
  return $limits
}
