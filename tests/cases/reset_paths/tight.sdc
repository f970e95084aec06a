source constraints/func.sdc

# A bound of 200 ps from core_rst_n leaves each gated core output a negative required time.
set_max_delay 200 -ignore_clock_latency -from [get_ports core_rst_n]
