# ----------------------------------------------------------------------------
# parasitics.tcl - layer and wire resistance of zts for estimates
# ----------------------------------------------------------------------------

source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# The platform estimates clock wire at 51 ohm/um. The trunks run on M6 and
# M7 and most leaf wire above M4, so the clock takes the M5 and M6 values.
set_wire_rc -clock -layers {M5 M6}
