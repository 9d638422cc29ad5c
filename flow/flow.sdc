# The flow times the functional constraints with scan_en and test_mode left free, so that repair also
# sees the shift paths (hold on every scan input); sign-off holds them by case analysis in each mode.
set flow_test_inputs_free 1
source $::env(PROJECT_ROOT)/constraints/func.sdc
