# Limits of the specification that the project's own checks hold

# cells per level
set slvt_share_max_pct 25.0
set hold_cell_share_max_pct 10.0

# clock, at the slow corner and the fast one
set tap_spread_max_ps 15.0
set clock_to_register_max_ps 595.0
set core_skew_max_ps 100.0

# timing, in ps
set setup_slack_min_ps 0.0
set hold_slack_min_ps 0.0

# Boundary hold budgets allow this spread of mean clock arrivals between the top and the blocks, by corner
set mean_arrival_spread_max_ps {ss 70.0 ff 48.0}
