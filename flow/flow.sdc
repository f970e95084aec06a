# The flow times the functional mode with scan_en left free. Held at 0, its net is a constant that
# repair leaves alone, and the shift mode then finds every scan enable on one unbuffered net. Free,
# the enable tree is buffered and timed at the core period, which covers the shift mode's 6 ns.
source constraints/func.sdc

unset_case_analysis [get_ports scan_en]
set_input_delay {*}$core_reference -max 0 [get_ports scan_en]
set_input_delay {*}$core_reference -min 0 [get_ports scan_en]
set_input_delay {*}$apb_reference -max 0 -add_delay [get_ports scan_en]
set_input_delay {*}$apb_reference -min 0 -add_delay [get_ports scan_en]

# No net may lean on one large buffer. At 126 spread loads on a BUFx24, r10's host response buffer
# select broke the slew limit at FF and TT after routing, so repair builds a tree above 32 loads.
set_max_fanout 32 [current_design]
