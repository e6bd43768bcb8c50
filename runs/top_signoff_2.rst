Top: second full sign-off
=========================

The top was rebuilt twice on the slices of ``slice_pin_edges.rst`` (run P6). T5 routed with no
violation, but a sign-off run on it found ``scan_out[35]`` meeting logic with no buffer: the ports
are buffered before placement, while the scan outputs are still tied low, and the chain that was
stitched afterwards ended on a flop that also drives logic. ``top_post_place.tcl`` now stitches the
chains and gives such a scan output a buffer of its own beside the flop; all four of the top's
chains got one. That run (T5s) was stopped once the cause was clear. T6 is the layout with the
buffers, and this record is its run: ``signoff run signoff/voq_top.toml -j 6 --out
build/signoff/voq_top``, 38 minutes.

Verdict
-------

::

    SIGNOFF FAIL voq_top (not signed off): 23 passed; failed: bench, coverage, mutants, gatesim, ir,
    levels, record; not applicable: frozen, antenna, rebuilt, faults

The deck passed: the ``M4.S.2`` markers of ``top_signoff_1.rst`` are gone. Crossings, rtl,
electrical, slack, clocks, routing and LVS passed. The failures:

- ir, from the layout::

      fail drop/VDD: 3.7296 % (at most 2), 26.1 mV at u_slice_6 (242.544, 41.58)
      fail drop/VSS: 3.8196 % (at most 2), 26.7 mV at u_slice_7 (336.096, 41.583)

  This run counts each slice at its own run's power (44.2 mW, 365.2 mW in all); the first run
  counted the top's own cells only (11.3 mW) and read 0.42%. The worst points are the middle of the
  south-row slices, where their M5 supply pins meet the top's M6 straps. The top's grid from its M7
  straps down to the slices' M5 straps is too weak for eight slices at this power. This is not
  mended yet: denser M7 straps and more M6-to-M7 cuts over the slices are the next step.
- bench, coverage, mutants, gatesim: the directed_b test of the testbench as it stood in the working
  copy during this run failed on the RTL too (``flush of queue 651 ... not allowed by the aging
  rules``), so these say nothing about the layout.
- levels: the slice's last run (with ``--record``) failed its mutants on the same testbench change.
- record: ``runs/signoff.csv`` has no row for the top yet.

Figures
-------

==============================  ===================  ======================
Figure                          First run            This run
==============================  ===================  ======================
Setup slack, func, SS           +134.1 ps            +116.7 ps
Hold slack, FF                  +6.3 ps              +6.9 ps
Clock latency, SS               352.9 ps             339.3 ps
Clock skew                      23.1 ps              26.1 ps
Clock pin slew, typical         24.5 ps              24.7 ps
Port skew                       13.0 ps              14.2 ps
Power                           11.3 mW              365.2 mW (slices counted)
Static IR drop                  0.419%               3.82% (limit 2.0%)
Router violations               0                    0
DRC violations                  24 (M4.S.2)          0
Cell area                       1,985.9 um2          1,999.9 um2
Utilization                     75.2%                75.2%
Wire length                     501,289 um           505,731 um
==============================  ===================  ======================

Hold buffers in the top rose from 578 (T5) to 1,388 (T6: 563 after the tree, 825 after global
routing); the new placement put the scan chains' neighbours closer together. Flat timing of T6 is
F3 in ``flat_timing.rst``.
