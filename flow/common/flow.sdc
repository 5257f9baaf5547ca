source $::env(PROJECT_ROOT)/constraints/$::env(DESIGN_NAME)/func.sdc

# scan_en is left free in the flow, so that the shift paths into SI get hold
# repair. Sign-off holds it at 0 in func and times it in shift.
unset_case_analysis [get_ports scan_en]

# scan_en is constant in mission mode and switches only at the 100 MHz shift
# clock, where sign-off's shift mode times it, so its setup at the scan flops
# and clock gates is not judged against the mission clock
set_false_path -setup -from [get_ports scan_en]
