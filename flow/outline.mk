# Outline fixed at RTL freeze
# It was sized from the netlist synthesized at commit bb89e1c (cells 699399 um2,
# macros 211485 um2, core 1870.56 x 922.32 um, utilization 0.528), and the
# floorplan stage stops if a netlist fills this core more than 2 points away
# from 53%.
export DIE_AREA = 0 0 1890.000 945.000
export CORE_AREA = 9.600 11.340 1880.160 933.660
