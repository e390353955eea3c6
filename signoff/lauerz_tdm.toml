include = "signoff/lauerz_tdm.limits.toml"
design = "design.json"
patience = 4

# the build folder, -D work=... for another
[vars]
work = "build/lauerz_tdm"

[files]
synth = "$work/results/asap7/lauerz_tdm/base/1_2_yosys.v"
odb = "$work/results/asap7/lauerz_tdm/base/6_final.odb"
gds = "$work/results/asap7/lauerz_tdm/base/6_final.gds"

# hand-off abstract and timing models, committed; make views builds them first
[[rebuilt]]
committed = "views/lauerz_tdm.lef"
built = "$work/views/lauerz_tdm.lef"

[[rebuilt]]
committed = "views/lauerz_tdm_*.lib"
built = "$work/views/lauerz_tdm_*.lib"

[[mode]]
name = "func"
sdc = ["constraints/lauerz_tdm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lauerz_tdm_shift.sdc"]

# The SRAMs lie turned. The layout is made with the kit's abstract plus an M5
# square on each signal pin (flow/lib/turned_macro_lef.py), since the
# detailed router finds no access point on the kit's M4 pins of a turned macro.
[[macro]]
name = "fakeram7_2048x39"
lef = "$work/macros/fakeram7_2048x39.lef"

# rst_n is sampled by two plain flip-flops, for assertion as well as release,
# in both modes: mode shift leaves scan_en free, and its capture cycles run
# with the synchronizer as in mode func
[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func", "shift"]
reason = "asynchronous reset pin, synchronized in both directions by u_reset_sync"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; the RTL ties scan_out low"

# Static IR is fed at bump sites 50 um apart on each rail, as the integration
# notes state, each bump as three points on the M9 strap under a 16 um pad.
# The lists below are written by scripts/bump_sources.tcl from the floorplan.
[power]
sources.VDD = [["M9", 19.980, 18.000], ["M9", 19.980, 25.000], ["M9", 19.980, 32.000], ["M9", 73.980, 18.000], ["M9", 73.980, 25.000], ["M9", 73.980, 32.000], ["M9", 127.980, 18.000], ["M9", 127.980, 25.000], ["M9", 127.980, 32.000], ["M9", 171.180, 18.000], ["M9", 171.180, 25.000], ["M9", 171.180, 32.000], ["M9", 225.180, 18.000], ["M9", 225.180, 25.000], ["M9", 225.180, 32.000], ["M9", 279.180, 18.000], ["M9", 279.180, 25.000], ["M9", 279.180, 32.000], ["M9", 322.380, 18.000], ["M9", 322.380, 25.000], ["M9", 322.380, 32.000], ["M9", 376.380, 18.000], ["M9", 376.380, 25.000], ["M9", 376.380, 32.000], ["M9", 430.380, 18.000], ["M9", 430.380, 25.000], ["M9", 430.380, 32.000], ["M9", 473.580, 18.000], ["M9", 473.580, 25.000], ["M9", 473.580, 32.000], ["M9", 527.580, 18.000], ["M9", 527.580, 25.000], ["M9", 527.580, 32.000], ["M9", 19.980, 68.000], ["M9", 19.980, 75.000], ["M9", 19.980, 82.000], ["M9", 73.980, 68.000], ["M9", 73.980, 75.000], ["M9", 73.980, 82.000], ["M9", 127.980, 68.000], ["M9", 127.980, 75.000], ["M9", 127.980, 82.000], ["M9", 171.180, 68.000], ["M9", 171.180, 75.000], ["M9", 171.180, 82.000], ["M9", 225.180, 68.000], ["M9", 225.180, 75.000], ["M9", 225.180, 82.000], ["M9", 279.180, 68.000], ["M9", 279.180, 75.000], ["M9", 279.180, 82.000], ["M9", 322.380, 68.000], ["M9", 322.380, 75.000], ["M9", 322.380, 82.000], ["M9", 376.380, 68.000], ["M9", 376.380, 75.000], ["M9", 376.380, 82.000], ["M9", 430.380, 68.000], ["M9", 430.380, 75.000], ["M9", 430.380, 82.000], ["M9", 473.580, 68.000], ["M9", 473.580, 75.000], ["M9", 473.580, 82.000], ["M9", 527.580, 68.000], ["M9", 527.580, 75.000], ["M9", 527.580, 82.000], ["M9", 19.980, 118.000], ["M9", 19.980, 125.000], ["M9", 19.980, 132.000], ["M9", 73.980, 118.000], ["M9", 73.980, 125.000], ["M9", 73.980, 132.000], ["M9", 127.980, 118.000], ["M9", 127.980, 125.000], ["M9", 127.980, 132.000], ["M9", 171.180, 118.000], ["M9", 171.180, 125.000], ["M9", 171.180, 132.000], ["M9", 225.180, 118.000], ["M9", 225.180, 125.000], ["M9", 225.180, 132.000], ["M9", 279.180, 118.000], ["M9", 279.180, 125.000], ["M9", 279.180, 132.000], ["M9", 322.380, 118.000], ["M9", 322.380, 125.000], ["M9", 322.380, 132.000], ["M9", 376.380, 118.000], ["M9", 376.380, 125.000], ["M9", 376.380, 132.000], ["M9", 430.380, 118.000], ["M9", 430.380, 125.000], ["M9", 430.380, 132.000], ["M9", 473.580, 118.000], ["M9", 473.580, 125.000], ["M9", 473.580, 132.000], ["M9", 527.580, 118.000], ["M9", 527.580, 125.000], ["M9", 527.580, 132.000]]
sources.VSS = [["M9", 46.980, 18.000], ["M9", 46.980, 25.000], ["M9", 46.980, 32.000], ["M9", 100.980, 18.000], ["M9", 100.980, 25.000], ["M9", 100.980, 32.000], ["M9", 154.980, 18.000], ["M9", 154.980, 25.000], ["M9", 154.980, 32.000], ["M9", 198.180, 18.000], ["M9", 198.180, 25.000], ["M9", 198.180, 32.000], ["M9", 252.180, 18.000], ["M9", 252.180, 25.000], ["M9", 252.180, 32.000], ["M9", 295.380, 18.000], ["M9", 295.380, 25.000], ["M9", 295.380, 32.000], ["M9", 349.380, 18.000], ["M9", 349.380, 25.000], ["M9", 349.380, 32.000], ["M9", 403.380, 18.000], ["M9", 403.380, 25.000], ["M9", 403.380, 32.000], ["M9", 446.580, 18.000], ["M9", 446.580, 25.000], ["M9", 446.580, 32.000], ["M9", 500.580, 18.000], ["M9", 500.580, 25.000], ["M9", 500.580, 32.000], ["M9", 554.580, 18.000], ["M9", 554.580, 25.000], ["M9", 554.580, 32.000], ["M9", 46.980, 68.000], ["M9", 46.980, 75.000], ["M9", 46.980, 82.000], ["M9", 100.980, 68.000], ["M9", 100.980, 75.000], ["M9", 100.980, 82.000], ["M9", 154.980, 68.000], ["M9", 154.980, 75.000], ["M9", 154.980, 82.000], ["M9", 198.180, 68.000], ["M9", 198.180, 75.000], ["M9", 198.180, 82.000], ["M9", 252.180, 68.000], ["M9", 252.180, 75.000], ["M9", 252.180, 82.000], ["M9", 295.380, 68.000], ["M9", 295.380, 75.000], ["M9", 295.380, 82.000], ["M9", 349.380, 68.000], ["M9", 349.380, 75.000], ["M9", 349.380, 82.000], ["M9", 403.380, 68.000], ["M9", 403.380, 75.000], ["M9", 403.380, 82.000], ["M9", 446.580, 68.000], ["M9", 446.580, 75.000], ["M9", 446.580, 82.000], ["M9", 500.580, 68.000], ["M9", 500.580, 75.000], ["M9", 500.580, 82.000], ["M9", 554.580, 68.000], ["M9", 554.580, 75.000], ["M9", 554.580, 82.000], ["M9", 46.980, 118.000], ["M9", 46.980, 125.000], ["M9", 46.980, 132.000], ["M9", 100.980, 118.000], ["M9", 100.980, 125.000], ["M9", 100.980, 132.000], ["M9", 154.980, 118.000], ["M9", 154.980, 125.000], ["M9", 154.980, 132.000], ["M9", 198.180, 118.000], ["M9", 198.180, 125.000], ["M9", 198.180, 132.000], ["M9", 252.180, 118.000], ["M9", 252.180, 125.000], ["M9", 252.180, 132.000], ["M9", 295.380, 118.000], ["M9", 295.380, 125.000], ["M9", 295.380, 132.000], ["M9", 349.380, 118.000], ["M9", 349.380, 125.000], ["M9", 349.380, 132.000], ["M9", 403.380, 118.000], ["M9", 403.380, 125.000], ["M9", 403.380, 132.000], ["M9", 446.580, 118.000], ["M9", 446.580, 125.000], ["M9", 446.580, 132.000], ["M9", 500.580, 118.000], ["M9", 500.580, 125.000], ["M9", 500.580, 132.000], ["M9", 554.580, 118.000], ["M9", 554.580, 125.000], ["M9", 554.580, 132.000]]
