# Core clock period of revision 3, in ps
# Revision 3 runs at the 950 MHz part's period. The functional and flow constraints take the core clock's
# period from this one variable. Each part's sign-off modes and flow sessions read its period file ahead
# of the mode's own constraints.
set core_clk_period 1052
