Hold margin of the slice at FF
==============================

Release 1.1's slice (R3r) kept +5.1 ps of hold at FF in its own sign-off, while its repair aimed at
10 ps (``HOLD_SLACK_MARGIN``) and the ECO stage, which times the base on the flow's extraction, read
+0.2 ps. The release 1.2 base keeps the register block (``u_regs``) and the pending-flush list
(``u_flush_list``) as modules in synthesis, as it keeps the bank arbiter. The runs below built that
base from commit 71a91c2 with 4 threads, each from synthesis to GDS (``make final-slice``), and timed it
with ``signoff run signoff/voq_slice.toml --only timing -j 4``. HM9 also ran the power group. Slack is
in ps. Hold buffers are the repair's own counts in ``4_1_cts.log`` and ``5_1_grt.log``, which
``make hold-buffers-slice`` finds in the routed DEF. Overflow is the global router's last figure
before repair, in tracks (``runs/slice_congestion.rst``).

The base with the boundaries kept
---------------------------------

HM1 is the base of 71a91c2 with release 1.1's settings. Against R3r no margin fell by more than
10 ps, and the walk loop gained on all three of its endpoints:

==============================  ==========  ==========  ========
Figure                          R3r         HM1         Change
==============================  ==========  ==========  ========
Setup SS, func                  +53.7       +55.3       +1.6
Setup FF, func                  +92.8       +109.1      +16.3
Hold SS, func and shift         +14.3       +27.9       +13.6
Hold FF, func and shift         +5.1        +8.7        +3.6
Setup SS, shift                 +8,942.6    +8,944.2    +1.6
Setup FF, shift                 +8,981.7    +8,998.0    +16.3
Walk loop, read address         +396.5      +420.0      +23.5
Walk loop, read enable          +290.3      +331.2      +40.9
Walk loop, read clock gate      +383.3      +401.0      +17.7
Hold buffers                    241         264         +23
Global routing overflow         627         228         -399
==============================  ==========  ==========  ========

The walk loop figures come from ``make walk-loop`` on the routed slice. Rebuilt with 4 threads, the
code of release 1.1 (commit 23bb2e9, run SC1) gave R3r's 627 tracks again, so the thread count does
not move these figures and the kept boundaries do.

The flow's timing against the sign-off's
----------------------------------------

``flow/scripts/slice_timing.tcl`` times a routed database as the flow does: both corners in one
session, on the flow's own extraction (``6_final.spef``), with the constraints as the flow reads them
(``scan_en`` free) and read before the parasitics, as the ECO stage reads them. It names the worst
endpoints and times any list of endpoints, so the sign-off's five worst of each check and corner
(``timing/func/{SS,FF}/{setup,hold}.rpt`` under the sign-off's ``--out`` folder) can be set beside
its own. On HM1:

================  =====  ==================================================  ======  ========  =====
Corner            Check  Endpoint                                            Flow    Sign-off  Gap
================  =====  ==================================================  ======  ========  =====
FF                hold   ``u_dequeue.u_desc_fifo.g_word[0].word[30]/SI``     +8.9    +8.7      +0.2
FF                hold   ``u_regs/g_class[4].age_word[0]/SI``                +7.5    +9.5      -2.0
FF                hold   ``u_request_buffer.g_slot[0].link_word[16]/SI``     +10.4   +10.1     +0.3
FF                hold   ``u_drop_path.u_fifo.g_word[0].word[7]/SI``         +10.5   +10.4     +0.1
FF                hold   ``u_request_buffer.link_full[1]/D``                 +10.2   +11.1     -0.9
SS                setup  ``u_request_buffer.g_slot[1].u_deq_gate/ENA``       +58.5   +55.3     +3.2
SS                setup  ``u_qb.u_macro/waddr_in[1]``                        +55.0   +60.1     -5.1
SS                setup  ``u_dequeue.pending[2]/D``                          +76.4   +72.0     +4.4
SS                setup  ``u_request_buffer.g_slot[0].u_link_gate/ENA``      +76.6   +73.5     +3.1
SS                setup  ``desc_data[11]``                                   +43.3   +73.6     -30.3
================  =====  ==================================================  ======  ========  =====

The gap is the flow's slack less the sign-off's, so a positive gap is where the flow was the more
optimistic. What we found:

- Paths between registers agree within 0.3 ps at FF. The two extractions of the same wires differ
  little, and the derates and the SRAMs' views are the same.
- Paths from and to ports differ with the register that the port budgets count from. The
  constraints choose it when they are read, from the parasitics loaded then. Read before the SPEF,
  as the ECO stage and this view read them, the choice rests on a timing without wires. Sign-off
  reads its SPEF first and chooses at each corner alone. On HM1 the flow's register
  (``link_word[0]``) arrived 1 ps before the sign-off's at FF, and the repair's (``g_class[10]
  .age_word[1]``, chosen after the tree at placement) 3.1 ps after it.
- Paths from one port to another (``slice_id`` to ``desc_data`` and ``drop_data``) read 30 ps worse
  at SS and 17 ps worse at FF in the flow. The flow's timer derates the reference register's clock
  late at launch and early at capture, and the sign-off's does not.
- The flow reads the SPEF once for both corners. Read with ``-corner`` for each, as the sign-off
  command's help advises against a stock final report, it gave the same figures to 0.1 ps, since
  ASAP7 has one set of RC rules.
- Read after the SPEF, the constraints choose their register on the extracted wires. The view then
  reads hold at FF within 0.7 ps of the sign-off's on the same endpoints of HM1, and within 0.3 ps
  on those of HM9 (below).

The repair works on the estimate after global routing with the register that it chose after the
tree. We timed the 400 worst hold endpoints at FF in that view (``5_1_grt.odb`` with
``5_1_grt.sdc``) and again on the sign-off's extraction, alone at FF, in ps. The sign-off side lost up to
this much against the repair:

===  ======================  ====================  ==========================================
Run  From ports (max, mean)  From registers (max)  Reference register of the repair
===  ======================  ====================  ==========================================
HM1  3.5, 2.2                2.5                   chosen at the top of the tree hook
HM2  4.3, 2.0                1.5                   same
HM3  4.3, 0.3                1.2                   chosen again on the finished tree
===  ======================  ====================  ==========================================

So a repair aiming at 10 ps can leave 5.7 ps at sign-off, and one aiming at 15 ps keeps 10.

Runs
----

=====  ==============================================  ======  ======  ======  ======  ===========  ========  ==========
Run    Change from the run before or from HM3          Setup   Setup   Hold    Hold    Hold bufs    Overflow  Electrical
                                                       SS      FF      SS      FF      (tree, GRT)
=====  ==============================================  ======  ======  ======  ======  ===========  ========  ==========
HM1    release 1.1 settings, boundaries kept           +55.3   +109.1  +27.9   +8.7    113, 151     228       pass
HM2    ``HOLD_SLACK_MARGIN`` 15                        +51.1   +98.6   +28.2   +11.2   243, 94      214       pass
HM3    HM2, reference register chosen again on the     +46.5   +98.3   +37.9   +14.5   258, 74      289       pass
       finished tree
HM4    HM3, bank gap 11 um                             +40.6   +105.0  +30.6   +12.2   268, 117     17        fail
HM5    HM3, bank gap 13 um                             +43.5   +103.3  +28.7   +11.3   311, 73      9         pass
HM6    HM4 without choosing the register again         +30.6   +101.9  +28.4   +12.7   239, 103     17        fail
HM7    HM4, ``SETUP_SLACK_MARGIN`` 50                  +63.0   +119.2  +32.0   +12.3   265, 120     15        fail
HM8    HM4, ``SETUP_SLACK_MARGIN`` 30                  +54.4   +103.4  +32.6   +13.0   277, 120     13        fail
HM9    HM8, each scan_out keeps its port buffer        +48.1   +106.9  +30.4   +11.9   264, 121     19        pass
=====  ==============================================  ======  ======  ======  ======  ===========  ========  ==========

- HM2 raised the margin alone and reached +11.2 ps. Its five worst hold paths at FF all started at
  ports (``time_load``, ``scan_in[3]``, ``reg_valid``, ``time_now[3]``, ``credit_queue[1]``), which the
  repair had timed from its own reference register.
- HM3 reads the constraints again in ``post_cts.tcl`` once the tree, the SRAM gates and the scan walk
  stand, so that the register is chosen on the finished tree. Hold rose to +14.5 ps and the worst
  paths became scan hops between registers, which both timers agree on.
- HM4 to HM6 took the bank gap of the congestion runs. The worst setup path at SS is
  ``deq_valid`` to the request buffer's dequeue clock gate enable, where a hold buffer on the port
  input (``hold2063`` in HM4) also delays the enable: +40.6 ps in HM4 and +30.6 ps in HM6, 13 and
  23 ps below R3r. The repair had no reason to keep more, since it aimed at 0 ps of setup.
- HM7 and HM8 keep setup in hand in every repair, which also stops hold repair from spending it. At
  50 ps the slice's routed SLVT share rose from 8.9% (HM1) to 11.6%, at 30 ps to 10.7%, and 30 ps kept
  release 1.1's setup figure.
- HM4, HM6, HM7 and HM8 failed the sign-off's electrical group: ``port_buffers: 2 ports meet logic
  with no buffer or pad between: scan_out[0], scan_out[1]``. Placement buffers each scan output
  (``load_slew1514`` to ``1517``), but the scan walk after the tree moved each ``scan_out`` onto the
  new last flop's QN net, which also feeds logic, and left those buffers driving nothing. Earlier
  layouts passed only where hold repair happened to put a buffer there. HM1's layout holds three
  such dead buffers, and R3r's was built by the same script. In HM9 the walk hands the new QN net to
  the port's own buffer instead.
- HM5 and HM6 were left for HM4's gap and the second choice of the register (see the congestion
  record for the gap).

HM9 is the chosen setting. Its routed slice has 385 hold buffers (``make hold-buffers-slice``: 123
on scan inputs, 44 on flop data inputs, 19 on SRAM inputs, 189 through logic), draws 16.08 mW on the
sustained workload in the sign-off's power group (R3r 16.02 mW), keeps 6.58% SLVT cells at placement
(``make slvt-share-slice``) and passes ``make check-targets-slice`` at 52.46% utilization. Its walk
loop keeps +441.9 ps to the read address, +321.4 ps to the read enable and +421.2 ps to the read
clock gate. Setup at SS is 5.6 ps below R3r's, hold at SS 16.1 ps above, setup at FF 14.1 ps above.
A shift through each of its four chains passes in simulation of the routed netlist (``make
scan-shift-slice``). ``make final-slice`` from commit 968ec97 rebuilt HM9's DEF byte for byte.

The gap between the flow and the sign-off
-----------------------------------------

On HM9's routed slice, in ps. "Flow" is the flow's own view as above (the ECO stage's), "flow,
SPEF first" the same with the constraints read after the extraction. The worst rows give each
view's worst endpoint, which need not be the sign-off's. The gap rows give the largest amount by
which the flow's slack exceeded the sign-off's on the sign-off's five worst endpoints of that check.

======  =====  ==========================  ======  ================  ========
Corner  Check  Figure                      Flow    Flow, SPEF first  Sign-off
======  =====  ==========================  ======  ================  ========
FF      hold   worst                       +6.5    +11.6             +11.9
FF      hold   gap, HM9                    +0.2    +0.2              n/a
FF      hold   gap, largest in HM1 to HM3  +0.9    +0.3 (HM1)        n/a
SS      hold   worst                       +20.9   +21.5             +30.4
SS      hold   gap, HM9                    +0.6    +0.6              n/a
SS      hold   gap, largest in HM1 to HM3  +1.8    +1.8 (HM1)        n/a
SS      setup  worst                       +41.3   +41.9             +48.1
SS      setup  gap, HM9                    +3.7    -1.2              n/a
SS      setup  gap, largest in HM1 to HM3  +4.4    -0.8 (HM1)        n/a
FF      setup  worst                       +91.2   +90.9             +106.9
FF      setup  gap, HM9                    -15.3   -15.6             n/a
======  =====  ==========================  ======  ================  ========

The measured gap is therefore 1.8 ps of hold and 4.4 ps of setup. The flow's own timing has read
up to that much more slack than the sign-off on the same path. A stage that closes on the flow's
timing of this base, as the ECO 2 layout stage will, keeps at least 1.8 ps of hold and 4.4 ps of
setup beyond its targets. The flow's worst figures read lower than the sign-off's (hold at FF
-5.4 ps, setup at SS -6.8 ps in HM9) on port paths and port-to-port paths, where the flow is the
more pessimistic. Where the stage reads the SPEF before the constraints, its worst hold at FF lies
0.3 ps from the sign-off's. The view with the SPEF first was timed on HM1 and HM9 only.

Other checks, and what was not run
----------------------------------

- ``make check-port-budgets`` needs a routed top, and no top was built on these slices. The slice's own
  sign-off times every port against its budget and passed in every run.
- Flat timing of the top was not run on HM9, so the slice's hold inside the hierarchy is not
  measured.
- The ECO 1 layout stage ran on HM9's base (``make eco1-layout``) and completed: 163 cells added,
  none moved, and on its own timing +30.8 ps of setup, +6.4 ps of hold and +120.7 ps on the walk
  loop after routing (EC16 on R3r's base: 159 added, +19.2 ps of setup, +0.4 ps of hold). Its hold
  figure is the flow's view of the table above, which reads port inputs 5.4 ps worse than the
  sign-off on this base. The ``eco1`` slice was not signed off.
