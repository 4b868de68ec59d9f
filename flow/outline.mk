# 107727 cells (27238 flops as scan flops) 18490.9 um2, macros 22471.7 um2, utilization 65.9%
export CORE_AREA = 2.160 2.160 199.152 317.520
export DIE_AREA = 0 0 201.312 319.680
export MACRO_CHANNEL = 10
