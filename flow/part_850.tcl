# Settings of the 850 MHz part: release 1.1's layout, which revision 2 changes in metal alone
# The settings in flow/settings.tcl are this part's own, so none is changed here.
