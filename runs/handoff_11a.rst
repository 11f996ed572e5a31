Stand-alone hand-off constraints, the L boundary and the SRAM derate
====================================================================

Run ``handoff_11a`` is ``make handoff-views`` on the routed layout of run
``outline_53``, whose database was not rebuilt. It wrote the GDS again, the
four timing models, the hand-off SDCs and every read-back. Runs ``so_gds``
(``signoff run --only drc,lvs``), ``so_slack`` (``--only slack``) and
``so_rebuilt`` (``--only rebuilt``, after ``make update-views``) judged the
result.

Constraints
-----------

The hand-off set held the block's own SDCs, which source the sign-off
command's procedures (``/opt/signoff/sdc.tcl``) for ``at_mean_arrival``, so a timer without that command
stopped at line 27 of ``bwl_fir_func.sdc``. ``make handoff`` now writes one
SDC per mode and corner, with the reference pin that the block's SDC resolves
to on the hand-off netlist and SPEF with that corner alone loaded. The
read-back times each one in a session that refuses every ``source``::

    read_back: netlist bwl_fir.v with bwl_fir_func_ss.sdc at SS: every slack within 0.5 ps of the block's constraints (setup 215.35 against 215.35, setup from inputs 317.97 against 317.97, setup to outputs 232.98 against 232.98, hold 28.75 against 28.75, hold from inputs 33.18 against 33.18, hold to outputs 75.55 against 75.55)
    read_back: netlist bwl_fir.v with bwl_fir_func_ff.sdc at FF: every slack within 0.5 ps of the block's constraints (setup 338.72 against 338.72, setup from inputs 416.17 against 416.17, setup to outputs 338.72 against 338.72, hold 9.29 against 9.29, hold from inputs 9.29 against 9.29, hold to outputs 34.59 against 34.59)
    read_back: constraints bwl_fir_func.sdc without the sign-off procedures: failed as they must, stopping at line 27

The shift SDCs agree in the same way. In ``so_slack`` the sign-off command,
with its own extraction, chose other reference registers for ``clk`` at both
corners and for ``hclk`` at FF. On the hand-off SPEF their arrivals lie within
0.45 ps of the pins in the hand-off SDCs (``clk`` at SS: late 188.80 ps
against 189.25 ps).

GDS boundary
------------

The GDS merge drew the DEF's die area on the boundary layer 235/0, a box that
covers the notch. It now draws the L of the outline, and the GDS read-back
holds that layer to the L. Merged from the DEF alone, the GDS fails::

    read_back: gds bwl_fir.gds: boundary 235/0 holds 1 shapes: (0.000, 0.000) (0.000, 73.170) (76.950, 73.170) (76.950, 43.740) (109.944, 43.740) (109.944, 0.000)
    gds_read: FAIL: the boundary on 235/0 is not the L of the outline, (0.000, 0.000) (109.944, 0.000) (109.944, 43.740) (76.950, 43.740) (76.950, 73.170) (0.000, 73.170)

The sign-off command accepted the L::

    PASS  lvs          7 of 7 items passed, 60 s
    PASS  drc          3 of 3 items passed, 670 s

Model port timing
-----------------

The models gave ``hrdata[27:0]`` a clock to output about 10 ps earlier than
the routed block, because the model writer leaves derates out and the block
derates its typical-only SRAM by 10% where the chip applies 5% to the model.
The view sessions now read a run-time copy of the SRAM Liberty whose delay
tables are scaled by 1.10/1.05. The earliest arrival at every ``hrdata`` bit
starts at a bus register (``u_ahb.ctrl_response[0]`` for ``hrdata[0]``), so
the earliest clock to output did not move. The port read-back now fails on any
port over 2 ps but the listed ``rst_n`` and ``hrdata[8]`` figures. On the
models from before the change it failed on 29 figures, such as::

    port_table: FAIL: hrdata[1] clock_to_output_max at FF differs by -10.66 ps

It also fails, as it must, on the models without the chip's derate (354
faults).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``outline_53`` (before)
     - ``handoff_11a`` (after)
   * - hand-off SDC read without the sign-off procedures
     - stops at line 27
     - reads, slacks equal to 0.01 ps
   * - boundary layer 235/0
     - bounding box
     - the L
   * - bus outputs, clock to output, max, model less block, SS
     - -10.0 ps (``hrdata[10]``)
     - +0.9 ps
   * - bus outputs, clock to output, max, model less block, FF
     - -10.7 ps (``hrdata[1]``)
     - +0.6 ps
   * - bus outputs, clock to output, min, model less block, SS and FF
     - -6.4 ps and -2.8 ps (``hrdata[8]``)
     - unchanged, listed

Not checked
-----------

The slack comparison cannot tell the reference pin from a neighbouring
register: ``u_preadd.pre_sum[391]`` in place of ``[392]`` moved the port
slacks by 0.06 ps. The DRC deck ran on 36 of the die's 88 windows and has no
rule on the boundary layer, so its pass says only that the L breaks nothing.
The hand-off SDCs were not read by any timer other than the layout tool.
