# Clock-path slew limit that no tree meets

source flow/constraints/doline_jd_func.sdc

# Limit the clock-path slew to 50 ps, below what any kit buffer drives
set_max_transition 0.05 -clock_path [all_clocks]
