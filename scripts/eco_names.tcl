# Sign-off reads the layout with the tree builder's escaped slashes taken out
# of instance and net names (a name under a kept module, such as
# clknet_3_5__leaf_u_chan_est\/entry_clk\[2\]), and writes its parasitics
# with those names. An ECO session that reads those parasitics onto the
# flow's database renames the same way, or the nets stay unannotated (1,227
# drivers, most of the partition's clock tree, in the run of a530ee3, where
# the session read a hold endpoint 12.5 ps better than sign-off), and gives
# the names back before it writes the database.
proc plain_names {} {
  set block [ord::get_db_block]
  set renamed {}
  foreach object [concat [$block getInsts] [$block getNets]] {
    set name [$object getName]
    if {[regsub -all {\\/} $name / plain]} {
      $object rename $plain
      lappend renamed $object $name
    }
  }
  return $renamed
}

proc restore_names {renamed} {
  foreach {object name} $renamed {
    $object rename $name
  }
}

# every loaded net of the session has parasitics, or the session stops. The
# report also lists drivers with no load (the tree's dummy loads), which need
# none, and the nets that earlier sessions of the round created or split,
# which the probe's parasitics cannot hold: a driver or load among the cells
# that the round's list of touched objects names is let pass
proc check_annotation {{touched ""}} {
  set exempt [dict create]
  if {$touched ne "" && [file exists $touched]} {
    set stream [open $touched]
    # the names keep their backslashes (u_qq\[0\]), which a list
    # command would take out: the run of e0a2905 stopped its partition round
    # on four nets whose buffers the list named
    foreach line [split [read $stream] \n] {
      if {[regexp {^inst (.+)$} $line -> name]} {
        dict set exempt $name 1
      }
    }
    close $stream
  }
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  if {[regexp -all {Found \d+} $text] != 2} {
    error "eco: cannot read report_parasitic_annotation"
  }
  set missing {}
  set passed 0
  foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      set net [[sta::sta_to_db_pin $pin] getNet]
    } else {
      set port [get_ports -quiet $name]
      if {$port eq ""} {
        error "eco: report_parasitic_annotation names $name, which the session cannot find"
      }
      set net [[sta::sta_to_db_port $port] getNet]
    }
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    set touched_here 0
    foreach iterm [$net getITerms] {
      if {[dict exists $exempt [[$iterm getInst] getName]]} {
        set touched_here 1
      }
    }
    if {$touched_here} {
      incr passed
    } else {
      lappend missing $name
    }
  }
  if {[llength $missing]} {
    error "eco: [llength $missing] loaded nets without parasitics, from [lrange $missing 0 4]"
  }
  puts "eco: every loaded net has parasitics, but $passed that earlier sessions of the round touched"
}
