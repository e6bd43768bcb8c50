Release 2.0: the 1000 MHz grade
===============================

This file holds the runs of release 2.0: the release runs R7b and R7, the record runs of the 900 MHz
configurations (R6r) and of the grade (R7r), the grade's own checks, and the checks of the 900 MHz
layouts and the older releases' lock.

Release run R7b
---------------

Run R7b is ``make signoff`` (the release bars) with ``PNR_THREADS=12 SYNTH_THREADS=12`` from a fresh
clone of commit 09416c2 with the locked files present, with an empty ``build/`` and HOME, in the same
folder as R7. It rebuilt the three 900 MHz revisions and the grade from RTL to GDS, ran the sign-off
command on all eight configurations and every own check, and exited 0 in 123 minutes. Release
2.0 is commit 09416c2.

.. code-block:: text

   SIGNOFF PASS voq_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS voq_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS voq_slice_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS voq_top_eco1: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS voq_slice_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS voq_top_eco2: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS voq_slice_g1000: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS voq_top_g1000: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Each configuration's ``record`` check passed. ``make check-layout-checksums`` passed (the six 900 MHz
layouts equal R5r's), the grade's final DEFs and netlists equal R7r's byte for byte, and ``make
path-excerpts`` wrote ``runs/worst_paths.rst`` equal to the file committed from R7's build.

Release run R7
--------------

Run R7 is ``make signoff`` (the release bars, ``signoff run --release``) with ``PNR_THREADS=12
SYNTH_THREADS=12`` from a fresh clone of commit 7785bd0 with the locked files present, with an empty
``build/`` and HOME. It rebuilt the three 900 MHz revisions and the grade from RTL to GDS, ran the
sign-off command on all eight configurations and then the own checks, and took 152 minutes. All
eight configurations passed, each with its ``record`` check (every figure within 2% of
``runs/signoff.csv``):

.. code-block:: text

   SIGNOFF PASS voq_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS voq_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS voq_slice_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS voq_top_eco1: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS voq_slice_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS voq_top_eco2: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS voq_slice_g1000: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS voq_top_g1000: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every own check passed but one, and ``make signoff`` exited with ``failed: path-excerpts``:

.. code-block:: text

   tclsh scripts/path_excerpts.tcl runs/worst_paths.rst build/signoff base=build/flat eco1=build/eco1/flat \
     eco2=build/eco2/flat g1000=build/g1000/flat
   path_excerpts: cannot read build/eco2/flat/func_slow.txt

The own checks ran in the order of ``OWN_CHECKS``, where ``path-excerpts`` stood before
``eco2-flat-timing`` and ``g1000-flat-timing``, whose reports it reads. The order is a fault of the
Makefile, not of the design: with ``path-excerpts`` moved to the end of the list (commit
0dabf70), ``make path-excerpts`` on R7's build passed and wrote ``runs/worst_paths.rst`` with all
twelve sections. ``make check-layout-checksums`` passed: the six 900 MHz layouts equal R5r's, and
the grade's final DEFs and netlists equal R7r's byte for byte. Release 2.0 was not declared on R7,
since not every own check passed in it; the release run was made again on the fixed commit (R7b).

Record runs
-----------

R6r: the six 900 MHz configurations
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run R6r is ``signoff run signoff/NAME.toml -j 8 --record`` on each of the six 900 MHz
configurations, one after the other, in the working build after the lock gained the grade's limits
(commit a581790). ``make`` had rebuilt the three revisions from RTL to GDS with ``PNR_THREADS=12
SYNTH_THREADS=12``, and their final DEFs and netlists equalled R5r's byte for byte. During the run the
two 900 MHz constraint files took their present form, which reads the period and the budgets from
variables that only a grade sets; before the change, both forms were read on the routed slice and top
in each of the functional, shift and flow modes, and ``write_sdc`` and the worst paths came out the
same. All six passed, and their 93 rows of ``runs/signoff.csv`` came out unchanged.

.. code-block:: text

   SIGNOFF PASS voq_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS voq_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS voq_slice_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS voq_top_eco1: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS voq_slice_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS voq_top_eco2: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

R7r: the grade
~~~~~~~~~~~~~~

Run R7r is ``signoff run signoff/voq_slice_g1000.toml -j 8 --record`` and then the same on
``voq_top_g1000``, on G11's layouts, rebuilt from commit 21e9b9c into an empty build folder with
``PNR_THREADS=12 SYNTH_THREADS=12`` (7 minutes for all three revisions, the grade and the hand-off
views). Both passed, and their 29 rows are in ``runs/signoff.csv``; the slice took 10 minutes and
the top 23.

.. code-block:: text

   figures: bench_flush_cycles=43 bench_dequeue_latency=5 synth_cells=13081 die_area_um2=7132.8 core_area_um2=6772.6 cell_area_um2=2230.1 wire_length_um=1.0654e+05 power_mw=16.501 period_ns=1 setup_slack_ns=0.00769 hold_slack_ns=0.010075 timed_endpoints=12110 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS voq_slice_g1000: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: bench_flush_cycles=43 bench_dequeue_latency=5 synth_cells=7551 die_area_um2=78615 core_area_um2=78615 cell_area_um2=2584.3 wire_length_um=5.5322e+05 power_mw=148.1 period_ns=1 setup_slack_ns=0.114 hold_slack_ns=0.011658 timed_endpoints=12739 exceptions=13 excepted_endpoints=1064 max_delays_ns=15
   SIGNOFF PASS voq_top_g1000: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Lines of the two reports (``signoff run`` output and ``report.json``):

.. code-block:: text

   voq_slice_g1000  coverage lines 99.634 % (at least 90), 545 of 547 covered
   voq_slice_g1000  coverage branches 98.755 % (at least 90), 238 of 241 covered
   voq_slice_g1000  mutants all 90 % (at least 85), 27 of 30 caught (0 others proved equivalent, 1 set aside)
   voq_slice_g1000  mutants control 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
   voq_slice_g1000  ir drop/VDD 0.135 % (at most 1), 0.945 mV at clkbuf_leaf_39_clk (39.042, 82.89)
   voq_top_g1000    coverage lines 99.364 % (at least 90), 937 of 943 covered
   voq_top_g1000    coverage branches 98.329 % (at least 90), 412 of 419 covered
   voq_top_g1000    mutants all 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent, 2 set aside)
   voq_top_g1000    mutants control 95 % (at least 70), 19 of 20 caught (2 others proved equivalent, 1 set aside)
   voq_top_g1000    ir drop/VDD 0.595 % (at most 2), 4.16 mV at rebuffer10457 (12.447, 140.67)
   voq_top_g1000    slack setup/func/SS 0.114 ns (at least 0), deq_req_valid to u_deq_steer.ready$_SDFF_PP0_/D
   voq_top_g1000    slack hold/func/FF 0.011658 ns (at least 0), u_drop_merge.grant[2]$_SDFF_PP0_/QN to u_drop_merge.grant[1]$_SDFF_PP0_/SI
   voq_top_g1000    goals power_mw 148.1 (at most 190)

The slice's four surviving mutants are a walker queue bit, the scanner's pace counter and, in the
control group, a FIFO push, which ``eco2``'s draw left too, and the flush list's marking of the
walked entry, which is new in this draw. The top's two are a bank arbiter's walk bank bit and, in the
control group, the walker's reset value of ``read_valid``. The locked bench got no sharper checks.
The flush list's survivor can change STATUS at the ports, so the own check ``make
credit-walk-status`` was written for it after the release and fails on it (the verification notes,
Mutants); the others change no port.

Earlier whole runs of the grade's slice, on G8 and on G10, gave SIGNOFF PASS with 28 checks passed
as well; their rows were not committed, since the slice changed after them. The top's whole runs on
G8 and G10 were stopped before they ended.

Own checks on G11
~~~~~~~~~~~~~~~~~

Run in the working build of R7r, one target after another:

.. code-block:: text

   g1000-flat-timing     func slow: setup_wns_ps 13.0, hold_wns_ps 20.7; func fast: hold_wns_ps 11.5
                         shift slow: setup_wns_ps 7880.5; shift fast: hold_wns_ps 11.5; TNS 0 in all
   g1000-trace-compare   15215 cycles identical at every port
   g1000-scan-shift-*    SCAN SHIFT PASS at both levels
   g1000-hold-buffers-slice  logged in all 355, in the layout 354; pass
   g1000-check-port-budgets  20 groups, 0 over budget, 0 within it by less than 40 ps, 1 under the
                         early budget (ret_chunk at u_slice_6, -0.8 ps at FF, not judged)
   walk-loop (g1000)     slow func enable: slack 167.8 ps to u_bank3.u_macro/ren_in; aim 30 ps met
   g1000-check-targets-* voq_slice and voq_top meet every target
   check-same-site       PASS; check-same-site-faults fails on each of its three altered copies
   g1000-sram-clock-energy  six SRAMs 1.972 mW (internal 1.193), their 12 clock gates 0.017 mW;
                         the top's own cells 16.091 mW of 148.100

``g1000-check-targets-top`` first failed on G11 on a bare ``export TOP_PIN_REFERENCE`` line of the
grade top's settings, which the check did not parse; the check reads such a line since commit caa9504.

The 900 MHz layouts
-------------------

A fresh clone of commit 56261a8 (the grade's first commit, whose files equal those of b844fa3) built
all three 900 MHz revisions and the grade with ``PNR_THREADS=12 SYNTH_THREADS=12``. The final DEFs and
netlists of the slice, the top and the ``eco1`` and ``eco2`` slices, and both synthesized netlists,
equalled R5r's byte for byte, and the grade's equalled the working build's. ``runs/layout_checksums_900.txt``
is generated by ``make layout-checksums BUILD=<R5r's build>`` (SHA-256 of the six configurations'
final DEFs and netlists; the ``eco1`` and ``eco2`` tops are the base top's), and ``make
check-layout-checksums`` checks a build against it; ``make check-layout-checksums-faults`` sees it
fail on a copy of the list with the first sum altered:

.. code-block:: text

   voq_slice/final/voq_slice.def: FAILED

Lock check of the older releases
--------------------------------

The lock check needs every locked file. On clones of the older releases, ``signoff lock`` before and
after taking the files that the lock gained since from commit a581790 (``git checkout a581790 --
FILES``):

.. code-block:: text

   4baba00 (release 1.2), as it stands:
   fail files: 2 of 11 locked files are missing or changed: signoff/voq_slice_g1000.limits.toml, signoff/voq_top_g1000.limits.toml
   LOCK FAIL
   with signoff/voq_slice_g1000.limits.toml and signoff/voq_top_g1000.limits.toml:
   pass files: 0 of 11 locked files are missing or changed
   LOCK PASS

   007cde8 (release 1.1), as it stands:
   fail files: 3 of 11 locked files are missing or changed: eco/eco2_tb.patch, signoff/voq_slice_g1000.limits.toml, signoff/voq_top_g1000.limits.toml
   LOCK FAIL
   with those two and eco/eco2_tb.patch:
   pass files: 0 of 11 locked files are missing or changed
   LOCK PASS

   fcc9d46 (release 1.0), as it stands:
   fail files: 5 of 11 locked files are missing or changed: eco/eco2_tb.patch, signoff/voq_slice.limits.toml, signoff/voq_slice_g1000.limits.toml, signoff/voq_top.limits.toml, signoff/voq_top_g1000.limits.toml
   LOCK FAIL
   with those three and eco/eco1_tb.patch:
   fail files: 2 of 11 locked files are missing or changed: signoff/voq_slice.limits.toml, signoff/voq_top.limits.toml
   LOCK FAIL

Release 1.0's own limits differ from the present ones (the power goal was set after it), so its lock
check fails on those two files whatever is added; none of its configurations reads the added files.

After the release
-----------------

R7o: own checks of G11 rebuilt
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run R7o rebuilt the grade with ``make g1000-layout`` from the settings of release 2.0 (after G12 and
G13 below) in the working build; the final DEFs, netlists and synthesized netlist of both levels
equal R7r's byte for byte, and ``make check-layout-checksums`` passed on the 900 MHz layouts. These
own checks then ran one after another and passed. The figures that the README gives for SLVT, spare
cells and the hand-off come from here.

.. code-block:: text

   check-targets-slice      pass utilization 52.51% (cells 2060.3 um2, macros 1685.4 um2) 53% +- 0.61  (900 MHz, R5r's layout)
   g1000-check-targets-slice  pass utilization 54.01% (cells 2166.9 um2, macros 1685.4 um2) at most 58%
   g1000-slvt-share-slice   slvt_share 12.61% (1904 of 15101 cells), limit 32%
   g1000-slvt-share-top     slvt_share 0.43% (69 of 15982 cells), limit 32%
   slvt-share-slice         slvt_share 7.37% (1014 of 13761 cells), limit 32%      (900 MHz, R5r's layout)
   slvt-share-top           slvt_share 0.55% (87 of 15880 cells), limit 32%       (900 MHz, R5r's layout)
   g1000-spare-cells        base: 137 spares with their ties, 0 used, islands 0 1 2 3 4 5
                            base: 2751 flops, 12 of them spares
   g1000-spare-cells-top    base: 151 spares with their ties, 0 used, islands 0 1 2 3 4 5 6 7
                            base: 2352 flops, 16 of them spares
   g1000-check-port-budgets port budgets: 20 groups, 0 over budget, 0 within it by less than 40 ps, 1 under the early budget
   g1000-flat-timing        func slow: slices 8 setup_wns_ps 13.0 setup_tns_ps 0.0 hold_wns_ps 20.7 hold_tns_ps 0.0
                            func fast: slices 8 setup_wns_ps 270.2 setup_tns_ps 0.0 hold_wns_ps 11.5 hold_tns_ps 0.0
                            shift slow: slices 8 setup_wns_ps 7880.5 setup_tns_ps 0.0 hold_wns_ps 20.7 hold_tns_ps 0.0
                            shift fast: slices 8 setup_wns_ps 8106.2 setup_tns_ps 0.0 hold_wns_ps 11.5 hold_tns_ps 0.0
   g1000-walk-loop-one      walk_loop slow func enable: slack 167.8 ps to u_bank3.u_macro/ren_in
                            walk_loop: every path keeps at least 30 ps

The model-against-flat check of the grade's hand-off views (``make handoff-g1000
check-handoff-g1000``) compares the top's timing model with flat timing of the routed hierarchy at
every port, in each corner and mode, and passed:

.. code-block:: text

   check_lef_pins: 1531 pins (1529 signal), M7 straps VDD 73, VSS 73, obstructions on M1 to M7, shapes reach 23 nm outside the outline
   check_lef_outline: voq_top, 396.144 x 198.45 um, 4991 shapes, 13 outside the outline, 5 rows listed for it
   compare_port_timing: slow func PASS within 8 ps
   compare_port_timing: slow shift PASS, optimistic within 8 ps, pessimistic within none
   compare_port_timing: slow flow PASS within 8 ps
   compare_port_timing: fast func PASS within 8 ps
   compare_port_timing: fast shift PASS, optimistic within 8 ps, pessimistic within none
   compare_port_timing: fast flow PASS within 8 ps
   compare_port_timing: typical func PASS within 8 ps
   compare_port_timing: typical shift PASS, optimistic within 8 ps, pessimistic within none
   compare_port_timing: typical flow PASS within 8 ps

In the shift mode the model is pessimistic by up to 57.8 ps on some outputs (``ring_in_ready``
clock to output, typical), which the check allows on that side only, as at 900 MHz.

``make check-same-site-faults`` on the same build, the lines that each altered copy must give:

.. code-block:: text

   MISS top signal pins: link_valid moved from M4 (0 43.344 0.084 43.368) to M4 (0 43.056 0.084 43.08)
   check_same_site: FAIL (1 difference)
   MISS slice places: u_slice_5 moved from FIXED (108.432 0) FS to FIXED (108.486 0) FS
   check_same_site: FAIL (1 difference)
   check_same_site: FAIL (cannot read .../faults/cut.lef: it ends inside MACRO voq_top)

CI8: continuous integration on aef7fb1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run CI8 is ``.ci/run`` on a fresh clone of aef7fb1, which adds ``check-targets-faults`` and the
credit-walk checks to ``make ci``, with an empty HOME and the locked files present. It exited 0 in
1,083 s. Its lines for the new checks:

.. code-block:: text

   CREDIT WALK STATUS PASS: STATUS 0x0003 after credits to walked queue 9 and waiting queue 5, 8 chunks returned once in order, one flush
   CREDIT WALK STATUS FAIL: STATUS 0x0001 after credits to walked queue 9 and waiting queue 5, expected 0x0003 (one walking entry)
   walk_unmarked: fails as it should

G12 and G13: a blockage over the bank gaps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

G12 placed the grade's slice with a soft placement blockage over each bank pair's gap, created after
the macros, and rebuilt both levels; G13 added the budget of ``link_ready`` and ``deq_ready`` from
G12's top (710 ps). Both were timed by ``signoff run ... --only timing`` and the grade's own checks.
Neither was kept (the grade's engineering notes, Hold, hold buffers and routing), and release 2.0's
settings rebuilt G11 exactly (R7o).

.. code-block:: text

   G12 global routing  slice: Overflow: 49 tracks on 45 gcell edges, 0 edges short of tracks.
                       top:   Overflow: 103 tracks on 102 gcell edges, 0 edges short of tracks. (10 extra rounds)
   G12 voq_slice_g1000 figures: setup_slack_ns=0.012213 hold_slack_ns=0.011845
   G12 voq_top_g1000   figures: setup_slack_ns=0.098872 hold_slack_ns=0.010524
   G12 port budgets    THIN ``link_ready``, ``deq_ready``: top side 649.9 ps at u_slice_3/link_ready slow keeps 20.1 ps of budget 670 ps, less than 40 ps
                       port budgets: 20 groups, 0 over budget, 1 within it by less than 40 ps, 1 under the early budget
   G12 hold buffers    hold_buffers 416 in .../voq_slice.def, limit 700
   G13 global routing  slice: Overflow: 138 tracks on 126 gcell edges, 0 edges short of tracks.
                       top:   Overflow: 386 tracks on 370 gcell edges, 0 edges short of tracks. (5 extra rounds)
   G13 voq_slice_g1000 figures: setup_slack_ns=0.006398 hold_slack_ns=0.009653
                       hold/func/FF 0.009653 ns (at least 0), credit_valid to u_credit.event_valid$_SDFF_PP0_/D
   G13 voq_top_g1000   figures: setup_slack_ns=0.11071 hold_slack_ns=0.010802
   G13 port budgets    port budgets: 20 groups, 0 over budget, 0 within it by less than 40 ps, 0 under the early budget
   G13 flat timing     func slow: setup_wns_ps 23.7, func fast: hold_wns_ps 11.0; TNS 0
   G13 walk loop       walk_loop slow func enable: slack 94.3 ps to u_bank3.u_macro/ren_in
   G13 hold buffers    hold_buffers 399 in .../voq_slice.def, limit 700

G12's flat timing and walk loop were not run, since its budget check had failed first. Their
settings are not in the repository, so its make does not rebuild them.

The grade's trial
-----------------

Run G1's slice timing (``signoff run signoff/voq_slice_g1000.toml --only timing``), on eco2's RTL
built with the 900 MHz flow settings after synthesis:

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 59 s
           fail setup/func/SS: -0.034033 ns (at least 0), u_credit.pending[126]$_SDFFE_PP0P_/QN to u_qb.u_macro/waddr_in[1]; 26 of 5920 endpoints miss, by 0.332 ns in all

Port budget checks of the grade's hierarchy (``make g1000-check-port-budgets``), summary lines. G4
ran on budgets from R5r's top sides; G5 on budgets from G4's top; G6 with G5's six thin groups raised;
G7 on the most of G4 to G6; G8 with ``slice_id`` apart; G9 on G8's slice with the top taking release
1.2's pins; G10 with ``desc_ready`` raised from G9's top. An EARLY line is reported and not judged
(flat timing holds the early side).

.. code-block:: text

   G4   port budgets: 19 groups, 1 over budget, 6 within it by less than 40 ps, 1 under the early budget
   G5   port budgets: 19 groups, 0 over budget, 6 within it by less than 40 ps, 0 under the early budget
   G6   port budgets: 19 groups, 1 over budget, 5 within it by less than 40 ps, 0 under the early budget
   G7   port budgets: 19 groups, 0 over budget, 0 within it by less than 40 ps, 0 under the early budget
   G8   port budgets: 20 groups, 0 over budget, 0 within it by less than 40 ps, 0 under the early budget
   G9   THIN ``desc_ready``: top side 365.9 ps at u_slice_7/desc_ready slow keeps 34.1 ps of budget 400 ps, less than 40 ps
   G10  EARLY ``ret_valid``, ``ret_chunk``: early side -0.5 ps at u_slice_1/ret_chunk[2] slow, early budget 0 ps
   G10  port budgets: 20 groups, 0 over budget, 0 within it by less than 40 ps, 1 under the early budget
   G11  EARLY ``ret_valid``, ``ret_chunk``: early side -0.8 ps at u_slice_6/ret_chunk[5] fast, early budget 0 ps
   G11  port budgets: 20 groups, 0 over budget, 0 within it by less than 40 ps, 1 under the early budget

The table of G11, whose layouts R7r signed off (``make g1000-check-port-budgets``):

.. code-block:: text

   ===========================================================  ===  ===========  =============  ================================  ===========  ==========  =============================================
   Ports                                                        Dir  Budget (ps)  Top side (ps)  Worst pin                         Early (ps)   Slack (ps)  Notes
   ===========================================================  ===  ===========  =============  ================================  ===========  ==========  =============================================
   ``link_valid``, ``link_data``, ``deq_valid``, ``deq_queue``  in   660          567.7          u_slice_3/link_data[2] (slow)     26.4 (fast)  183.9
   ``link_ready``, ``deq_ready``                                out  670          604.0          u_slice_7/link_ready (slow)       51.9 (fast)  187.5
   ``desc_valid``                                               out  650          602.8          u_slice_7/desc_valid (slow)       41.0 (fast)  177.2
   ``desc_data``                                                out  650          538.5          u_slice_3/desc_data[17] (slow)    22.1 (fast)  248.9       ``desc_data`` 36 of 512 constant
   ``desc_ready``                                               in   430          332.5          u_slice_6/desc_ready (slow)       41.7 (fast)  232.4
   ``reg_valid``, ``reg_write``, ``reg_addr``, ``reg_wdata``    in   560          388.7          u_slice_0/reg_write (slow)        62.0 (fast)  179.8
   ``reg_ack``                                                  out  620          526.6          u_slice_4/reg_ack (slow)          44.2 (fast)  272.1
   ``reg_rdata``                                                out  520          417.7          u_slice_4/reg_rdata[6] (slow)     34.9 (fast)  390.1
   ``time_now``, ``time_load``                                  in   270          185.8          u_slice_1/time_now[0] (slow)      18.1 (fast)  647.3
   ``rst_n``                                                    in   260          151.2          u_slice_3/rst_n (slow)            15.6 (fast)  283.6
   ``slice_id``                                                 in   210          -              -                                 -            -           every pin constant at the top, not judged
   ``init_done``                                                out  560          424.1          u_slice_3/init_done (slow)        12.7 (fast)  316.1
   ``scan_en``, ``scan_in``                                     in   710          588.3          u_slice_7/scan_in[3] (slow)       35.6 (fast)  210.8       ``scan_en`` constant
   ``scan_out``                                                 out  710          627.2          u_slice_7/scan_out[0] (slow)      29.4 (fast)  179.2
   ``credit_valid``, ``credit_queue``                           in   260          156.4          u_slice_1/credit_queue[3] (slow)  15.2 (fast)  661.6
   ``ret_valid``, ``ret_chunk``                                 out  360          269.7          u_slice_2/ret_valid (slow)        -0.8 (fast)  455.3       ``ret_chunk`` 24 of 96 constant, early by 0.8
   ``ret_ready``                                                in   270          117.6          u_slice_1/ret_ready (slow)        17.4 (fast)  405.2
   ``drop_valid``                                               out  710          578.7          u_slice_7/drop_valid (slow)       47.7 (fast)  196.9
   ``drop_data``                                                out  620          532.8          u_slice_7/drop_data[27] (slow)    26.7 (fast)  302.0       ``drop_data`` 24 of 256 constant
   ``drop_ready``                                               in   380          260.2          u_slice_4/drop_ready (slow)       42.9 (fast)  323.6
   ===========================================================  ===  ===========  =============  ================================  ===========  ==========  =============================================

G1 to G3 built the grade with the 900 MHz flow settings after synthesis (the grade's engineering
notes, Trial), and G1 to G8 placed the top's pins anew, which ``make check-same-site`` found moved
(1,514 differences) on G8; from G9 the top takes release 1.2's pins.

Walk loop and same site
-----------------------

``make walk-loop`` on the grade's routed slice of G11, which R7r signed off:

.. code-block:: text

   walk_loop slow func address: slack 179.8 ps to u_bank3.u_macro/raddr_in[1]
   walk_loop slow func enable: slack 167.8 ps to u_bank3.u_macro/ren_in
   walk_loop slow func gate: slack 255.4 ps to u_bank3.u_read_gate.u_cell/ENA
   walk_loop: every path keeps at least 30 ps

The same on G10's slice, and the target with an aim of 200 ps there, which must fail:

.. code-block:: text

   walk_loop slow func address: slack 158.7 ps to u_bank0.u_macro/raddr_in[6]
   walk_loop slow func enable: slack 166.6 ps to u_bank3.u_macro/ren_in
   walk_loop slow func gate: slack 249.2 ps to u_bank3.u_read_gate.u_cell/ENA
   walk_loop: every path keeps at least 30 ps

   walk_loop: MISS, address, enable under 200 ps

``make check-same-site`` on G10:

.. code-block:: text

   pass top outline: voq_top 396.144 by 198.45 um
   pass top signal pins: 1529 pins, 1529 rectangles
   pass top supply pins: 2 pins, 3451 rectangles
   pass slice outline: voq_slice 84.672 by 84.24 um
   pass die area: (0 0) (396.144 198.45)
   pass slice places: 8 instances of voq_slice
   check_same_site: PASS

Congestion of the grade
-----------------------

``make g1000-congestion-map`` draws ``runs/voq_slice_g1000_congestion.png`` and
``runs/voq_top_g1000_congestion.png`` from the global router's report before repair on G11's slice
and top (SRAMs or slices grey, gcells over capacity red). Its output on G11:

.. code-block:: text

   congestion_map: 6 macros
   congestion_map: between macros 73 gcells, 96 tracks over
   congestion_map: over a macro 2 gcells, 4 tracks over
   congestion_map: elsewhere 37 gcells, 69 tracks over
   congestion_map: tightest (30.21, 38.19) - (30.78, 38.76) um, 5 over, between macros
   congestion_map: tightest (30.21, 49.02) - (30.78, 49.59) um, 5 over, elsewhere
   congestion_map: wrote build/g1000/voq_slice/congestion_map.ppm, 112 congested gcells

   congestion_map: 8 macros
   congestion_map: between macros 301 gcells, 392 tracks over
   congestion_map: over a macro 4 gcells, 4 tracks over
   congestion_map: elsewhere 11 gcells, 11 tracks over
   congestion_map: tightest (381.90, 111.15) - (382.47, 111.72) um, 4 over, between macros
   congestion_map: wrote build/g1000/voq_top/congestion_map.ppm, 316 congested gcells

In the slice the gcells lie in and at the east mouth of the gap between banks 0 and 1 (x 22.0 to
30.3 um, y 38.5 to 49.5 um); in the top, in the spine, in columns over the slices' pin groups. The
grade's engineering notes give the count by pin group and the cause. The earlier script, on G10's
top, read 332 gcells and 440 tracks in the spine and 8 gcells elsewhere, and on R5r's 900 MHz top
130 gcells and 152 tracks in the spine and 3 elsewhere.
