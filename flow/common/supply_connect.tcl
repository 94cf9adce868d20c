# ORFS ties supply pins only in its final report, so cells added by a stage
# (port, repair and scan buffers) are joined to VDD and VSS here.
global_connect
