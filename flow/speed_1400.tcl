# Layout settings of the 1.4 GHz speed grade, read after flow/settings.tcl

# Vt plan
# An SLVT launch flop is 4 to 10 ps faster at FF, which would take the
# closest scan hops under the hold handed to the chip, so the flops stay
# on LVT and RVT and SLVT goes to logic and clock buffers.
lappend dont_use *DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL
