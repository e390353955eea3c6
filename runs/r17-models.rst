r17: timing models against the flat block
=========================================

The hand-off timing models of r17 were read into a chip-level timing run for
the first time. A chip netlist holds the block and wires each port straight
out, the block's SDC of mode ``func`` constrains the chip's ports, and the
derate on the block instance is 1.0. The setup and hold slack of every port
and data edge through the model was compared with the flat slack of the
routed block with its SPEF, at SS and FF, each corner in a session of its
own (``scripts/model_timing.tcl``, ``scripts/model_slack.py``).

Raw models
----------

The models committed with r17 come straight from ``write_timing_model``.
Through them every port was optimistic except ``rst_n``:

.. code-block:: text

   slow: 446 port checks through the model
     setup: model minus flat slack from -41.82 to 47.98 ps, largest at ext_ready setup_rise
     hold: model minus flat slack from 32.65 to 289.86 ps, largest at sym_ready hold_fall
     FAIL sym_ready hold_fall: +289.86 ps against the flat run (tolerance 1.0 ps)
     FAIL 446 port checks outside 1.0 ps
   fast: 446 port checks through the model
     setup: model minus flat slack from -19.94 to 26.43 ps, largest at sym_sof setup_fall
     hold: model minus flat slack from 19.21 to 154.15 ps, largest at sym_ready hold_rise
     FAIL sym_ready hold_rise: +154.15 ps against the flat run (tolerance 1.0 ps)
     FAIL 446 port checks outside 1.0 ps
   models: fail

By port group, model minus flat slack in ps (positive is optimistic):

.. list-table::
   :header-rows: 1

   * - Ports
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - ``sym_*`` and ``pri_*`` inputs, ``ext_ready``
     - +33 to +48
     - +36 to +48
     - +19 to +26
     - +21 to +27
   * - ``scan_in``
     - +35 to +43
     - +33 to +43
     - +20 to +25
     - +19 to +25
   * - ``ext_*`` outputs, ``pri_ready``
     - +13 to +40
     - +82 to +154
     - +10 to +24
     - +45 to +95
   * - ``scan_out``
     - +31 to +39
     - +70 to +80
     - +19 to +23
     - +39 to +45
   * - ``sym_ready``
     - +39 to +42
     - +279 to +290
     - +24
     - +154
   * - ``rst_n`` (setup only)
     - -42
     -
     - -20
     -

Two causes, both read in the source of OpenSTA's ``MakeTimingModel``: the
writer moves the SDC's derating factors aside while it builds the model
(``saveSdc``), so the block's 5% on-chip variation and the SRAMs' 10% derate
are missing from every arc, and it writes each output's clock-to-output
delay from the late arrival only (``findClkedOutputPaths``), so hold at the
outputs is timed with the late delay. ``sym_ready`` has the widest spread
between its shortest and longest path from the clock, hence its 290 ps.
``rst_n`` is bounded by ``set_max_delay`` in the flat run and comes out
pessimistic. The integration notes said that the models held the block's
variation. That was not so for these models.

Calibrated models
-----------------

``make views`` now calibrates each raw model by the same comparison. Each
port's setup and hold arcs take the difference for their data edge, the late
model's clock-to-output tables take the setup difference, and a new early
model per corner takes the hold difference for hold at the chip level. The
views of r17's database were rebuilt this way (``make view-models`` for each
corner, then ``make check-models``, at two threads):

.. code-block:: text

   raw_ss.lib: 446 port checks calibrated, the raw model was optimistic by up to 289.9 ps
   raw_ff.lib: 446 port checks calibrated, the raw model was optimistic by up to 154.2 ps
   slow: 446 port checks through the model
     setup: model minus flat slack from -0.00 to 0.01 ps, largest at sym_i[9] setup_fall
     hold: model minus flat slack from -0.00 to 0.00 ps, largest at pri_ready hold_rise
   fast: 446 port checks through the model
     setup: model minus flat slack from -0.00 to 0.01 ps, largest at sym_i[7] setup_fall
     hold: model minus flat slack from -0.00 to 0.00 ps, largest at ext_llr[3] hold_fall
   models: pass

The calibration holds at the SDC's driver and loads. At other output loads
the clock-to-output tables keep the slope of each output's driver. The
calibrated models were not read into any other chip-level run. The committed
``views/`` now hold the calibrated models of r17's database, and the clean
rebuild of run r18 wrote the same ones (``runs/r18.rst``). ``runs/r17.rst``
keeps the figures of the raw models.
