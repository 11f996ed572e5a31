Stages rebuilt by content and settings
======================================

Up to release 1.4, make compared dates alone and did not see the settings
files. A checkout laid anew beside a kept ``build/`` rebuilt every level from
synthesis, since every source was newer than every result, while an edit of
``g1250/settings.mk`` or a setting given on the command line rebuilt nothing
until a stage database was removed by hand.

Since release 1.5 each synthesis, layout and view stage depends on stamps
instead (``flow/content.mk``):

* a content stamp for each script, constraint file, netlist and copied
  source that the stage reads, which holds the file's md5 and is written
  again only when the md5 changes;
* a settings file for the stage, ``settings/STAGE.settings`` in the level's
  layout or synthesis folder, which holds one line for each variable the
  stage reads and is written again only when a value changes.

Make checks both on every run, so a value changes the stage wherever it was
set: in release 1.1's defaults (``flow/flow.mk``), in a grade's or
derivative's settings file, in the environment or on the command line. The
stage databases themselves still follow dates, so a rebuilt stage rebuilds
every stage after it.

.. list-table:: Settings that each stage reads
   :header-rows: 1

   * - Stage
     - Settings
   * - synthesis
     - ``TAPS``, ``THREADS``, ``FLOW_HOME``
   * - every layout and view stage
     - ``PLATFORM_DIR``, ``FLOW_THREADS``
   * - ``1_floorplan``
     - ``FLOW_DIE_WIDTH``, ``FLOW_PIN_WIDTH``
   * - ``3_scan``
     - ``FLOW_LVT_FLOPS``
   * - ``5_place``
     - ``FLOW_PLACE_DENSITY``
   * - ``6_cts``
     - ``FLOW_CTS_MARGIN``, ``FLOW_CTS_OPTIONS``, ``FLOW_CLOCK_FLAVOUR``
   * - ``7_route``, ``7_power``
     - ``FLOW_POWER_MARGIN``
   * - ``7_eco``
     - ``FLOW_HOLD_MARGIN``, ``FLOW_HOLD_ROUNDS``, ``FLOW_HOLD_FLOOR``
   * - derivative's hand-off files
     - ``VIEW_CELL``

The hold ECO's three settings had defaults in its script alone. They now
have make defaults of the same values (5.0, 3 and 0.0), so that their
settings file records what the stage runs with.

Demonstration
-------------

The built tree of release 1.1 (``build/flow``, ``build/synth`` and
``build/stamps``, copied with their dates into a scratch build folder) was
given ``make final`` with that folder as ``BUILD``, once for each step below,
at 8 threads. Each row lists the stages whose scripts ran, from the logs that
the make wrote.

.. list-table::
   :header-rows: 1
   :widths: 6 44 50

   * - Step
     - Change before ``make final``
     - Stages run
   * - 1
     - none
     - none
   * - 2
     - ``FLOW_CTS_MARGIN ?= 55`` in place of 60 in ``flow/flow.mk``, a clock
       tree setting of release 1.1's defaults
     - ``6_cts``, ``6_shift``, ``7_route``, ``7_power``, ``7_eco``,
       ``8_final``, the abstract and the GDS; make printed
       ``settings: 6_cts: now FLOW_CTS_MARGIN=55``
   * - 3
     - none
     - none
   * - 4
     - ``FLOW_PIN_WIDTH=109.944`` on the command line, a floorplan setting
     - ``1_floorplan`` and every stage after it; synthesis did not run
   * - 5
     - the same command again
     - none
   * - 6
     - ``flow/flow.mk`` restored, no setting on the command line
     - ``1_floorplan`` and every stage after it
   * - 7
     - none
     - none
   * - 8
     - every committed file touched, as a checkout laid anew leaves them
     - none (1.1 s)

After step 6 the final DEF had md5 ``ce0801bb615515d20b3eb23293cc457b``,
release 1.1's (``runs/release11_def.md5``).

The grade's revision of release 1.5 is an edit of a settings file. With the
grade built at release 1.3's settings (``make g1250-layout
FLOW_CTS_OPTIONS=``, whose final DEF is release 1.3's, md5
``cd694dd099678f36b8885e88df055e0c``), the line ``FLOW_CTS_OPTIONS :=
-no_timing`` in ``g1250/settings.mk`` made ``make g1250-layout`` print
``settings: 6_cts: now FLOW_CTS_OPTIONS=-no_timing`` and run ``6_cts`` to
``8_final`` alone, in 1 min 57 s. The result equals, byte for byte, a build of
the same commit in an empty build folder (run ``g1250_d``,
``runs/layout_g1250.rst``).

The first ``make`` with the stamps rebuilt every stage once, since no stamp
existed. Release 1.1's, the ECO's and the derivative's final DEFs then had the
md5 of their release runs (``ce0801bb...``, ``64d9a059...``, ``a859c144...``,
as kept under ``runs/`` and compared in ``so_release14``), and a second
``make final eco g1250-layout t16-layout`` ran no stage.

Not tracked
-----------

* Checks and read-backs (the stage table, the scan shift and reset
  simulations, the view read-backs) still follow dates, so they run again
  on a checkout laid anew. They take minutes and build no layout.
* The kit's files and the tools are not stamped. A kit changed in place at
  the same ``PLATFORM_DIR``, or a new version of a tool, rebuilds nothing.
* Settings are compared as text: a value written another way (50.0 for 50)
  rebuilds the stage though the stage runs the same.
