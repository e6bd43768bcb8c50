Slice: first full sign-off
==========================

``signoff run signoff/voq_slice.toml -j 8 --out build/signoff/voq_slice`` on the routed slice of
``slice_first_route.rst`` (32 pending-flush entries, bank gap 9 um). It took 18 minutes.

Verdict
-------

::

    SIGNOFF FAIL voq_slice (not signed off): 25 passed; failed: mutants, gatesim, record;
    not applicable: frozen, antenna, rebuilt, levels, goals, faults

Every check of the layout, the timing, the power grid and the decks passed. The three failures are
not in the layout:

- gatesim: every run of the top-level testbench with the slice's synthesized or final netlist
  fails in its first cycles, identically for both netlists::

      fail synth/test=workload: fails from seed1, ones: BENCH FAIL: 2 errors, after:
      BENCH ERROR cycle 3: ring_in_ready high while ring_rst_n is asserted

  The runs start their registers at random or all-ones values. The ring node's ready comes from a
  register that is reset synchronously, two ring_clk edges after the reset synchronizer asserts,
  so it can be high in the first cycles. RTL simulation starts from zero and does not see it. The
  same netlist fails before and after layout, so layout is not the cause.
- mutants: 23 of 30 caught, 76.7% against 85%. The survivors are in the walker, the scanner, the
  pending-flush list and the descriptor FIFO (``build/signoff/voq_slice/mutants/mutants.csv``).
- record: ``runs/signoff.csv`` has no row for the slice yet. It takes a run with ``--record``.

Figures
-------

==============================  ===================  ======================
Figure                          Value                Limit
==============================  ===================  ======================
Setup slack, func, SS           +63.4 ps
Setup slack, func, TT / FF      +152.8 / +184.8 ps
Hold slack, FF                  +9.7 ps
Hold slack, SS                  +27.1 ps
Clock latency, SS               185.5 ps
Clock skew                      27.0 ps
Clock pin slew, typical         24.2 ps              60 ps
Port skew                       15.8 ps              30 ps
Power                           44.2 mW
SRAM share of the power         41.8 mW
Static IR drop                  0.356% (2.49 mV)     1.0%
Router violations               0
DRC violations                  0                    (12,853 markers in 10 stock rules)
LVS                             pass                 (metal traced to pins)
Cell area                       2,234.1 um2
Utilization                     60.0%
Wire length                     106,536 um
==============================  ===================  ======================

The SRAM power is their Liberty's clock energy and the 2.0 mW each that the configuration adds.
Timing through the SRAMs rests on their typical-only view with its 10% derate, so the slacks are
estimates. The IR drop is fed over the slice's own M5 supply pins, which the top's M6 straps join.

Not covered here
----------------

The testbench figure ``bench_flush_cycles`` reads 108 cycles in this run. The slice's configuration
sets no goal on it; the top's locked goal is 45.
