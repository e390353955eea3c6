r18: clean rebuild and sign-off from an empty build folder
==========================================================

Run r18 is ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` in a checkout
of commit ffefdd4 whose ``build/`` pointed to an empty folder, as a release
run would start. The flow is that of r17 (ea671c5), and the only changes
since are in the hand-off views (calibrated timing models, an early model
per corner and ``check-models``, ``runs/r17-models.rst``). Nothing ran beside
it apart from short probes at two threads.

Reproduction
------------

Every stage gave the database of r17, byte for byte (SHA-1 of each file,
first 12 digits):

.. list-table::
   :header-rows: 1

   * - Result
     - r17
     - r18
   * - ``1_synth.odb``
     - 7a4331411165
     - 7a4331411165
   * - ``2_floorplan.odb``
     - 0d7f2ec3ebd0
     - 0d7f2ec3ebd0
   * - ``3_place.odb``
     - 52958bad871c
     - 52958bad871c
   * - ``4_cts.odb``
     - b100274a54e0
     - b100274a54e0
   * - ``5_1_grt.odb``
     - c523ae4f1b75
     - c523ae4f1b75
   * - ``5_route.odb`` (after the ECO)
     - 63e26bd5e6ea
     - 63e26bd5e6ea
   * - ``6_final.odb``
     - 8b6e861e2e28
     - 8b6e861e2e28
   * - ``6_final.v``
     - 43b558c23c05
     - 43b558c23c05

The GDS and the SPEF differ only in their time stamps (the ``*DATE`` line of
the SPEF, and the creation dates of the GDS library and its structures, at
equal file size). r18 ran every stage at 8 threads. r17 took its placement
from the build of r13 and ran the stages after it at 8 threads. The rebuild
took 92 minutes to ``6_final.odb``.

Views and own checks
--------------------

``make views`` wrote the views, and the LEF and all four timing models equal
the ones committed in ``views/``. ``check-views`` and ``check-models``
passed:

.. code-block:: text

   raw_ss.lib: 446 port checks calibrated, the raw model was optimistic by up to 289.9 ps
   raw_ff.lib: 446 port checks calibrated, the raw model was optimistic by up to 154.2 ps
   views: pass
   slow: 446 port checks through the model
     setup: model minus flat slack from -0.00 to 0.01 ps, largest at sym_i[9] setup_fall
     hold: model minus flat slack from -0.00 to 0.00 ps, largest at pri_ready hold_rise
   fast: 446 port checks through the model
     setup: model minus flat slack from -0.00 to 0.01 ps, largest at sym_i[7] setup_fall
     hold: model minus flat slack from -0.00 to 0.00 ps, largest at ext_llr[3] hold_fall
   models: pass

The own checks passed with the figures of r17: port skew at SS and FF,
``check_floorplan`` (SLVT 9,918 of 119,419 cells, 8.3%), the four-state
reset run, the scan shift through all eight chains and the trunk report
(25.6, 123.2 and 115.4 um with the trunk rule, mostly on M6).

Sign-off run
------------

.. code-block:: text

   PASS  rebuilt      5 of 5 items passed, 0 s
   PASS  slack        36 of 36 items passed, 328 s
   PASS  drc          3 of 3 items passed, 1626 s
   PASS  mutants      2 of 2 items passed, 1637 s
   PASS  rtl          7 of 7 items passed, 1961 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lauerz_tdm: 29 passed; not applicable: frozen, antenna, levels, faults, record

``rebuilt`` compared the committed LEF and the four timing models with the
built ones. The figures that the run wrote to ``runs/signoff.csv`` equal
those of r17, so the file is unchanged. The sign-off run took 33 minutes at
8 threads, and the whole ``make signoff`` 2 hours 25 minutes.

Not run: CI on this commit was run separately (README), and no chip-level
run other than ``check-models`` read the timing models.
