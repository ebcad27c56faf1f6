# an inverter pair on a net with this setup slack at SS, in the densest window of this size in um
set rehearsal_window 10
set rehearsal_setup_slack 150
