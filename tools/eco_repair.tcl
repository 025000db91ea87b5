# Router settings for the ECO's timing repair

# Price area low against period, because an ECO adds a few cells to a core with room
set_opt_config -area_per_period 30
