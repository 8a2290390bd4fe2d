synthesized	layout
gen_branch[0].u_monitor.saturated$_SDFFE_PP0P_	spare_c072_flop_0
gen_branch[1].u_monitor.saturated$_SDFFE_PP0P_	spare_c073_flop_0
