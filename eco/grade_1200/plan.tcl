# Threshold swaps of the 1,200 MHz grade, one mode and corner a session on
# OpenROAD's extraction of release 2.0's layout. At SS in perf the session
# proposes swaps for the setup paths under the target; at FF each mode
# reports the hold slack through every proposed cell with all swaps applied.
source [file join [file dirname [file normalize [info script]]] .. .. scripts timing_session.tcl]

set role $env(PLAN_ROLE)
set out $env(PLAN_OUT)
set target [expr {double($env(PLAN_TARGET))}]
set hold_limit [expr {double($env(PLAN_HOLD_LIMIT))}]

proc read_lines {path} {
  if {$path eq "" || ![file exists $path]} {
    return {}
  }
  set handle [open $path]
  set lines [split [string trim [read $handle]] "\n"]
  close $handle
  return [lsearch -all -inline -not $lines {}]
}

proc vt_of {master} {
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt]} {
    return ""
  }
  return $vt
}

proc with_vt {master vt} {
  regsub {_(R|L|SL)$} $master "_$vt" renamed
  return $renamed
}

proc master_of {inst} {
  return [get_property [get_cells $inst] ref_name]
}

proc unit_of {name} {
  if {[regexp {^(u_[a-z]+)} $name -> unit]} {
    return $unit
  }
  return top
}

# swaps taken so far
set swaps [dict create]
foreach line [read_lines $env(PLAN_SWAPS)] {
  lassign $line inst master
  dict set swaps $inst $master
}
set excluded {}
foreach line [read_lines [expr {[info exists env(PLAN_EXCLUDE)] ? $env(PLAN_EXCLUDE) : ""}]] {
  lappend excluded [lindex $line 0]
}
dict for {inst master} $swaps {
  replace_cell [get_cells $inst] $master
}
puts "plan: $role session, [dict size $swaps] swaps applied, [llength $excluded] cells excluded"

# Cells that never swap: the clock network, clock gates, macros, latches,
# ties and the core mux, which the stage rebuilds.
proc swappable {inst master} {
  if {[vt_of $master] eq ""} {
    return 0
  }
  foreach pattern {ICG* DLL* DHL* TIE* fakeram* fakeregfile* FILLER* TAPCELL* DECAP*} {
    if {[string match $pattern $master]} {
      return 0
    }
  }
  if {[string match clkbuf* $inst] || [string match u_clkgen.* $inst]} {
    return 0
  }
  return 1
}

proc is_register {master} {
  return [expr {[string match DFF* $master] || [string match SDF* $master]}]
}

# data-path cells of a path, endpoint first: combinational cells and the
# launch register
proc path_cells {path_end} {
  set cells {}
  set launch ""
  foreach pin [[$path_end path] pins] {
    set name [get_full_name $pin]
    if {[get_property $pin is_port]} {
      continue
    }
    set inst [get_full_name [get_cells -of_objects $pin]]
    set master [master_of $inst]
    if {[is_register $master] && [get_property $pin lib_pin_name] eq "CLK"} {
      set launch $inst
      break
    }
    if {[get_property $pin direction] eq "output" && ![is_register $master]} {
      lappend cells $inst
    }
  }
  return [list $cells $launch]
}

proc failing_ends {limit} {
  return [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $limit -sort_by_slack]
}

proc write_paths {path_ends file count} {
  set handle [open $file w]
  set index 0
  foreach path_end $path_ends {
    if {[incr index] > $count} {
      break
    }
    set endpoint [get_full_name [get_property $path_end endpoint]]
    puts $handle [format "path %d slack %.1f clock %s to %s" $index [get_property $path_end slack] \
      [get_name [get_property $path_end endpoint_clock]] $endpoint]
    foreach pin [lreverse [[$path_end path] pins]] {
      if {[get_property $pin is_port]} {
        puts $handle "  port [get_full_name $pin]"
        continue
      }
      if {[get_property $pin direction] ne "output" && [get_property $pin lib_pin_name] ne "CLK"} {
        continue
      }
      set inst [get_full_name [get_cells -of_objects $pin]]
      set master [master_of $inst]
      puts $handle [format "  %-6s %-28s %s" [expr {[vt_of $master] eq "" ? "-" : [vt_of $master]}] $master [get_full_name $pin]]
    }
  }
  close $handle
}

# Setup endpoints under the grade's goal by clock and unit, and the twenty
# worst paths with the threshold class of each cell.
set report_limit [expr {double($env(PLAN_REPORT_LIMIT))}]

proc report_paths {stem} {
  set counts [dict create]
  foreach path_end [failing_ends $::report_limit] {
    set key "[get_name [get_property $path_end endpoint_clock]] [unit_of [get_full_name [get_property $path_end endpoint]]]"
    dict incr counts $key
  }
  set handle [open $stem.endpoints w]
  puts $handle "endpoints under $::report_limit ps by clock and unit"
  dict for {key count} $counts {
    puts $handle "$key $count"
  }
  close $handle
  write_paths [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] $stem.paths 20
}

if {$role eq "setup"} {
  set ends [failing_ends $target]
  puts "plan: [llength $ends] endpoints under $target ps before this pass"
  if {[info exists env(PLAN_REPORT)]} {
    report_paths $env(PLAN_REPORT).before
  }

  # The paths still under the target take one class faster at a time:
  # combinational cells RVT to LVT, then to SLVT, then the launch and
  # capture registers, each step repeated while it finds cells.
  set proposed [dict create]
  foreach {kind vt} {comb L comb SL reg L reg SL} {
    for {set repeat 0} {$repeat < 4} {incr repeat} {
      set ends [failing_ends $target]
      if {![llength $ends]} {
        break
      }
      set changes [dict create]
      foreach path_end $ends {
        lassign [path_cells $path_end] cells launch
        if {$kind eq "comb"} {
          set targets $cells
        } else {
          set endpoint [get_property $path_end endpoint]
          set targets [list $launch]
          if {![get_property $endpoint is_port]} {
            lappend targets [get_full_name [get_cells -of_objects $endpoint]]
          }
        }
        foreach inst $targets {
          if {$inst eq ""} {
            continue
          }
          set master [master_of $inst]
          if {$inst in $excluded || ![swappable $inst $master]} {
            continue
          }
          if {($kind eq "reg") != [is_register $master]} {
            continue
          }
          if {[dict get {R 0 L 1 SL 2} [vt_of $master]] >= [dict get {R 0 L 1 SL 2} $vt]} {
            continue
          }
          dict set changes $inst [list [with_vt $master $vt] [get_full_name [get_property $path_end endpoint]]]
        }
      }
      if {![dict size $changes]} {
        break
      }
      dict for {inst change} $changes {
        replace_cell [get_cells $inst] [lindex $change 0]
        dict set proposed $inst $change
      }
      puts "plan: $kind cells to $vt swapped [dict size $changes]"
    }
  }
  set ends [failing_ends $target]
  puts "plan: [llength $ends] endpoints under $target ps after this pass"
  set worst [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
  puts [format "plan: worst setup %.1f ps at %s" [get_property $worst slack] [get_full_name [get_property $worst endpoint]]]
  set handle [open $out w]
  dict for {inst change} $proposed {
    puts $handle "$inst [join $change]"
  }
  close $handle
  if {[info exists env(PLAN_REPORT)]} {
    report_paths $env(PLAN_REPORT).after
  }
} elseif {$role eq "hold"} {
  # hold slack through each proposed cell, all swaps applied
  set handle [open $out w]
  set low 0
  foreach line [read_lines $env(PLAN_PROPOSED)] {
    lassign $line inst master
    replace_cell [get_cells $inst] $master
  }
  foreach line [read_lines $env(PLAN_PROPOSED)] {
    lassign $line inst master
    set least 1e9
    foreach pin [get_pins -of_objects [get_cells $inst]] {
      if {[get_property $pin lib_pin_name] eq "CLK"} {
        continue
      }
      set slack [get_property $pin slack_min]
      if {$slack ne "" && $slack < $least} {
        set least $slack
      }
    }
    puts $handle [format "%s %s %.2f" $inst $master $least]
    if {$least < $hold_limit} {
      incr low
    }
  }
  close $handle
  set worst [lindex [find_timing_paths -path_delay min -group_path_count 1 -sort_by_slack] 0]
  puts [format "plan: %d of the proposed cells under %.1f ps of hold; worst hold %.2f ps at %s" $low $hold_limit \
    [get_property $worst slack] [get_full_name [get_property $worst endpoint]]]
} else {
  puts "ERROR plan role $role not understood"
  exit 1
}
