# the platform gives M8 and M9 no resistance, and the top's supply mesh is
# on them, so the final report's IR analysis stops on PSM-0021. The
# resistance is the extraction rules'; the capacitance is M7's, since no
# signal runs on M8 or M9.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47030E-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47030E-01
