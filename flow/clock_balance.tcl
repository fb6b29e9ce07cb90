# CLOCK BUFFER
# A buffer or inverter centred on x at row y drives net, or else a new clock
# net called name, from input_net. The cell takes the net's name with
# _driver, since a netlist cannot give a cell and a wire one name.
proc place_clock_buffer {master input_net x y name {net ""}} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master ${name}_driver]
  if {$inst eq "NULL"} {
    error "Clock buffer: instance ${name}_driver exists"
  }
  $inst setLocation [expr {$x - [$master getWidth] / 2}] $y
  $inst setPlacementStatus PLACED
  if {$net eq ""} {
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $input_net
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  return $net
}

# TREE BALANCING
# The builder balances each tap's tree on its own, and the trees of small and
# large taps and of gates differ by up to 0.5 ns at ss. balance_clock_trees
# walks down from each root net of a clock (roots: clock name to net names),
# and a net whose sinks all arrive more than window ahead of the clock's
# latest sink gets a delay cell at its driver's input. With fit latest the
# cell is the longest that keeps the net behind the latest sink, and with fit
# window the shortest that also brings the net's earliest sink into the
# window. Where none fits, the nets below are taken one by one, and the net's
# own early sinks go behind a clkbuf_4. The delays are the cells' own at ss
# with a light load. add_buffer, which places the cell, is the caller's.
proc balance_clock_trees {roots window fit} {
  if {$fit ni {latest window}} {
    error "Clock balance: fit is $fit, not latest or window"
  }
  set delay_cells {
    {sky130_fd_sc_hd__clkdlybuf4s50_1 0.90}
    {sky130_fd_sc_hd__clkdlybuf4s25_1 0.58}
    {sky130_fd_sc_hd__clkdlybuf4s15_1 0.45}
    {sky130_fd_sc_hd__clkbuf_2 0.25}
  }
  if {$fit eq "window"} {
    set delay_cells [lreverse $delay_cells]
  }
  set sink_cell sky130_fd_sc_hd__clkbuf_4
  set sink_delay 0.30
  set block [ord::get_db_block]

  # Sink arrivals
  foreach pin [all_registers -clock_pins] {
    set arrival([sta::sta_to_db_pin $pin]) [get_property $pin arrival_max_rise]
  }

  dict for {clock names} $roots {
    # Nets and sinks below each root
    set root_nets {}
    foreach name $names {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "Clock balance: no net $name on $clock"
      }
      lappend root_nets $net
    }
    set order {}
    set pending $root_nets
    array unset below
    array unset times
    array unset direct
    while {[llength $pending] > 0} {
      set pending [lassign $pending net]
      lappend order $net
      set below($net) {}
      set times($net) {}
      set direct($net) {}
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        if {[info exists arrival($iterm)]} {
          lappend times($net) $arrival($iterm)
          lappend direct($net) $iterm
          continue
        }
        foreach term [[$iterm getInst] getITerms] {
          if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
            lappend below($net) [$term getNet]
            lappend pending [$term getNet]
          }
        }
      }
    }
    foreach net [lreverse $order] {
      foreach child $below($net) {
        lappend times($net) {*}$times($child)
      }
    }
    set sinks [concat {*}[lmap net $order {set direct($net)}]]
    set latest [tcl::mathfunc::max {*}[lmap iterm $sinks {set arrival($iterm)}]]
    set earliest [tcl::mathfunc::min {*}[lmap iterm $sinks {set arrival($iterm)}]]

    # Delay cells, top down
    set delayed 0
    set pending $root_nets
    while {[llength $pending] > 0} {
      set pending [lassign $pending net]
      set first [tcl::mathfunc::min {*}$times($net)]
      set last [tcl::mathfunc::max {*}$times($net)]
      if {$first >= $latest - $window} {
        continue
      }
      set master ""
      foreach entry $delay_cells {
        lassign $entry cell delay
        if {$last + $delay <= $latest && ($fit eq "latest" || $first + $delay >= $latest - $window)} {
          set master [[ord::get_db] findMaster $cell]
          break
        }
      }
      if {$master eq ""} {
        lappend pending {*}$below($net)

        # Early sinks of this net
        set early [lsearch -all -inline -not [lmap iterm $direct($net) {expr {$arrival($iterm) < $latest - $window ? $iterm : ""}}] ""]
        set last_early [tcl::mathfunc::max 0.0 {*}[lmap iterm $early {set arrival($iterm)}]]
        if {[llength $early] > 0 && $last_early + $sink_delay <= $latest} {
          set xs [lmap iterm $early {lindex [$iterm getAvgXY] 1}]
          set ys [lmap iterm $early {lindex [$iterm getAvgXY] 2}]
          set point [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
            [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
          set sink_net [add_buffer [[ord::get_db] findMaster $sink_cell] $net $point "[$net getName]_sinks_delay"]
          foreach iterm $early {
            $iterm disconnect
            $iterm connect $sink_net
          }
          incr delayed
        }
        continue
      }

      # Delay cell ahead of the driver
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      foreach term [$driver getITerms] {
        if {[$term isInputSignal] && [$term getNet] ne "NULL" && [[$term getNet] getSigType] eq "CLOCK"} {
          set input $term
        }
      }
      set input_net [$input getNet]
      $input disconnect
      $input connect [add_buffer $master $input_net [$driver getLocation] "[$net getName]_delay"]
      incr delayed
    }
    puts [format "Clock balance: %s, %d nets, sinks %.3f to %.3f ns, %d delay cells" \
      $clock [llength $order] $earliest $latest $delayed]
  }
  global_connect
}
