First whole sign-off run
========================

Run ``so_full1`` was the first whole sign-off run: every check in both modes
and at every corner, on the routed layout of ``route_5`` (20 taps, commit
``8d4cf17``). The layout checks all passed on their own figures. Setup slack
was +0.193 ns at SS and hold +0.010 ns at FF, the router, DRC and LVS found
nothing, and the bench, coverage and the goals on throughput and latency
passed. The run failed on the items below, apart from pending rows that
no longer had anything under them.

Reset into the bus clock domain
-------------------------------

Crossings found ``rst_n`` wired past the synchronizer of the bus clock
domain::

    fail reset/rst_n: rst_n reaches u_ahb.u_ctrl_gate.u_icg.ENA, which is no flip-flop,
    rst_n to u_ahb.bus_coef_read: stage 1 of 2 (u_ahb.bus_coef_read) must feed one
    flip-flop of its own clock and nothing else

Synthesis had built the test-mode bypass ``test_mode ? ~rst_n : synced`` as
one AOI222 cell that also holds the term ``rst_n & synced``. That term keeps
the value right when ``test_mode`` is unknown, but it leaves ``rst_n`` wired
to the bus registers in functional mode, where case analysis holds
``test_mode`` at 0. Written as an AND-OR, the bypass came out the same. The
bypass is now two kept wires, ``test_mode & ~rst_n`` and
``~test_mode & synced``, joined by an OR (commit ``77620d4``). A crossings and
structure run on the new layout (``lead_cross``) passed.

Structure
---------

Three read-data bits (``hrdata[28]``, ``[29]`` and ``[31]``) are constant and
five bus inputs (``htrans[0]``, ``hwdata[31:28]``) are unread. Each is true
of the register map, so each is listed under ``[[allow]]`` with its reason.

Testbench on netlists and mutants
---------------------------------

Gate simulation from random start states failed in every run within 5 ns::

    ERROR workload: hrdata 06d25642 outside the last cycle of an OKAY read

The testbench judged the bus outputs before ``hresetn`` had cleared the bus
registers, which hold random values at the start. It now waits for the reset
to act (commit ``d624356``). The mutant check could not start, because the
``clk_reset`` run failed on the RTL as the mutant tool reads it::

    ERROR clk_reset: output at edge 881: valid 1 marker 1 data 0c50e40eb0d8,
    expected valid 0 marker 0 data 000000000000

This stays open in ``signoff/pending`` until the run is corrected.

Static IR drop
--------------

``ir_drop_pct`` was 1.57% on VDD at 20.3 mW, over the block's 1% share of
the rail budget. The worst points were the five SRAMs' supply pins, 10 to
11 mV down, while the rest of the core stayed under 3 mV. The grid is being
reworked in the south band (see the IR drop record).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``so_full1``
   * - setup slack, SS
     - +0.193 ns
   * - hold slack, worst corner and mode
     - +0.010 ns
   * - router violations, DRC markers
     - 0, 0
   * - power (workload)
     - 20.3 mW
   * - IR drop, VDD
     - 1.57%
   * - line and branch coverage
     - 100%, 98.4%
   * - cells synthesized, placed
     - 21,711, 24,211
