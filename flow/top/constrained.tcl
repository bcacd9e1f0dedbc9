# pjc_top constraint check

# Run the timer's own check
# It lists the lanes' core_rst_n pins as open ends, because a lane view has no check on the falling edge of an
# asynchronous reset. Their set_max_delay bounds them, which the check accepts
check_constrained [file join $reports_dir $stage.check.txt]
