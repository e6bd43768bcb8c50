The 1000 MHz grade
==================

The grade ``g1000`` is the function of revision ``eco2`` (ECO 1's walk priority and ECO 2's flush
hold) implemented anew from its RTL at a 1.0 ns clock, for the same site in the chip as the 900 MHz
part. Its configurations are ``voq_slice_g1000`` and ``voq_top_g1000``, each with the limits of the
same name, and it builds under ``build/g1000``. Both grades share the slice's RTL, which release 2.2
repairs, so every layout of both was built anew then (see Same site and the 900 MHz layouts).

Every figure below names the run that made it. Runs G1 to G11 are the grade's trial and closure for
release 2.0, and G12 to G27 its later runs, of which G17 is release 2.1's layouts, G23 the
layouts of the flow from commit 7d1de82 on (recorded by R10r, section G23 below) and G27 release
2.2's (recorded by R11r, section G24 to G27 below). The run records
list them (Runs), and the records of releases 2.0 and 2.1 hold excerpts of their reports. Sections
that give G17's figures say so.

How the grade is built
----------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Part
     - Where and how
   * - RTL
     - ``make g1000-rtl``: a copy of ``rtl/`` under ``build/g1000/rtl`` with ECO 1's patch, ECO 2's
       patch and then the grade's own, ``grade/g1000.patch``. No parameter carries a change of the
       grade, since a hardened slice stands in the top's design with no parameter override.
   * - Testbench
     - ``make g1000-tb``: eco2's patched copy, the locked bench with both ECO bench patches, run at
       the grade's period (``+period_ns=1.0``, from the designs' clock).
   * - Constraints
     - ``constraints/voq_slice_g1000.sdc`` and ``constraints/voq_top_g1000.sdc`` set the 1000 ps
       period and read the 900 MHz files beside them, which leave their budgets on ``clk`` to the
       grade's file when it sets ``grade_budgets``. The register ring, scan ports, uncertainty,
       derates, resets and crossings are the 900 MHz files' own lines.
   * - Flow settings
     - ``flow/voq_slice_g1000/config.mk`` and ``flow/voq_top_g1000/config.mk`` take the 900 MHz
       settings and change the outline (pinned), the ECO headroom (none), both levels' hold margins
       and, at the top, the port budget guard (Port budgets).
   * - Synthesis
     - The grade builds for speed (``G1000_SYNTH_GOAL`` in ``tools/tools.mk``, run G4 against G4b).
   * - Targets
     - ``make g1000-TARGET`` makes any target of the 900 MHz part for the grade (``flow/g1000.mk``),
       for instance ``g1000-layout``, ``g1000-flat-timing`` or ``g1000-check-port-budgets``.

The grade's RTL change
----------------------

``grade/g1000.patch`` changes the credit tracker alone. Its search for the lowest queue with a
pending credit time was a loop that synthesis built as a priority chain over the 128 pending bits,
and that chain fed both the QB write address and the clearing of the pending bits. The grade finds
the lowest pending queue with a prefix OR (seven levels of two-input ORs), takes the one pending bit
that no lower one covers, and forms its number as an OR over the queues that have each bit. The
clear of a pending bit reads that one-hot bit directly. With no queue pending the number is 0, as
before, and the write and every register take the same values in every cycle as eco2's.

The report that called for it is G1's: the slice's sign-off timing at SS failed by 34.0 ps from
``u_credit.pending[126]`` to ``u_qb.u_macro/waddr_in[1]``, through 23 gates of the chain, and 26
endpoints failed. G1 to G3 were, however, built with the 900 MHz slice's flow settings after
synthesis (see the trial below), so the change was measured again on the grade's own settings,
against the same code without it (G4c, timed at SS in the functional mode by a script of ours outside the flow):

=========================================  ===========  ===========
Figure                                     Without      With (G4)
=========================================  ===========  ===========
QB write address, worst slack              +71.7 ps     +76.8 ps
Pending bit to pending bit, worst slack    +84.9 ps     +205.6 ps
Least period of the slice's timing view    951.1 ps     937.7 ps
=========================================  ===========  ===========

``make g1000-trace-compare`` runs the sustained workload on eco2's RTL of release 1.2 (commit
4baba00, with its own patches) and on the grade's RTL, both at a 1.0 ns ``clk``, with the grade's
testbench: 15,215 cycles identical at every port. The sign-off's bench, coverage, mutant and
equivalence checks run on the grade's RTL (Sign-off below).

Trial
-----

The first synthesis of eco2's RTL at 1.0 ns (G1, default goal) gave the slice 12,645 cells (2,739
of them flops) and the top 7,171 cells of its own. The synthesis of G11, which R7r signed off, gave 13,081 and 7,551
(13,144 in G8 to G10), and that of G17, on the slice budgets of release 2.1, gives 13,015 and
7,551 (R8r).

==========  ==========================================================  =================================================
Run         Change                                                      Result
==========  ==========================================================  =================================================
G1          eco2's RTL at 1.0 ns to GDS                                 slice setup -34.0 ps at SS (credit tracker to
                                                                        QB), hold +10.2 ps
G2          ``grade/g1000.patch``                                       slice +10.2 / +14.2 ps; the top's check of the
                                                                        slice's least period failed by 0.5 ps
G3          synthesis for speed                                         slice +4.2 ps (``deq_valid``), least period
                                                                        970.2 ps
G4          the grade's own flow settings (the fix below)               slice +38.5 / +12.4 ps, top +91.9 / +6.5 ps,
                                                                        flat +62.3 / +1.4 ps; overflow 41 and 489
G4b         G4 with the default synthesis goal                          worst +20.0 ps against G4's +40.1 ps in the
                                                                        flow's timing; overflow 106 against 41
G4c         G4 without ``grade/g1000.patch``                            see The grade's RTL change
G5          slice budgets from G4's top sides                           6 groups under 40 ps of margin
G6          those six raised                                            ``desc_data`` over by 10.4 ps, 5 under 40 ps
G7          the most of G4 to G6 for each group                         every group keeps 40 ps; slice setup -2.9 ps
                                                                        (``slice_id`` to ``desc_data``)
G8          ``slice_id`` a group of its own                             slice +14.4 / +14.0 ps, top +116.1 / +11.9 ps,
                                                                        flat +17.7 / +11.7 ps; overflow 95 and 100
G9          the top takes release 1.2's pins (``TOP_PIN_REFERENCE``)    top +137.4 / +11.8 ps; ``desc_ready`` keeps
                                                                        34.1 ps; overflow 95 and 126
G10         ``desc_ready`` raised to 430 ps by the rule                 slice +7.5 / +11.1 ps, top +134.2 / +13.2 ps,
                                                                        flat +15.5 / +10.1 ps; 795 hold buffers;
                                                                        overflow 56 and 448
G11         the slice's hold repair at 12 ps                            slice +7.7 / +10.1 ps, top +114.0 / +11.7 ps;
                                                                        354 hold buffers; overflow 169 and 407
R7r         sign-off ``--record`` of G11 at both levels                 SIGNOFF PASS at both levels; figures as G11,
                                                                        flat +13.0 / +11.5 ps
G12, G13    soft blockage over the slice's bank gaps (after R7r)        see Hold, hold buffers and routing
G14         every budget by the rule from G11's top alone               7 groups under 40 ps of margin, least 15.3 ps
G15         the top's port budget guard                                 every group 72.8 ps or more; slice +68.6 /
                                                                        +9.6 ps, top +143.0 / +8.8 ps
G16         the slice's hold repair at 13 ps                            slice +74.3 / +10.9 ps, top +121.8 / +10.5
                                                                        ps; the top's ``rst_n`` unbuffered
G17         the top's port buffers kept from the guarded repair         top +122.0 / +10.9 ps; every group 80.8 ps
                                                                        or more; overflow 500 and 131
G18, G19    soft blockage over both bank gaps, and over the west one    slice overflow 1,137 and 376; not kept
R8r         sign-off ``--record`` of G17 at both levels                 SIGNOFF PASS at both levels; figures as G17,
                                                                        flat +78.0 / +10.4 ps
G20         the pending-flush list held in a region south of QA         slice overflow 36; slice clock skew and slew
            (after release 2.1)                                         fail, flat hold -0.6 ps; not kept
G21         G20's region for global placement alone                     overflow 37 and 242; slice clocks pass, top
                                                                        hold +1.1 ps, ``desc_valid`` keeps 35.1 ps;
                                                                        not kept
G22         G21 with the top's hold repaired again on its routes        top +80.8 / +14.5 ps, flat hold +12.9 ps;
                                                                        ``desc_valid`` keeps 35.0 ps; not kept
G23         G22 with setup repaired under the guard on the routed top   overflow 37 and 242; top +79.7 / +14.1 ps,
                                                                        every group 63.7 ps or more; kept
R10r        sign-off ``--record`` of G23 at both levels                 SIGNOFF PASS at both levels; slice +62.9 /
                                                                        +11.8 ps, flat +62.0 / +12.9 ps
G24         G23's flow on the repaired slice of release 2.2             the top's model reads ``scan_en`` 28.5 ps short
                                                                        of flat timing in the flow's mode; not kept
G25         the scan enable's tree kept from every repair after         45.5 ps short; not kept
            placement
G26         G25 with the tree's nets kept too                           12.8 ps short, the flow's hold -10.6 ps at
                                                                        ``scan_en``; not kept
G27         G23's flow with a branch of its own to the ring node's      the model check passes; overflow 54 and 153;
            scan enables after the routed repair                        top +103.2 / +14.1 ps; kept
R11r        sign-off ``--record`` of G27 at both levels                 see G24 to G27 below
==========  ==========================================================  =================================================

Figures are setup at SS and hold at FF from the sign-off's timing check (``signoff run --only
timing``) unless named otherwise, and overflow is the global router's last figure before repair at
the slice and the top. G4b and G4c were built in scratch folders of their own and timed by a script
of ours outside the flow, not by the sign-off.

Runs G1 to G3 were not what they were meant to be. The flow's make rules named the 900 MHz settings
files for the stock flow, so after synthesis the grade's slice was sized from its netlist instead of
pinned (85.104 x 84.78 um), the clock tree step repaired against the 900 MHz constraints with the
ECO headroom, and the top kept its 900 MHz hold margin. ``make check-same-site`` found the outline
moved on G3. From G4 on, the rules pass the level's settings file (``SLICE_CONFIG``,
``TOP_CONFIG``), and the 900 MHz part builds as before (Same site and the 900 MHz layouts).

The same-site check found G1 to G8's tops with their pins placed anew; from G9 the top takes
release 1.2's pins from its routed DEF, and the check passes (G10). The placed slice of G8 reads
+30.6 ps and the placed top +11.1 ps at SS with ideal clocks (``make g1000-check-slice``,
``g1000-check-top``), within 50 ps of the period at both levels.

The trial did not keep the planned order in full:

- G1 went to GDS on eco2's RTL before any change, so the first detailed route came before placed
  timing was read, and G1 to G3 ran on the 900 MHz settings after synthesis (above).
- Flat timing of the hierarchy was not read at placement. The first flat figure is the routed
  hierarchy's, +17.7 ps in G8.
- ``make walk-loop`` times the loop on routed slices only. The placed slice's loop was not timed
  apart; its paths are among those of the placed slice's check above.

Walk loop
---------

ECO 1's walk priority puts seven gate levels behind the walker's chunk select, where ``base`` has
two. ``make walk-loop`` now times the loop on the ``base`` and ``eco2`` slices of the 900 MHz part
and on the grade's slice, at SS from the routed database and its extracted parasitics, and fails
where the grade keeps less than 30 ps on any of its paths.

==============================  ===========  ===========  ==============
Path                            ``base``     ``eco2``     ``g1000``
==============================  ===========  ===========  ==============
Read data to read address       +463.0 ps    +91.7 ps     +228.4 ps
Read data to read enable        +255.5 ps    +147.3 ps    +178.1 ps
Read data to read clock gate    +369.4 ps    +395.6 ps    +346.6 ps
==============================  ===========  ===========  ==============

``base`` and ``eco2`` are the 900 MHz slices of R7r's build (equal to R5r's), ``g1000`` is G17's,
which R8r signed off (G11, released in 2.0, read +179.8, +167.8 and +255.4 ps; G8 +174.7, +156.4
and +310.9 ps). The loop stays one cycle and keeps 178.1 ps at 1.0 ns.

Port budgets
------------

The slice's budgets of the grade are its own: ``constraints/voq_slice_g1000.sdc`` and
``signoff/voq_slice_g1000_budgets.toml``, which ``check-port-budgets`` requires to agree. Each is the
top side of its group plus 60 ps, rounded up to 10 ps, as at 900 MHz, and since release 2.1 every
figure comes from one routed top of the grade, G11's, which release 2.0 signed off. ``slice_id``
keeps a group of its own at 210 ps, since the top ties it to each slice's number and takes no time
on it (G8, below), and ``check-port-budgets`` lists a group whose every pin the top holds constant
as not judged (a group that matches no measured pin at all still fails it).

How release 2.0 set them
~~~~~~~~~~~~~~~~~~~~~~~~

The first set came from R5r's routed 900 MHz top and ran G4. G5 set every group anew from G4's
grade top, lower or higher. Each rebuild of the top on a slice with new budgets moved groups again,
by up to 127 ps (``reg_rdata``) over G4 to G6, as it moves them at 900 MHz (the project's pending row
``port-budget-spread``). G7 took for each group the most top side of G4, G5 and G6, plus 60 ps.
That left the ``slice_id`` to ``desc_data`` feedthrough (an input buffer, a gate and an output
buffer, 63 ps) 2.9 ps short at 260 + 650 ps, and G8 gave ``slice_id`` its group of its own at G4's
figure of its old group. G9's top, with release 1.2's pins, left ``desc_ready`` 34.1 ps, and G10
raised its budget to 430 ps by the rule. On G11's hierarchy every group kept at least 40 ps; the
least was ``desc_valid``, 47.2 ps (top side 602.8 ps of 650). Release 2.0's budgets thus took the
most of three tops, not the last top alone, and run G12, after the release, showed why: its top,
rebuilt on a slice with a new placement and the same budgets, took the top side of ``link_ready``
and ``deq_ready`` from 604.0 to 649.9 ps on ``u_slice_3``, through six repair buffers in LVT where
G11's had two, and left the group 20.1 ps of its 670 ps budget.

The cause, and the guard
~~~~~~~~~~~~~~~~~~~~~~~~

Run G14 set every group by the rule from G11's top alone: 17 groups fell by 20 to 110 ps, giving
the slice more of the period, ``desc_valid`` rose by 20 ps, and ``link_ready`` with ``deq_ready``
stayed at 670 ps. The top rebuilt on
that slice left 7 groups under 40 ps: ``reg_rdata`` 15.3 ps (its top side grew by 47.0 ps, to
464.7 ps of 480), ``ret_valid`` and ``ret_chunk`` 15.8 ps, ``ret_ready`` 25.6 ps,
``init_done`` 26.3 ps, ``credit_valid`` and ``credit_queue`` 30.7 ps, ``reg_ack`` 36.2 ps and
``scan_out`` 37.7 ps. The paths show the cause. On G11's top the ready of return buffer 4 reached
``u_slice_4/ret_ready`` through one inverter; on G14's the repair had put two buffers between them
(+49.6 ps at the pin). The pin's full path has over 400 ps to spare, since the slice takes its
input with time in hand, and the top's repair, which judges each path by its slack alone, rebuffers
such a net to speed its other loads. Nothing in the top's timing asks it to keep its side of a slice
pin inside the slice's budget, so its side moves whenever the slice's views change.

Since G15 the grade's top carries that budget into its repair: the port budget guard
(``flow/scripts/top_port_guard.tcl``, on in the grade's top settings by ``PORT_GUARD_TCL``).
Before the repair after the tree and before global routing, it gives every slice pin's setup arc at
the slow corner the time that the pin's budget leaves the slice, plus 50 ps: an input's setup check
and an output's clock-to-output delay, both counted from the slice's clock pin with the slice's
mean register clock arrival from its slow view. The guard's setup slack at a pin is then the budget,
less 50 ps, less the top's side; since the slice meets its budgets, each annotated figure is the
view's own or more, and the top meets the real paths wherever it meets these. Hold arcs and the
fast corner keep the view's figures, and the annotations live only in the flow's own timing run:
sign-off, flat timing and the views read the slice as it is. The 50 ps are the 40 that the check
asks for and 10 for the difference between the flow's parasitics and extraction. On G11's routed
top the guard's slack, read from placement parasitics with a margin of 0, lay within 6 ps of the
check's margin at two pins and 34 to 37 ps from it at two others, in both directions.

Under the guard the top's repair after the tree took 761 buffers out of paths that it sped up (G15),
and in G16 one of them was the input buffer of ``rst_n``, which the sign-off's electrical check then
failed (``port_buffers``). Since G17 the guard also keeps the buffers between the top's ports and its
logic from the repair (1,358 after the tree, 222 more at global routing).

======================================  ==========  ==========  ==========  ==========
Figure                                  G14         G15         G16         G17
======================================  ==========  ==========  ==========  ==========
Guard                                   none        on          on          on, port
                                                                            buffers kept
Slice's hold repair (ps)                12          12          13          13
Groups under 40 ps                      7           0           0           0
Least group margin (ps)                 15.3        72.8        n/a         80.8
Flat setup / hold, functional (ps)      +92.2 /     +92.2 /     n/a         +78.0 /
                                        +12.0       +10.4                   +10.4
Slice setup / hold, sign-off (ps)       n/a         +68.6 /     +74.3 /     as G16
                                                    +9.6        +10.9
Top setup / hold, sign-off (ps)         n/a         +143.0 /    +121.8 /    +122.0 /
                                                    +8.8        +10.5       +10.9
======================================  ==========  ==========  ==========  ==========

Figures of the sign-off are its timing check (``--only timing``; for G16's top also ``electrical``,
which failed), the rest the own checks named above; n/a marks a figure not read in that run. G15's
slice held 9.6 ps at FF, on an input path from ``time_now`` (at the top, that group arrives at least
13.4 ps after the slice's reference at FF), and its top 8.8 ps, from ``credit_data[7]`` through a repair buffer to the credit
fan-out's register; G16 raised the slice's hold repair to 13 ps, and its top, rebuilt on that slice,
held 10.5 ps. G17 is G16 with the port buffers kept; its slice is G16's. The record run R8r signed
off G17 at both levels (Sign-off below), and G17's hierarchy keeps every group by 80.8 ps or more
(``ret_valid`` and ``ret_chunk``, top side 249.2 ps of 330), with ``make g1000-check-port-budgets``.

Floorplan
---------

The grade takes release 1.2's site: ``SLICE_OUTLINE`` pins the slice at 84.672 x 84.24 um, so the
top's outline (396.144 x 198.45 um), pins and slice places follow as at 900 MHz. Inside the slice
the grade keeps the 900 MHz plan of macros, grid and placement; the derivation is in the physical
design notes (The 1000 MHz grade). The placed slice of G17 fills 53.65% of its outline (cells 2,141.7
um2, macros 1,685.4 um2) against the grade's ceiling of 58% (``g1000-check-targets-slice``; 54.01%
in G11, 53.84% in G8).

Same site and the 900 MHz layouts
---------------------------------

``make check-same-site`` compares the grade's top abstract with release 1.2's (the ``eco2``
hand-off): the outline, every signal pin's name, direction, layer and rectangles, and both supply
pins with their rectangles; then the slice's outline, the die area and the eight slices' places and
orientations in the routed DEFs. On G11 and G17 all pass: 1,529 signal pins, 2 supply pins, 8 slices.
``make check-same-site-faults`` sees it fail on a copy with ``link_valid`` moved by one pin pitch,
with ``u_slice_5`` moved by one site, and with the abstract cut short.

The grade changed files that both grades read: the 900 MHz constraints read their period and budgets from
variables that only a grade sets, the flow's rules name the level's settings and constraints by
variable, the outline script takes ``SLICE_OUTLINE``, and synthesis takes a goal. A fresh clone of
the grade's commit built the six 900 MHz configurations with final DEFs and netlists equal to R5r's
byte for byte, and ``make check-layout-checksums`` checks them against ``runs/layout_checksums_900.txt``,
written from R5r's build by ``make layout-checksums``. The six configurations were signed off again
with ``--record`` on those layouts (run R6r), and their rows of ``runs/signoff.csv`` came out
unchanged. Release 2.1 changes three more shared files (the hook after the tree, the hook before
global routing and the flow's rules), each so that only a level whose settings name the guard
uses it; the six 900 MHz configurations rebuilt after it passed ``make check-layout-checksums``.
Release 2.2 repairs the slice's RTL, so the six 900 MHz layouts changed with it, and
``runs/layout_checksums_900.txt`` and ``runs/gds_checksums_900.txt`` now hold the sums of the record
run R11r's build. ``make check-same-site`` passes on G27.

Sign-off
--------

The release run R8 (``make signoff`` with the release bars from a clean clone of 0758f1c) gave
SIGNOFF PASS on both configurations of the grade, and on the six of the 900 MHz part, with every own
check passing, in 153 minutes; the grade's layouts equal R8r's. Release 2.1 is commit 0758f1c. Run
R8r signed off both configurations of the grade with ``--record`` on G17's
layouts (the record of release 2.1):

- ``voq_slice_g1000``: SIGNOFF PASS, 28 checks passed. Setup +74.3 ps at SS (``link_valid`` to the
  request buffer's link clock gate), hold +10.9 ps at FF (``time_now[10]`` to ``now[10]``), power
  16.52 mW on the sustained workload at 1000 MHz, static drop 0.278%, coverage 99.6% of lines and
  98.8% of branches, mutants 90% and 95% of the control group (three survivors of eco2's draw and
  one new in the flush list, which the own check ``make credit-walk-status`` catches; the
  verification notes, Mutants).
- ``voq_top_g1000``: SIGNOFF PASS, 29 checks passed. Setup +122.0 ps at SS (``deq_req_valid`` to
  the dequeue steer's ready register), hold +10.9 ps at FF (``cell_in[122]`` to the west cell bus
  stage), power 147.44 mW, static drop 0.565%, coverage 99.4% and 98.3%, mutants 96.7% and 95%.

On G17 the own checks of the grade pass (the record of release 2.1, Own checks on G17): flat timing
of the hierarchy keeps +78.0 ps setup at SS and +10.4 ps hold at FF in the functional mode, and
+7,861.5 ps and +10.4 ps in the shift mode; every scan chain shifts at both levels; ``make
g1000-check-port-budgets`` passes with every group 80.8 ps or more inside its budget; the routed
slice holds 352 hold buffers; its layouts built with 3 and 8 threads are equal.

Release 2.0 (commit 09416c2, run R7b) signed off G11's layouts: slice +7.7 / +10.1 ps, top +114.0 /
+11.7 ps, flat +13.0 / +11.5 ps, 16.50 and 148.10 mW (record run R7r; the record of release 2.0).
Earlier whole runs of the slice on G8 and G10 passed as well; the top's whole runs on G8 and G10
were stopped before they ended, first when the top's pins were found moved (G8), then when the
slice's hold repair was changed (G10).

Power and the SRAMs' clock energy (``make g1000-sram-clock-energy`` on R8r): the six SRAMs of a
slice draw 1.971 mW (1.193 mW internal) and their 12 clock gates 0.017 mW, of the slice's 16.52 mW;
the eco2 slice of R5r draws 16.15 mW at 900 MHz. The top's own cells draw 15.32 mW of its 147.44.
The slice's 352 hold buffers are counted by ``make g1000-hold-buffers-slice``.

G23: the grade's layouts after release 2.1
------------------------------------------

From commits 4497ab1 and 7d1de82 the grade's flow places the pending-flush list by a region for global placement
alone (the physical design notes, The 1000 MHz grade) and repairs the top's setup under the port
budget guard and then its hold once more on the extraction of its detailed routes
(``flow/scripts/top_route_repair.tcl``), since the repairs on global routes time the clock tree on
estimated wires (runs G20 to G22 below). That repair keeps the scan enable's buffer tree out of its
reach: on the first build it had slowed the tree towards the ring node, and the top's hand-off model
read ``scan_en`` 32 ps short of flat timing in the flow's mode. Record run R10r signed off both configurations on G23's
layouts (the run record "Grade slice: the pending-flush list in a region"):

======================================  ================  ================
Figure                                  G17 (R8r)         G23 (R10r)
======================================  ================  ================
Overflow before repair, slice and top   500, 131          37, 242
Slice setup / hold                      +74.3 / +10.9     +62.9 / +11.8
Top setup / hold                        +122.0 / +10.9    +79.7 / +14.1
Flat setup / hold, functional           +78.0 / +10.4     +62.0 / +12.9
Least port budget margin                80.8              63.7 (``desc_valid``)
Hold buffers, routed slice              352               585
Walk loop (read enable)                 +178.1            +157.8
Power, slice and top (mW)               16.52, 147.44     16.53, 147.90
Static drop, slice and top              0.278%, 0.565%    0.231%, 0.548%
======================================  ================  ================

Every own check of the grade passed on G23. The slice's overflow is under the 150 aimed at, and the
top's is over it, with 193 of its 199 congested gcells between slices in the spine along the slices'
pin groups, at most 3 tracks over in any one (``runs/voq_top_g1000_congestion.png``). G23 was not
built by a release run; release 2.2's run R11 built its flow with the stage of G27 below.

G24 to G27: the grade on the repaired slice
-------------------------------------------

Release 2.2 repairs two list defects in the slice's RTL, which every revision and the grade share:
the scanner takes a queue's pending-credit bit in its QB read cycle, and links of a queue wait from
its flush's selection until the walker has read the snapshot count. The grade's slice gains the
scanner's two flops and builds with G23's flow. Its top, rebuilt with G23's flow on it (G24),
failed the model-against-flat check of ``make check-handoff`` in the flow's mode: ``scan_en``'s
worst setup path ran into the ring node's scan flops under the crossing's max delay from ``clk`` to
``ring_clk``, which counts no clock latency and which the top's timing model cannot hold, through a
tree that the repairs had led 89 um north and back in nine buffers. The model read it 28.5 ps short
of flat timing at SS. Keeping the tree's cells from every repair after placement (G25) made it
45.5 ps, because the repairs then buffered the tree's nets, and keeping the nets too (G26) made it
12.8 ps and left the flow's own hold at -10.6 ps on ``scan_en``. G27 keeps G23's flow and, after
the repair on the routed top, drives the 70 scan enables of the ``ring_clk`` flops from the port's
input buffer through one new buffer at their centroid, removes the two tree buffers left without
loads, and routes the changed nets again (``flow/scripts/top_route_repair.tcl``). The check then
passes in every mode and corner.

======================================  ================  ================
Figure                                  G23 (R10r)        G27 (R11r)
======================================  ================  ================
Overflow before repair, slice and top   37, 242           54, 153
Slice setup / hold                      +62.9 / +11.8     +67.4 / +12.0
Top setup / hold                        +79.7 / +14.1     +103.2 / +14.1
Flat setup / hold, functional           +62.0 / +12.9     +65.8 / +12.6
Least port budget margin                63.7              63.6 (``credit_valid``)
Hold buffers, routed slice              585               373
Walk loop (read enable)                 +157.8            +148.1
Power, slice (mW)                       16.53             16.55
Static drop, slice                      0.231%            0.186%
======================================  ================  ================

The slice's overflow is under the 150 aimed at, and the top's is 3 tracks over it, with 107 of its
115 congested gcells between slices, at most 4 tracks over in any one
(``runs/voq_top_g1000_congestion.png``). Flat timing and port budgets are those of the own checks
on G27's build (``make g1000-flat-timing``, ``make g1000-check-port-budgets``), and the walk loop
that of ``make g1000-walk-loop``. The release run R11 of release 2.2 (``make signoff`` from a clean clone of
3c79647) built G27 again with final DEFs and netlists equal to R11r's and gave SIGNOFF PASS on both
of the grade's configurations under the release bars, with every own check passing.

Hold, hold buffers and routing
------------------------------

The top's hold repair aims at 15 ps in the grade (5 ps at 900 MHz, where the top read +3.6 ps). G17's
top reads +10.9 ps at FF in its sign-off timing, and the slice +10.9 ps. The slice's hold repair aims
at 13 ps: at 15 ps G10's routed slice held 795 hold buffers (455 of them at scan inputs), over the 700
aimed at; at 12 ps G11's held 354 and G15's slice, on release 2.1's budgets, read 9.6 ps of hold;
at 13 ps G17's holds 352 (``make g1000-hold-buffers-slice``).

Global routing overflows before repair on 500 tracks in G17's slice and 131 in its top (169 and 407
in G11, which release 2.0 signed off; G8 read 95 and 100, G10 56 and 448). The top is under the 150
aimed at; the slice is over it. Every overflowing edge at both levels has free tracks, and both
levels then route with no violation. ``make g1000-congestion-map`` draws both levels' maps
(``runs/voq_slice_g1000_congestion.png``, ``runs/voq_top_g1000_congestion.png``: macros grey, gcells
over capacity red) and counts where the gcells lie; its output on G17 is in the record of release
2.1. The maps now draw G23's layouts, and G17's slice map is kept as
``runs/voq_slice_g1000_congestion_g17.png``. The causes that G17's maps show:

- Slice (G17): 79 congested gcells (127 tracks) lie between macros, in the 11 um gap between banks
  0 and 1 of the west inner column (x 22.0 to 30.3 um, y 38.5 to 49.5 um), and almost all of the
  other 151 (370 tracks) in the 4.9 um strip between bank 1 and the slice's south edge, under the same column, where the
  tightest gcells (6 tracks over) stand at x 26 to 29 um. Both are ways for an M2 or M4 wire
  between the slice's west half and the walk channel, since the SRAMs block M1 to M4 (the physical
  notes, section Routing), and the overflow is horizontal (M2 248 tracks, M4 246). G11's slice had
  its congestion in the same gap and at its east mouth (73 and 37 of its 112 gcells). The slice's
  figure rose from 169 to 502 tracks when the budgets of release 2.1 gave it more of the period
  (G14), with the same floorplan.
- Top (G17): 104 of the 113 congested gcells (121 of 131 tracks) lie between slices, in the spine.
  G11's top had 301 of its 316 there, in columns over the slices' pin groups on the spine edge, where
  the merge and fan-out trees of the top turn from the spine's length into pin groups of 0.192 um
  pitch on M5 (M2 156 tracks, M4 171, M6 78). The global router ends its extra rounds once no edge
  is short of tracks, after 5 rounds in G11 and 8 in G17, so the figure follows where it stops as
  much as the placement.

Four runs after R7r tried the slice's cause with soft placement blockages. G12 and G13, on G11's
budgets, are in the table below (slacks and margins in ps, sign-off timing by ``--only timing``).
G12 keeps cells out of each bank pair's gap with a soft placement blockage over it, created after
the macros are placed, which repair buffers alone may enter. G13 is G12 with the budget of
``link_ready`` and ``deq_ready`` raised by the rule from G12's top (710 ps). In both, the
slice's overflow fell under 150 tracks on G11's budgets.

==================================  ================  ================  ================
Figure                              G11 (R7r)         G12               G13
==================================  ================  ================  ================
Overflow before repair, slice       169               49                138
Overflow before repair, top         407               103               386
Global router's rounds, top         5                 10                5
Slice setup / hold                  +7.7 / +10.1      +12.2 / +11.8     +6.4 / +9.7
Top setup / hold                    +114.0 / +11.7    +98.9 / +10.5     +110.7 / +10.8
Flat setup / hold (functional)      +13.0 / +11.5     not run           +23.7 / +11.0
Hold buffers, routed slice          354               416               399
Walk loop, read enable              +167.8            not run           +94.3
Least port budget margin            47.2              20.1              58.5
==================================  ================  ================  ================

The top's figure before repair is the global router's count where it ends its extra rounds, and it
ended after 5 rounds in G11 and G13 and after 10 in G12, each time with every overflowing edge
keeping free tracks. Its congestion lies over the slices' pin groups on the spine in G11 (the map),
and G12's lower figure comes from the longer search rather than from a change at the top. Neither
run met every aim that G11 meets: G12 left ``link_ready`` 20.1 ps of budget, and G13 left the
slice 9.7 ps of hold at FF, under the 10 ps aimed at. G11's layouts, which release 2.0 signed off,
therefore stood, and the blockage was not kept in the flow. The figures of G12 and G13 come from
the sign-off's timing check and the own checks named in the table, run on their builds, which were
not kept.

G18 and G19 tried the same on G17, on release 2.1's budgets: a blockage over both columns' gaps
took the slice's overflow from 500 to 1,137 tracks, and one over the west column's gap alone to 376,
with the east column's gap then holding 265 of them (the record of release 2.1). A blockage moves the
congestion from one gap to the other rather than removing it, since the wires between the west half
and the walk channel have no other way; widening the gaps would take the strip under the lower
banks, which G17's map shows congested too. Neither was kept, and G17's plan is release 1.2's.

G20, after release 2.1, went after which cells cross the west column. G17's placement had the
pending-flush list, a third of the slice's cell area, lying across it, with most of the nets in the
gap its own. Held by a group region south of QA and west of the column, the list left the gap and
the strip, and the slice's overflow fell from 500 to 36 tracks (the top's read 137). But the packed
list failed the slice's clock checks (port skew 52.2 ps against 50, clock slew 67.4 ps against 60 at
TT), since the detailed placer keeps every cell outside the region's group out of the box, and so
every leaf buffer of the list's gated clocks stood outside it. The top rebuilt on its views left
``ret_ready`` 27.9 ps of budget, and flat timing missed hold at FF by 0.6 ps. Tries at global route also showed setup moving from +2.3 to +36.3 ps between
placements of the same region, and G17's own plan moving from 500 to 68 or 185 tracks when the lower
banks moved by 48 nm. G20 was not kept (the run record "Grade slice: the pending-flush list in a
region"), and the overflow stayed open.

G21 kept the region for global placement alone and removed it before the first repair. The slice
then had 37 tracks of overflow and passed its clock checks (11.8 ps of port skew, 23.3 ps of slew),
with +62.9 / +11.8 ps in sign-off. The top rebuilt on its views failed three aims that G17 meets:
hold at FF +1.1 ps on the link input path (``link_data[1]`` to the link steering register, with the
input timed from another register nearest the mean clock arrival), 35.1 ps left on ``desc_valid``'s
budget, and 242 tracks of overflow before repair. None of these paths lies in the slice, and the
top's plan is G17's. G21 was not kept either (the same run record). G22 added to the top a hold
repair on the extraction of its detailed routes, since the repair on global routes had judged the
gated clock branches 16 ps early, and the top's hold came to +14.5 ps and flat hold to +12.9 ps. But
``desc_valid`` still kept 35.0 ps of its budget: the top's repair on global routes stopped at the
port budget guard's worst end, ``ret_ready``, which the guard puts some 60 ps above the check's
figure. Timed on G22's routed top, ``ret_ready`` met the guard by 13.1 ps and ``desc_valid``
missed it by 28.3 ps, so G23 also repairs setup under the guard on the routed top, which closed
``desc_valid`` (section G23 above). G23 was kept, with the top's overflow of 242 tracks open.

Open
----

- Routing overflow before repair was 500 tracks in G17's slice (release 2.1), over the 150 aimed
  at. Four blockage runs (G12, G13, G18, G19) moved the congestion, and a region for the
  pending-flush list (G20) removed it but failed the slice's clock checks and flat hold. With the
  region for global placement alone (G21) the slice met every aim, but the top rebuilt on it lost
  its hold margin, one budget group's margin and its overflow aim; repairs on the routed top won
  back the hold margin (G22) and the budget margin (G23). G23's slice overflows on 37 tracks and its
  top on 242, over the 150, with the cause on the top's map (``routing-overflow`` in
  ``signoff/pending``).
- The guard holds each group 50 ps inside its budget in the flow's own timing, which read within 6
  ps of the check at two pins and 34 to 37 ps away at two others on G11's top; the check, not the
  guard, is the judge, and G17 keeps every group by 80.8 ps or more. The 900 MHz top has no guard,
  and its spread stays in the pending row ``port-budget-spread``.
