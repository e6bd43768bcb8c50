ECO 1: layout stage and sign-off
================================

The ECO stage (``make eco1-layout``, ``eco/eco1_layout.tcl``) runs on the routed slice of run S6.
Its first version, from the previous commits, copied the changed cones of the bank arbiter at their
synthesis sizes, routed them and repaired only afterwards. ``doc/eco1.rst`` gives the cause of its
miss and the fix; this record keeps the figures.

The first version (EC1)
-----------------------

Setup after routing, before repair, from the script's record::

    routed walk_loop_slack_ps 59.2 u_bank2.u_macro/ren_in
    routed setup_wns_ps -100.7
    repair cells_added 114 cells_resized 8
    Error: eco1_layout.tcl, 948 DPL-0033

All 72 failing endpoints were reached from the walk loop through the copied ``deq_grant``, which
now compares the walk's bank with the dequeue's. Repair after routing stopped at -22.9 ps, its hold
repair added 114 buffers to paths that met hold by 9 ps, and the fill then failed on two old fill
cells that repair had moved onto each other.

The closed stage (EC2)
----------------------

Repair now sizes and buffers the new cells on the global routes before detailed routing, with every
base cell locked, and the script stops if any base cell moves or changes size.

=================================  ==================  ==================
Figure (script's own timing)       EC1                 EC2
=================================  ==================  ==================
Setup slack, SS                    -100.7 ps (routed)  +37.7 ps
Walk loop slack, SS                +59.2 ps            +122.8 ps
Hold slack, FF                     +9.0 ps             +9.1 ps
Cells added, removed               268, 95             188, 95
Base cells moved, resized          not counted         0, 0
Chain lengths                      685/685/685/683     684/685/685/684
=================================  ==================  ==================

Sign-off (EC2s, T9e)
--------------------

``signoff run signoff/voq_slice_eco1.toml -j 8 --record`` (10 minutes)::

    SIGNOFF PASS voq_slice_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Setup +44.0 ps and hold +9.4 ps, both on paths of the base. The frozen check found no change to
ports, pins, pin order, outline, placement or clock tree outside the arbiter, with 188 cells added,
95 removed and 654 nets rerouted; the goals read 188 of 400 cells and 2,738 of 2,738 registers.
Mutants 28 of 30 and 19 of 20, coverage 99.6% of lines and 98.4% of branches, static drop 0.48%.
The routed netlist was also proved equal to the patched RTL by the equivalence checker
(``make eco1-equiv-layout``).

``signoff run signoff/voq_top_eco1.toml -j 8 --record`` (T9e, 22 minutes)::

    SIGNOFF PASS voq_top_eco1: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top's figures equal those of T9s but for power (365.1 mW against 364.9 mW), and its ``levels``
check found the changed slice's run passing on the same GDS and RTL. Flat timing of the frozen top
with eight changed slices (F5) reads setup +38.1 ps and hold +7.4 ps, against +61.1 and +7.4 ps for
``base``. The flat script records the worst slack only, so the path behind the 23 ps loss against
``base`` was not traced.

The first run of this configuration stopped on its ``[frozen]`` table, whose start was the layout
itself, since the top is copied unchanged::

    ERROR frozen       0 of 1 items passed, 4 s
            error run: frozen.start is the final layout itself

The table was removed, as the copy is what keeps the top frozen, and the run was made again.

The whole release run (R1)
--------------------------

``make signoff`` was then run once in a clean clone of commit eed0f8c with an empty build folder
and HOME. It rebuilt both levels and the ECO from the committed files and ran the four
configurations and the own checks in 60 minutes::

    SIGNOFF PASS voq_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS voq_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS voq_slice_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS voq_top_eco1: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Each run's record check held its figures to ``runs/signoff.csv``, so the rebuilt layouts repeat the
signed-off ones. Flat timing read +61.1 ps (``base``) and +38.1 ps (``eco1``) of setup and +7.4 ps
of hold, every chain shifted, the port trace was identical over 13,287 cycles, the floorplan and
SLVT targets were met and the routed ``eco1`` slice was proved equal to its RTL.

Size of the change (run EC2g)
-----------------------------

``make eco1-size`` counts the routed ``eco1`` slice against the routed ``base`` from both DEFs and
netlists: 12 flops and 142 logic gates added, 14 setup and 20 hold buffers added, 95 logic gates
removed, so 47 net logic gates (81 with the buffers) against the specification's 80 gates and 12
flops. ``signoff run signoff/voq_slice_eco1.toml --only size,placement,frozen,goals`` then read the
new goals: ``eco_flops`` 12 of at most 12, and ``eco_net_cells`` 81, which is recorded with no bound
because the frozen check does not tell repair buffers from logic (SIGNOFF PARTIAL, 4 groups passed).
