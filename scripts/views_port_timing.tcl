set corner $::env(VIEWS_CORNER)
set flat [expr {$::env(VIEWS_TIMING) eq "flat"}]

# the routed layout with its SPEF, read as the views were written, or the model alone
if {$flat} {
  foreach lib $::env(${corner}_LIB_FILES) {
    read_liberty $lib
  }
  read_db $::env(VIEWS_DB)
  set ::clock_tree_built 1
  read_sdc $::env(VIEWS_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_propagated_clock [all_clocks]
  read_spef $::env(VIEWS_SPEF)
} else {
  read_liberty $::env(VIEWS_MODEL)
  read_verilog $::env(VIEWS_WRAPPER)
  link_design model_top
  read_sdc $::env(VIEWS_SDC)
  set_propagated_clock [all_clocks]
}
set table [open $::env(VIEWS_TABLE) w]

# Each figure is what the model's arc stands for: a check is the data delay from the port
# against the clock delay from the clock port, plus the register's own check; an output is
# the arrival from the launching clock edge. On the model both delays are zero and the check
# is the model's own.
foreach name $::env(VIEWS_TIMING_PORTS) {
  set port [get_ports $name]
  if {[get_property $port direction] eq "input"} {
    set kinds {setup max hold min}
  } else {
    set kinds {late max early min}
  }
  foreach {kind side} $kinds {
    foreach edge {rise fall} {
      set worst ""
      set clock none
      if {$kind in {setup hold}} {
        set ends [find_timing_paths -${edge}_from $port -path_delay $side -group_path_count 1000 -endpoint_path_count 1]
      } else {
        set ends [find_timing_paths -${edge}_to $port -path_delay $side -group_path_count 1000 \
          -endpoint_path_count 1000 -unique_paths_to_endpoint]
      }
      foreach end $ends {
        if {$kind in {setup hold}} {
          if {![$end is_check]} continue
          set inside [expr {[$end data_arrival_time] - [[lindex [get_property $end points] 0] arrival]}]
          set latency [$end target_clk_delay]
          if {$kind eq "setup"} {
            set value [expr {$inside - $latency + [$end margin]}]
          } else {
            set value [expr {$latency - $inside + [$end margin]}]
          }
          set end_clock [$end target_clk]
        } else {
          if {[[get_property $end startpoint] is_top_level_port]} continue
          set end_clock [$end source_clk]
          set value [expr {[$end data_arrival_time] - [lindex [$end_clock waveform] 0]}]
        }
        if {$worst eq "" || ($kind ne "early" && $value > $worst) || ($kind eq "early" && $value < $worst)} {
          set worst $value
          set clock [get_name $end_clock]
        }
      }
      if {$worst eq ""} {
        puts $table "$name $kind $edge none none"
      } else {
        puts $table [format "%s %s %s %s %.2f" $name $kind $edge $clock [sta::time_sta_ui $worst]]
      }
    }
  }
}

# clock insertion delay
# The model's clock tree paths hold the nominal latency, which the top's derates leave alone,
# so the layout's latency is read with the derates unset.
if {$flat} {
  unset_timing_derate
  set report_options {}
} else {
  set report_options -include_internal_latency
}
foreach clock [all_clocks] {
  set name [get_name $clock]
  with_output_to_variable text [list report_clock_latency -clock $clock -digits 3 {*}$report_options]
  set edge ""
  foreach line [split $text \n] {
    if {[regexp {^(rise|fall) -> } $line -> edge]} continue
    if {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+latency\s*$} $line -> early late] && $edge ne ""} {
      puts $table "$name latency_min $edge $name $early"
      puts $table "$name latency_max $edge $name $late"
    }
  }
}
close $table
