Top: static drop and the third full sign-off
============================================

The top was rebuilt on the slice of ``slice_signoff_3.rst`` (run S6) and signed off with
``--record`` (T7s). Everything but the static drop passed or was a stale pending row. The drop was
then traced to the M6 straps, the grid was redrawn (T8, T9) and the top signed off again (T9s).

The drop (T7s)
--------------

::

    fail drop/VDD: 3.7031 % (at most 2), 25.9 mV at u_slice_3 (338.88, 156.33)
    fail drop/VSS: 3.9327 % (at most 2), 27.5 mV at u_slice_3 (338.688, 156.326)

The check's current file shows where the 27.5 mV goes. It draws each slice's 44.2 mW at the middle
of each of its M5 supply pins, 3.56 mA at the worst pin, and feeds the top over its whole M7 straps.
The nearest M6 straps crossed that pin 1.81 um below and 4.47 um above the middle, since the M6
pitch of commit 532bcb6 had been fitted to the old slice outline. 2.33 mA ran down 1.81 um of the
slice's 0.12 um M5 pin (0.463 ohm a square), about 16 mV, and then through a crossing of two V5 cuts
(11.8 ohm each). The M6 straps carried the rest to the M7 straps, 1.2 um away.

The fix (T8, T9)
----------------

``top_pdn.tcl`` now draws the M6 straps as 0.544 um pairs, VDD below and VSS above each slice row's
middle line, found from the placed slices' VDD pins, at the pitch nearest 6.4 um that divides the
distance between the rows (6.345 um for 114.21 um). Each crossing takes 14 cuts on V5 and on V6 at a
cut pitch that keeps them 48 nm apart, and the M7 straps stand every 5.4 um. The grid generator
places a strap by its middle: the first trial (T8) put the middle line inside the VSS strap and
0.59 um from the VDD strap. That trial also had the slice's M5 straps at half their pitch (38 pins a
net) and read 0.31% and 0.32%. T9 keeps the signed-off slice and places the pairs as intended. Both
trials ran in a scratch checkout, and the drop check ran alone on each routed top
(``signoff run ... --only ir``).

======================  =============  =============  =============
Run                     VDD            VSS            Slice pins
======================  =============  =============  =============
T7s (old grid)          3.70%          3.93%          19 a net
T8 (trial)              0.31%          0.32%          38 a net
T9                      1.17%          1.05%          19 a net
======================  =============  =============  =============

T9 routed with no router violation and an overflow of 111 tracks at global routing. Its timing in
the same kind of run (``--only ir,timing``): setup +120.9 ps at SS, hold +7.2 ps at FF.

Verdict (T9s)
-------------

``signoff run signoff/voq_top.toml -j 8 --record --out build/signoff/voq_top``, after the slice's
own run (S7s) had passed on the testbench of commit 7fa4ba5, 25 minutes::

    SIGNOFF PASS voq_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Figures
-------

=============================  ===================  ===================
Figure                         T7s                  T9s
=============================  ===================  ===================
Setup slack, func, SS          +120.9 ps            +120.9 ps
Hold slack, FF                 +2.5 ps              +7.2 ps
Clock latency, SS              n/a                  315.8 ps
Clock skew                     n/a                  30.5 ps
Port skew                      n/a                  17.4 ps
Static IR drop                 3.93% (VSS)          1.17% (VDD)
Router and DRC violations      0 and 0              0 and 0
Power                          364.9 mW             364.9 mW
Cell area                      2,005.3 um2          1,974.6 um2
Utilization                    n/a                  75.4%
Wire length                    499,692 um           512,758 um
Cells at all levels            n/a                  107,015
Mutants caught                 29 of 30, 19 of 20   29 of 30, 19 of 20
=============================  ===================  ===================

T7s ran while the testbench was being sharpened, so its mutant figures come from a testbench between
commits; T9s ran on the committed one. The project's own checks on T9 passed: flat timing (setup
+61.1 ps, hold +7.4 ps), the floorplan targets, the SLVT share (1.93% of the top's placed cells) and
a scan shift through all 36 chains. Paths through the SRAMs rest on their typical-only view and are
estimates.
