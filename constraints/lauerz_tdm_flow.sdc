create_clock -name clk -period 1000 [get_ports clk]

# scan_en is left free here, so that the flow repairs hold on the shift paths
# as well; sign-off mode func holds it at 0, and mode shift leaves it free.

source constraints/lauerz_tdm_ports.sdc

# scan_en changes only while shifting, at the shift mode's 100 MHz, so its
# paths get ten functional periods for setup and keep their hold check at
# the launch edge. Mode shift times the same paths at its own 10 ns period,
# and mode func holds scan_en at 0.
set_multicycle_path 10 -setup -from [get_ports scan_en]
set_multicycle_path 9 -hold -from [get_ports scan_en]
