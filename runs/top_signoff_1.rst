Top: first full sign-off
========================

``signoff run signoff/voq_top.toml -j 8 --out build/signoff/voq_top`` on the top of
``top_first_route.rst`` run 4, with the slices of ``slice_signoff_1.rst``. It took 35 minutes, most of
them in the deck, which ran on a fifth of the die's windows.

Verdict
-------

::

    SIGNOFF FAIL voq_top (not signed off): 23 passed; failed: mutants, gatesim, rtl, crossings, drc,
    levels, record; not applicable: frozen, antenna, rebuilt, faults

Timing, clocks, electrical limits, the grid, IR drop, power, LVS, routing, equivalence and the
testbench passed. The failures:

- drc, from the layout::

      fail rule/M4.S.2: 24 of 'Min. horizontal spacing between M4 : 40nm' at (255.26, 3.14) in
      voq_top, (255.26, 3.91) in voq_top, (255.26, 6.21) in voq_top and 21 more; stock blocks have none

  All 24 markers lie inside copies of the slice, 0.024 to 0.056 um beyond the pin edge of the east
  banks (CB2, CB3). There an M5 strap of the slice crosses the bank 0.048 um inside its pin edge, and
  its via onto the bank's M4 supply bar lands 32 nm from the wire that reaches the pin in the same
  row. The slice's own run checked 36 of its 81 windows and none of these. The fix is in
  ``slice_pin_edges.rst``.
- levels: ``fail voq_slice: no run of its own has judged this GDS``. The check needs a slice run that
  passed, or is open, on the GDS that the top merged; the slice's first run failed.
- crossings: 455 crossings have no ``[[crossing]]`` entry: the two reset synchronizers, the request
  and acknowledge synchronizers of the ring node, and the held data between the ring node and the
  register bus. The drafts are in ``build/signoff/voq_top/crossings/unlisted.toml``.
- rtl and mutants could not run: the top's design file does not list ``rtl/top/voq_port_order.sv``.
- gatesim: every run of the top's netlists sends a ring frame word in cycle 3 while ``ring_rst_n``
  is asserted, from an all-ones or random start (``ring_out_valid`` comes from a register that the
  synchronized reset clears only after two ring_clk edges).
- record: ``runs/signoff.csv`` has no row for the top yet.

Figures
-------

==============================  ===================  ======================
Figure                          Value                Limit
==============================  ===================  ======================
Setup slack, func, SS           +134.1 ps
Hold slack, FF                  +6.3 ps
Clock latency, SS               352.9 ps
Clock skew                      23.1 ps
Clock pin slew, typical         24.5 ps              60 ps
Port skew                       13.0 ps              30 ps
Power (top's own cells)         11.3 mW
Static IR drop                  0.419% (2.93 mV)     2.0%
Router violations               0
DRC violations                  24 (M4.S.2)          0 (65,093 markers in stock rules)
Cell area                       1,985.9 um2
Utilization                     75.2%                (slices counted)
Wire length                     501,289 um
bench_flush_cycles              43                   45
bench_dequeue_latency           5                    6
==============================  ===================  ======================

The top's timing reads each slice through its routed timing view, so it leaves out paths inside the
slices; ``flat_timing.rst`` covers those.
