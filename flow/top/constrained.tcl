# pjc_top constraint check

# Run the timer's own check
# It lists the lanes' core_rst_n pins as open ends, because a lane view has no check on the falling edge of an
# asynchronous reset. Sign-off takes an end that a set_max_delay bounds as constrained, so here only an open end
# that no set_max_delay reaches, or any other finding, fails the stage
set check_log [file join $reports_dir $stage.check.txt]
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -generated_clocks -loops > $check_log
set channel [open $check_log]
set findings [split [string trim [read $channel]] \n]
close $channel
set failures 0
set bounded_ends 0
set heading ""
foreach line $findings {
  if {[regexp {^Warning: (.*)$} $line -> heading]} {
    if {![string match "*unconstrained endpoints*" $heading]} {
      puts "constrained: $heading"
      incr failures
    }
    continue
  }
  set name [string trim $line]
  if {$name eq "" || ![string match "*unconstrained endpoints*" $heading]} continue
  set end [get_pins -quiet $name]
  if {$end eq ""} {
    set end [get_ports -quiet $name]
  }
  set bounded 0
  foreach side {max_rise max_fall} {
    foreach path_end [find_timing_paths -to $end -path_delay $side] {
      set bounded [expr {$bounded || [$path_end is_path_delay]}]
    }
  }
  if {$bounded} {
    incr bounded_ends
  } else {
    puts "constrained: unconstrained end $name"
    incr failures
  }
}

# Fail on what is left
if {$failures} {
  error "constrained: $failures findings of check_setup, listed in $check_log"
}
puts "constrained: every end is constrained, $bounded_ends of them by set_max_delay alone"

