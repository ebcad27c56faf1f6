# an inverter pair on a net with this setup slack at SS, in the busiest window of this size in um, which lies in the
# spine
set rehearsal_window 10
set rehearsal_setup_slack 150
