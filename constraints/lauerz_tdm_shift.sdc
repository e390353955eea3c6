create_clock -name clk -period 10000 [get_ports clk]

# Test mode. scan_en is left free, so that both of its values are timed at
# this mode's period: high while the chains shift, low in the capture cycle
# between two shifts. Its paths to the scan enable of every scan flop, the
# test enable of every clock gate and the SRAM enable gates are timed from the
# 500 ps input budget of the scan ports.

source constraints/lauerz_tdm_ports.sdc
