# The platform gives M8 and M9 no resistance, which stops the drop analysis. The final report sets the same
# values in flow/pre_final_report.tcl, ahead of its routed hold repair, which the hand-off does not run.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
