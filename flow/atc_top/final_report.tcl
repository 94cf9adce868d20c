# M8 AND M9 RESISTANCE
# The platform gives M8 and M9 no resistance, and the final report's drop
# analysis of the top's M7 to M9 mesh stops on it (PSM-0021). These are
# the per-square figures of the platform's extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
