Slice: second full sign-off
===========================

``signoff run signoff/voq_slice.toml -j 8 --out build/signoff/voq_slice`` on the slice rebuilt with
the SRAM pin edges of ``slice_pin_edges.rst`` (run P6). It took 13 minutes.

Verdict
-------

::

    SIGNOFF FAIL voq_slice (not signed off): 27 passed; failed: record; not applicable: frozen,
    antenna, rebuilt, levels, goals, faults

Every check but ``record`` passed. The testbench, gate-level simulation and mutants, which failed in
``slice_signoff_1.rst``, passed on the testbench and RTL as they stand now (93.3% of mutants caught).
``record`` fails because ``runs/signoff.csv`` has no row for the slice: a run with ``--record``
writes it, and was started after this one.

Figures
-------

==============================  ===================  ===================
Figure                          First run            This run
==============================  ===================  ===================
Setup slack, func, SS           +63.4 ps             +63.2 ps
Setup slack, func, TT / FF      +152.8 / +184.8 ps   +161.9 / +192.0 ps
Hold slack, FF                  +9.7 ps              +9.2 ps
Hold slack, SS                  +27.1 ps             +29.1 ps
Clock latency, SS               185.5 ps             186.8 ps
Clock skew                      27.0 ps              24.6 ps
Clock pin slew, typical         24.2 ps              24.4 ps
Port skew                       15.8 ps              12.9 ps
Power                           44.2 mW              44.2 mW
Static IR drop                  0.356% (2.49 mV)     0.328% (2.29 mV)
Router violations               0                    0
DRC violations                  0                    0
Cells placed                    15,518               15,394
Cell area                       2,234.1 um2          2,222.6 um2
Utilization                     60.0%                59.8%
Wire length                     106,536 um           108,267 um
Mutants caught                  76.7%                93.3%
==============================  ===================  ===================

The deck again ran on 36 of the die's 81 windows. The top's run checks all eight copies of the slice
on a fifth of its own windows, which reach parts of the slice that this run leaves out
(``top_signoff_2.rst``). Paths through the SRAMs rest on their typical-only view and are estimates.
