Slice: SRAM pin edges
=====================

The top's first sign-off found 24 markers of the deck's M4 end spacing (``M4.S.2``, 40 nm) inside the
slice copies, just beyond the pin edge of the east banks (``top_signoff_1.rst``). The slice's own
run had checked 36 of its 81 windows and none of these.

Cause
-----

The SRAM view has its signal pins on M4 at the pin edge (0.024 um long) and its M4 supply bars from
0.048 um inside that edge, in the rows of every eighth pin, so a pin and a bar stand 24 nm apart end
to end. The deck sees neither, because the SRAM has no layout, but it sees what the slice draws next
to them:

- The M5 strap pair at x = 53.94 um crosses CB2 and CB3 0.048 um inside their pin edge, and its via
  onto the bar puts an M4 pad at 53.948 um, 32 nm from the end of the wire that reaches the pin in the
  same row at 53.916 um.
- Where the router drops a via onto a pin from M3 or M5, the via's M4 pad is longer than the pin and
  ends 5 to 11 nm past it, within 24 nm of the bar. The router marks these itself.

Runs
----

Each run rebuilt the slice from its floorplan and was routed in full. Only the change named differs.

====  =================================================  ========  ===============================
Run   Change                                             Overflow  Router violations
====  =================================================  ========  ===============================
P0    none (``slice_signoff_1.rst``)                     72        0; 24 deck markers in the top
P1    bank columns moved by whole sites to keep their    107       30, at QB and the moved banks;
      pin edges 0.3 um from any strap pair                          extraction refused 2 shorts
P2    straps offset by 1.62 um instead of 1.08, SRAMs    75        9, at QB
      in place
P3    as P2, QA and QB moved one site so that their      68        8, at CB2, CB3 and QB
      pins are centred on M3 tracks
P4    straps at 1.08 um, their 176 vias onto the bars    173       2, at QB
      within 0.3 um of a pin edge removed
P5    as P4, QA and QB on M3 tracks                      63        9, at QB: a via's pad on the pin
                                                                   11 nm past its end
P6    as P5, M3 and M5 closed over a strip along each    108       0
      pin edge, where no strap covers it
====  =================================================  ========  ===============================

P1 to P3 show that the straps at the east banks' pin edge had helped: with M5 blocked there, the
router reached those pins along M4 and never dropped a via on them. P6 makes that the rule for every
SRAM (``slice_sram_edges.tcl``, after the grid is built):

- supply vias onto the bars within ``SLICE_VIA_KEEPOUT`` (0.3 um) of a pin edge are removed; each bar
  keeps its vias to the strap pair further in,
- M3 and M5 are closed from 0.072 um outside each pin edge to the start of the bars, except where an
  M5 strap covers that strip already,
- QA and QB stand one site further in, so that every SRAM's pins are centred within 6 nm of an M3
  track (``slice_macros.tcl``); the banks were already.

Result
------

P6 routed with no violation. Its sign-off is in ``slice_signoff_2.rst``.

==============================  =========  =========
Figure                          P0         P6
==============================  =========  =========
Global routing overflow         72         108
Hold buffers (tree, routes)     980, 321   947, 310
Router violations               0          0
Slice insertion delay, slow     176.1 ps   173.1 ps
==============================  =========  =========
