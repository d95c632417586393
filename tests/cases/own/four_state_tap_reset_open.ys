# Tap input reset left open

# Disconnect the reset of the tap input (the RTL elaborates flat), so that the
# state behind tap_ready powers up unknown and no idle input clears it.
cd doline_jd
connect -unset u_tap_input.rst_n
cd
