r15: hand-off views
===================

``make do-views NUM_CORES=4`` wrote the hand-off views from r15's routed
database (flow of 662745c, the build that gave SIGNOFF PASS), and
``make check-views`` passed on them. The views themselves are build
products and are not committed.

.. code-block:: text

   netlist: 114 port bits
   lef: lauerz_tdm 556.74 x 140.94 um, 114 signal pins, supplies on M9, obstructions on 15 layers
   liberty ss: library lauerz_tdm_ss, 0.63 V, 100.0 C, 114 ports timed against clk
   liberty ff: library lauerz_tdm_ff, 0.77 V, 0.0 C, 114 ports timed against clk
   corners: 46 arcs, fast/slow delay ratio 0.53 to 0.61
   spef: 118812 nets with parasitics
   sdc lauerz_tdm_func.sdc: clock period 1000 ps, self-contained
   sdc lauerz_tdm_shift.sdc: clock period 10000 ps, self-contained
   gds: top cell lauerz_tdm, extent 556.74 x 140.94 um, metal within the LEF's shapes
   views: pass

Figures of the timing models, read from the Liberty files (constraints are
the larger of rise and fall, clock-to-output at 5.76 fF):

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - Clock insertion, ``min_clock_tree_path`` to ``max_clock_tree_path``
     - 476.9 to 684.6 ps
     - 287.1 to 415.7 ps
   * - Setup, least negative (``sym_valid``)
     - -146.3 ps
     - -137.8 ps
   * - Hold, largest (``scan_in[6]``)
     - 438.0 ps
     - 280.5 ps
   * - Clock-to-output, ``ext_llr[19]`` (SS) and ``ext_llr[10]`` (FF) to ``sym_ready``
     - 706.7 to 979.5 ps
     - 415.6 to 573.5 ps

The negative setup and large hold values follow from the clock insertion
delay, which the chip's clock tree balances through the ``clk`` pin's tree
paths. The SRAMs' timing view is typical only, so these figures are
estimates where an SRAM lies on a path. No such path reaches a port.

Both corners in one session
---------------------------

As a probe, the fast model was also written from one session with both
corners loaded (``write_timing_model -scene fast``). It came out at 0.63 V
and 100 C, with ``ext_sof`` at 763.0 ps for the smallest load, near the
slow model's 765.0 ps and far from the 451.4 ps of the fast model written
alone. The view check failed it::

   liberty ff: library lauerz_tdm_ff, 0.63 V, 100.0 C, 114 ports timed against clk
   views: FAIL: fast view at 0.63 V is not above the slow view's 0.63 V

The probe's script is not part of the flow. The delay comparison of the
check is seen to fail in ``tests/test_checks.py`` on a fast view with the
slow delays.

Not checked
-----------

The models were not read into a chip-level timing run, and no flat timing
of a chip with this block was run. The LEF was compared with the GDS by
the extent of each metal layer only, not shape by shape.
