# Doline-JD register arrays

# Map every register array to flops, one word per array element, before
# synthesis can merge its ports into wide words. Merged words renumber the
# flops (delay_flags[0][11] for delay_flags[2][3]), and the sign-off RTL
# comparison then cannot pair them with the RTL's registers (run r26).
memory_map
opt_clean
