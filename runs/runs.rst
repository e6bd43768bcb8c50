Runs
====

One row per run that decided something. Slack is setup at the slow corner and hold at the fast one,
in ps, from the flow's own timing up to global routing and from the sign-off command after routing.
Overflow is the global router's, in tracks. DRC counts the router's violations, or the deck's where
the sign-off command ran. Area is the standard cells' area and the core's utilization.

=======  ======  ==============================  =========  =====  ======  ========  =======  ================  ================================
Run      Level   Stage reached                   WNS        TNS    Hold    Overflow  DRC      Area              Record
=======  ======  ==============================  =========  =====  ======  ========  =======  ================  ================================
E1       both    early checks, placed slice      n/a        n/a    n/a     n/a       n/a      n/a               ``ci_early_checks.rst``
                 and synthesized top: FAIL
E2       both    early checks: PARTIAL           n/a        n/a    n/a     n/a       n/a      n/a               ``ci_early_checks.rst``
S1       slice   global routing stopped, SRAM    +62        0      -9.7    n/a       n/a      1,739 um2, 58%    ``slice_first_route.rst``
                 pins off the M4 tracks (16
                 pending-flush entries)
S2       slice   global routing (16 entries)     +55.2      0      +10     892       n/a      n/a               ``slice_first_route.rst``
S3       slice   global routing (32 entries),    n/a        n/a    +10     3,659     n/a      2,168 um2, 58%    ``slice_first_route.rst``
                 no bank gap
S4       slice   global routing, bank gap 6 um   n/a        n/a    +10     931       n/a      n/a               ``slice_first_route.rst``
S5       slice   routed, GDS, views              +20.7      0      +10     72        0        n/a               ``slice_first_route.rst``
S5s      slice   sign-off: FAIL (gatesim,        +63.4      0      +9.7    72        0        2,234 um2, 60%    ``slice_signoff_1.rst``
                 mutants, record)
T1       top     global routing, 11,563          n/a        n/a    n/a     21,963    n/a      n/a               ``top_first_route.rst``
                 buffers against crosstalk
T2       top     detailed routing stopped,       +108       0      +6.7    10        n/a      n/a               ``top_first_route.rst``
                 slice pins off the M5 tracks
T3       top     routed with violations at       n/a        n/a    n/a     n/a       92       n/a               ``top_first_route.rst``
                 the south pins
T4       top     routed, GDS merged              +79.3      0      +6.1    38        0        n/a               ``top_first_route.rst``
T4s      top     sign-off: FAIL (drc M4.S.2,     +134.1     0      +6.3    38        24       1,986 um2, 75%    ``top_signoff_1.rst``
                 crossings, rtl, mutants,
                 gatesim, levels, record)
F1       both    flat timing, func and shift     +62.4      0      +5.9    n/a       n/a      n/a               ``flat_timing.rst``
P1       slice   routed, bank columns moved      n/a        n/a    +10     107       30       n/a               ``slice_pin_edges.rst``
                 off the straps
P2       slice   routed, straps offset 1.62 um   n/a        n/a    +10     75        9        n/a               ``slice_pin_edges.rst``
P3       slice   routed, as P2 with QA and QB    n/a        n/a    +10     68        8        n/a               ``slice_pin_edges.rst``
                 on M3 tracks
P4       slice   routed, vias at the pin edges   n/a        n/a    +10     173       2        n/a               ``slice_pin_edges.rst``
                 removed
P5       slice   routed, as P4 with QA and QB    n/a        n/a    +10     63        9        n/a               ``slice_pin_edges.rst``
                 on M3 tracks
P6       slice   routed, GDS, views; pin edges   n/a        n/a    +10     108       0        n/a               ``slice_pin_edges.rst``
                 closed on M3 and M5
P6s      slice   sign-off: FAIL (record only)    +63.2      0      +9.2    108       0        2,223 um2, 60%    ``slice_signoff_2.rst``
T5       top     routed on the P6 slices, GDS    +89.5      0      +5.1    58        0        n/a               ``top_signoff_2.rst``
                 merged; sign-off stopped,
                 scan_out[35] unbuffered
T6       top     routed, scan outputs buffered   +87.6      0      +6.9    58        0        n/a               ``top_signoff_2.rst``
T6s      top     sign-off: FAIL (ir 3.82%,       +116.7     0      +6.9    58        0        2,000 um2, 75%    ``top_signoff_2.rst``
                 bench change, levels, record)
F2       both    flat timing, func and shift     +78.6      0      +4.7    n/a       n/a      n/a               ``flat_timing.rst``
F3       both    flat timing of T6               +78.6      0      +3.3    n/a       n/a      n/a               ``flat_timing.rst``
S6       slice   routed on the RTL of commit     n/a        n/a    +10     27        0        n/a               ``slice_signoff_3.rst``
                 120a934, outline on placed
                 area (52.57% placed)
S6s      slice   sign-off: PASS after stale      +43.8      0      +9.4    27        0        2,238 um2, 59%    ``slice_signoff_3.rst``
                 pending rows were removed
T7       top     routed on S6                    n/a        n/a    +5      n/a       0        n/a               ``top_signoff_3.rst``
T7s      top     sign-off: FAIL (ir 3.93%,       +120.9     0      +2.5    n/a       0        2,005 um2, 75%    ``top_signoff_3.rst``
                 stale pending rows)
T8       top     trial in a scratch checkout:    n/a        n/a    n/a     n/a       0        n/a               ``top_signoff_3.rst``
                 M6 pairs, slice M5 at half
                 pitch; drop 0.32%
T9       top     routed with M6 pairs on the     +120.9     0      +7.2    111       0        n/a               ``top_signoff_3.rst``
                 rows' middle lines; drop 1.17%
EC1      eco1    ECO layout stage stopped at     -100.7     n/a    +9.0    n/a       n/a      n/a               ``eco1_signoff.rst``
                 fill (DPL-0033)
EC2      eco1    ECO layout stage closed:        +37.7      0      +9.1    n/a       0        n/a               ``eco1_signoff.rst``
                 188 cells added, none moved
S7s      slice   sign-off: PASS on the           +43.8      0      +9.4    27        0        2,238 um2, 59%    ``slice_signoff_3.rst``
                 testbench of commit 7fa4ba5
T9s      top     sign-off: PASS                  +120.9     0      +7.2    111       0        1,975 um2, 75%    ``top_signoff_3.rst``
F4       both    flat timing of T9               +61.1      0      +7.4    n/a       n/a      n/a               ``top_signoff_3.rst``
EC2s     eco1    slice sign-off: PASS            +44.0      0      +9.4    n/a       0        2,249 um2, 59%    ``eco1_signoff.rst``
T9e      eco1    top sign-off with eco1 slices:  +120.9     0      +7.2    111       0        1,975 um2, 75%    ``eco1_signoff.rst``
                 PASS
F5       eco1    flat timing of T9e              +38.1      0      +7.4    n/a       n/a      n/a               ``eco1_signoff.rst``
EC2g     eco1    sign-off size, placement,       n/a        n/a    n/a     n/a       n/a      2,249 um2, 59%    ``eco1_signoff.rst``
                 frozen, goals: PARTIAL, 4
                 passed; 12 flops added, net
                 cells 81 recorded
B1       both    function checks with the bank   n/a        n/a    n/a     n/a       n/a      n/a               ``bank_parity.rst``
                 parity cases: design, bench,
                 coverage, mutants, gatesim
                 pass at both levels
X0       top     timing and crossings on T9      +120.9     0      +7.2    n/a       n/a      n/a               ``top_exceptions.rst``
                 with the old constraints:
                 PARTIAL, 12 exceptions, 1,836
                 endpoints
X1       top     trial, resets timed as ports    +120.9     0      -30.2   n/a       n/a      n/a               ``top_exceptions.rst``
                 in shift mode: FAIL (removal
                 at the clear pins)
X2       top     trial, clear-pin bounds and     +120.9     0      +7.2    n/a       n/a      n/a               ``top_exceptions.rst``
                 reset budgets in shift:
                 PARTIAL, 9 passed, 1,064
                 endpoints
H1       both    hand-off views of base and      n/a        n/a    n/a     n/a       n/a      n/a               ``handoff_views.rst``
                 eco1 on the old constraints:
                 models within 6.64 ps of flat
                 timing, LEF pins as routed:
                 PASS
H2       both    hand-off check on X2: FAIL,     n/a        n/a    n/a     n/a       n/a      n/a               ``handoff_views.rst``
                 reset hold in shift (model
                 +501.3 ps)
X3       top     resets held in shift mode,      +120.9     0      +7.2    n/a       n/a      n/a               ``top_exceptions.rst``
                 crossings named: PARTIAL, 9
                 passed; 13 exceptions, 1,048
                 endpoints
X3e      eco1    X3 on T9e: PARTIAL, 9 passed    +120.9     0      +7.2    n/a       n/a      n/a               ``top_exceptions.rst``
H3       both    hand-off check on X3: PASS,     n/a        n/a    n/a     n/a       n/a      n/a               ``handoff_views.rst``
                 shift mode bounded on the
                 optimistic side only
G2       both    figures recorded for the        +120.9     0      +7.2    n/a       n/a      n/a               ``release_1_0.rst``
                 narrowed exceptions and the
                 eco1 goals: timing of both
                 tops and size, placement,
                 frozen, goals of the eco1
                 slice, --record
R1       all     make signoff from a clean       +43.8      0      +7.2    n/a       0        n/a               ``eco1_signoff.rst``
                 clone of commit eed0f8c: all
                 four PASS, own checks pass
G1       all     locked outline goals: lock,     n/a        n/a    n/a     n/a       n/a      n/a               ``outline_goals.rst``
                 placement and goals PASS at
                 both levels
R2       all     release 1.0: make signoff       +43.8      0      +7.2    27, 111   0        n/a               ``release_1_0.rst``
                 --release from a clean clone
                 of commit fcc9d46: all four
                 PASS, own checks pass, 84 min
C1       slice   tree, gates two levels above    n/a        n/a    +10     n/a       n/a      n/a               ``sram_clock_gating.rst``
                 the nearest leaf: SRAMs up to
                 25 ps late, 864 hold buffers
C2       slice   tree, gates on upper nets by    n/a        n/a    +10     n/a       n/a      n/a               ``sram_clock_gating.rst``
                 arrival: tree 12 ps later, 951
                 hold buffers
C3       slice   tree, gates left on the net:    n/a        n/a    +10     n/a       n/a      n/a               ``sram_clock_gating.rst``
                 a buffer after each gate,
                 skew 65 ps
C4       slice   tree, gates one level up by     n/a        n/a    +10     n/a       n/a      n/a               ``sram_clock_gating.rst``
                 their pins: SRAMs 62 ps late
C5       slice   routed, a buffer per SRAM:      n/a        n/a    +10     n/a       0        n/a               ``sram_clock_gating.rst``
                 SRAMs 32 to 71 ps early, 873
                 hold buffers
C6       slice   routed, chains walked by        +62.6      0      +11.2   n/a       0        n/a               ``sram_clock_gating.rst``
                 clock arrival: 298 hold
                 buffers
EC3      eco1    ECO stage on release 1.0's      +38.0      n/a    +8.9    n/a       n/a      n/a               ``eco1_signoff.rst``
                 base, no cell outside the
                 arbiter removed; frozen PASS
EC4      eco1    ECO stage on C6: -91.4 ps at    -91.4      n/a    +1.5    n/a       n/a      n/a               ``sram_clock_gating.rst``
                 the QA read gate
EC5-11   eco1    seven bases (gate cell, Vt,     -131.3 to  n/a    n/a     n/a       n/a      n/a               ``sram_clock_gating.rst``
                 margins, walker timing, stage   +59.8
                 freedom): six short
EC12     eco1    read gates on requests,         +13.0      n/a    +10.0   n/a       n/a      n/a               ``sram_clock_gating.rst``
                 address selects without hold
EC13-14  eco1    on raised budgets: +36.1, then  -134.4     n/a    n/a     n/a       n/a      n/a               ``sram_clock_gating.rst``
                 -134.4 ps
EC15-16  eco1    walker headroom of 200 ps from  +19.2      n/a    +0.4    n/a       0        n/a               ``sram_clock_gating.rst``
                 the floorplan (dropped) and
                 from the tree: +26.4, +19.2
EC17     eco1    layout stage stopped on a       n/a        n/a    n/a     n/a       n/a      n/a               ``eco1_layout_fault.rst``
                 split buffer in R3r's base
PB1      both    port budgets of release 1.0:    n/a        n/a    n/a     n/a       n/a      n/a               ``port_budgets.rst``
                 nine groups over
PB2-4    top     top rebuilt on 1.0 slices, the  +61.1      0      +1.1    n/a       0        n/a               ``port_budgets.rst``
                 descriptor merge in the
                 spine (PB3)
PB5-8    both    1.1 hierarchies: 3, 1, 0, 0     n/a        n/a    n/a     n/a       n/a      n/a               ``port_budgets.rst``
                 groups over
GR1      slice   global routing of R3r's code    n/a        n/a    n/a     45        n/a      n/a               ``routing_overflow.rst``
                 with release 1.0's port
                 budgets
R3r      all     release 1.1 figures: make       +53.7      0      +5.1    627, 779  0        2,189 um2, 58%    ``release_1_1.rst``
                 signoff --record on the code
                 of 631ce9b: all four PASS,
                 own checks pass, 68 min
R3       all     release 1.1: make signoff       +53.7      0      +5.1    627, 779  0        2,189 um2, 58%    ``release_1_1.rst``
                 --release from a clean clone
                 of commit 007cde8: all four
                 PASS, own checks pass, 75 min
R3b      all     make signoff on de78e70: all    +53.7      0      +5.1    627, 779  0        2,189 um2, 58%    ``release_1_1.rst``
                 four PASS, layouts equal R3r's
SP1      both    routed without spares, the      +26.9      0      +10.3   228, 852  0        2,122 um2, 56%    ``spare_cells.rst``
                 hook after global placement
                 set back on make's command
                 line, the top on SP2's slice
                 views
SP2      both    routed with spare islands,      +35.4      0      +10.6   342, 834  0        2,137 um2, 56%    ``spare_cells.rst``
                 six in the slice and eight in
                 the top; slice sign-off slack
                 PASS, electrical FAIL
                 (``scan_out[0]`` meets logic)
SP3      slice   ECO 1 stage on SP2: no spare    +27.5      0      +8.7    n/a       0        n/a               ``spare_cells.rst``
                 used or moved, eco1-size
                 PASS, equivalence FAIL (also
                 on SP1's slice)
SP4      slice   ECO 1 stage on 23bb2e9, before  +19.2      0      +0.4    627       0        n/a               ``spare_cells.rst``
                 the kept register block and
                 flush list: equivalence PASS
SC1      slice   global routing of release       n/a        n/a    n/a     627       n/a      n/a               ``slice_congestion.rst``
                 1.1's code with 4 threads
HM1      slice   sign-off timing of the base     +55.3      0      +8.7    228       0        2,145 um2, 58%    ``slice_hold_margin.rst``
                 with the register block and
                 flush list kept: PARTIAL
SC2-10   slice   global routing, bank gap 9 to   n/a        n/a    n/a     18 to     n/a      n/a               ``slice_congestion.rst``
                 15 um, placement density 0.55                             537
                 and 0.70; 15 um stopped
HM2-3    slice   sign-off timing, hold margin    +51.1,     0      +11.2,  214, 289  0        n/a               ``slice_hold_margin.rst``
                 15 ps; reference register       +46.5             +14.5
                 chosen again on the tree
HM4-8    slice   sign-off timing, bank gap 11    +30.6 to   0      +11.3   9 to 17   0        n/a               ``slice_hold_margin.rst``
                 and 13 um, setup margins 50     +63.0             to
                 and 30 ps: four FAIL                              +13.0
                 (scan_out unbuffered)
HM9      slice   sign-off timing and power:      +48.1      0      +11.9   19        0        2,172 um2, 58%    ``slice_hold_margin.rst``
                 PARTIAL, all run passed;
                 16.08 mW, 385 hold buffers
TP1      top     release top code rebuilt three  +50.8      0      +3.6    923,      0        1,935 um2, 75%    ``top_placement.rst``
                 ways: 3 groups under 40 ps of   (a)               (a)     834, 960
                 margin, 1 over budget
TP2      top     cell bus in its strips, by pin  n/a        n/a    n/a     1,006,    n/a      n/a               ``top_placement.rst``
                 bands (global routing)                                    463
TP3      top     port path regions, shared ones  n/a        n/a    n/a     1,727     n/a      n/a               ``top_placement.rst``
                 in the middle (global routing)
TP4      top     shared regions toward the       n/a        n/a    n/a     478, 694  0        n/a               ``top_placement.rst``
                 top's ports: spreads up to 74
                 ps, 18.8 ps margin
TP5      top     cell bus bands alone: register  +79.0      0      +5.1    63, 69    0        n/a               ``top_placement.rst``
                 bus group over budget
TP6      top     committed rule, three           +135.5     0      +8.0    140,      0        2,432 um2, 76%    ``top_placement.rst``
                 rebuilds: spreads 13 to 161     (a)               (a)     140, 135
                 ps, least margin 32.5 ps;
                 sign-off slack, power and
                 electrical pass on TP6a
TP7      top     TP6 with the descriptor merge   n/a        n/a    n/a     604       n/a      n/a               ``top_placement.rst``
                 region (global routing)
TP8      top     TP6 without joining: spreads    n/a        n/a    n/a     103, 87   0        n/a               ``top_placement.rst``
                 up to 86 ps, hold buffers on
                 held paths
M0       slice   ECO 2 stage on SP2's eco1:      +2.7       0      +15.9   n/a       0        n/a               ``eco2_layout.rst``
                 offer gate +2.7 ps, read merge
                 +12.5 ps; 60 ps headroom
                 follows
EC18     slice   ECO 1 stage on the kept         n/a        n/a    n/a     n/a       0        n/a               ``eco2_layout.rst``
                 modules: two inputs read
                 inverted, equivalence FAIL;
                 polarity check fixes it
M0b      slice   ECO 2 stage stopped: no net     n/a        n/a    n/a     n/a       n/a      n/a               ``eco2_layout.rst``
                 carried the list's offer;
                 the base keeps it
M1       slice   ECO 2 stage on 2ba26c5: 11      +99.3      0      +16.4   n/a       0        n/a               ``eco2_layout.rst``
                 spares, 27 nets rerouted,
                 +354.7 um, equivalence PASS
R4r      all     record run: make signoff        +53.5      0      +12.8   69, 69    0        2,190 um2, 57%    ``release_1_2.rst``
                 --record from a clean clone
                 of 2ba26c5: all six PASS,
                 port budget checks FAIL
                 (drop_valid 34.5 ps), 91 min
PB9-12   both    1.2 hierarchies: drop_valid     n/a        n/a    n/a     n/a       n/a      n/a               ``port_budgets.rst``
                 34.5 ps, drop_ready 6.2 ps,
                 register bus 39.8 ps kept;
                 PB12 (drop merge rewritten,
                 four budgets raised) passes
R5r      all     record run: make signoff        +51.6      0      +13.8   46, 155   0        2,202 um2, 58%    ``release_1_2.rst``
                 --record from a clean clone
                 of 4d7410c: all six PASS,
                 every own check passes,
                 106 min
R5       all     release run: make signoff       +51.6      0      +13.8   46, 155   0        2,202 um2, 58%    ``release_1_2.rst``
                 from a clean clone of 4baba00:
                 all six PASS under the release
                 bars, every own check passes,
                 layouts equal R5r's, 101 min
R6r      all     sign-off --record of the six    +51.6      0      +13.8   46, 155   0        2,202 um2, 58%    ``release_2_0.rst``
                 900 MHz configurations on
                 layouts equal to R5r's: all
                 six PASS, runs/signoff.csv
                 rows unchanged
G1       grade   eco2 at 1.0 ns to GDS, on the   -34.0      n/a    +10.2   n/a       n/a      n/a               ``release_2_0.rst``
                 900 MHz flow settings by
                 fault: slice timing FAIL
                 (credit tracker to QB)
G2       grade   credit tracker patch: slice     +10.2      0      +14.2   n/a       n/a      n/a               ``release_2_0.rst``
                 timing PASS; top timing FAIL
                 on the slice view's least
                 period by 0.5 ps
G3       grade   synthesis for speed             +4.2       0      +12.6   19, 611   n/a      n/a               ``release_2_0.rst``
G4       grade   the grade's own flow settings,  +38.5      0      +12.4   41, 489   n/a      n/a               ``release_2_0.rst``
                 budgets from R5r's top: slice
                 and top timing PASS, one
                 budget over
G4b      grade   G4 with the default synthesis   +20.0      n/a    n/a     106       n/a      n/a               ``release_2_0.rst``
                 goal, timed by our own script
G4c      grade   G4 without the credit tracker   +39.7      n/a    n/a     n/a       n/a      n/a               ``release_2_0.rst``
                 patch, timed by our own
                 script
G5       grade   slice budgets from G4's top:    n/a        n/a    n/a     46, 514   n/a      n/a               ``release_2_0.rst``
                 six groups under 40 ps
G6       grade   six budgets raised: one group   n/a        n/a    n/a     186, 698  n/a      n/a               ``release_2_0.rst``
                 over, five under 40 ps
G7       grade   the most of G4 to G6: budgets   -2.9       n/a    +11.2   62, 478   n/a      n/a               ``release_2_0.rst``
                 pass; slice timing FAIL
                 (slice_id to desc_data)
G8       grade   slice_id a group of its own:    +14.4      0      +14.0   95, 100   n/a      2,155 um2, 54%    ``release_2_0.rst``
                 slice, top and flat timing
                 PASS, budgets pass
G8r      grade   sign-off --record of            +14.4      0      +14.0   95, 100   0        2,279 um2, 59%    ``release_2_0.rst``
                 voq_slice_g1000 and
                 voq_top_g1000 on G8:
                 slice PASS, top stopped
G9       grade   the top takes release 1.2's     n/a        n/a    n/a     95, 126   n/a      n/a               ``release_2_0.rst``
                 pins: top +137.4 / +11.8,
                 desc_ready keeps 34.1 ps
G10      grade   desc_ready budget 430 ps:       +7.5       0      +11.1   56, 448   n/a      n/a               ``release_2_0.rst``
                 top +134.2 / +13.2, 795
                 hold buffers
G11      grade   slice hold repair at 12 ps:     +7.7       0      +10.1   169, 407  n/a      n/a               ``release_2_0.rst``
                 top +114.0 / +11.7, 354 hold
                 buffers
R7r      grade   sign-off --record of            +7.7       0      +10.1   169, 407  0        2,230 um2, 58%    ``release_2_0.rst``
                 voq_slice_g1000 and
                 voq_top_g1000 on G11: both
                 PASS; flat +13.0 / +11.5 ps
R7       all     release run: make signoff       +7.7       0      +10.1   169, 407  0        2,230 um2, 58%    ``release_2_0.rst``
                 from a clean clone of 7785bd0:
                 all eight PASS under the
                 release bars; path-excerpts
                 failed (run before two flat
                 timings), 152 min
R7b      all     release run: make signoff       +7.7       0      +10.1   169, 407  0        2,230 um2, 58%    ``release_2_0.rst``
                 from a clean clone of 09416c2:
                 all eight PASS under the
                 release bars, every own check
                 passes, 123 min
G12      grade   soft blockage over the bank     +12.2      0      +11.8   49, 103   n/a      n/a               ``release_2_0.rst``
                 gaps: top +98.9 / +10.5;
                 link_ready keeps 20.1 ps of
                 budget; not kept
G13      grade   G12 with link_ready's budget    +6.4       0      +9.7    138, 386  n/a      n/a               ``release_2_0.rst``
                 from G12's top: top +110.7 /
                 +10.8, flat +23.7 / +11.0;
                 not kept
R7o      grade   G11 rebuilt from release        +13.0      0      +11.5   169, 407  n/a      n/a               ``release_2_0.rst``
                 2.0's settings, equal to R7r;
                 own checks pass (flat
                 figures)
G14      grade   every budget by the rule from   n/a        n/a    n/a     502, 200  n/a      n/a               ``release_2_1.rst``
                 G11's top alone: 7 groups
                 under 40 ps (reg_rdata 15.3)
G15      grade   the top's port budget guard:    +68.6      0      +9.6    502, 169  n/a      n/a               ``release_2_1.rst``
                 every group 72.8 ps or more;
                 top +143.0 / +8.8
G16      grade   slice hold repair at 13 ps:     +74.3      0      +10.9   500, 117  n/a      n/a               ``release_2_1.rst``
                 top +121.8 / +10.5, rst_n
                 unbuffered (electrical FAIL)
G17      grade   port buffers kept from the      +74.3      0      +10.9   500, 131  n/a      n/a               ``release_2_1.rst``
                 guarded repair: top +122.0 /
                 +10.9, every group 80.8 ps
                 or more
G18      grade   soft blockage over both bank    n/a        n/a    n/a     1137,147  n/a      n/a               ``release_2_1.rst``
                 gaps on G17: not kept
G19      grade   soft blockage over the west     n/a        n/a    n/a     376, 147  n/a      n/a               ``release_2_1.rst``
                 gap only: not kept
R8r      grade   sign-off --record of            +74.3      0      +10.9   500, 131  0        2,261 um2, 58%    ``release_2_1.rst``
                 voq_slice_g1000 and
                 voq_top_g1000 on G17: both
                 PASS; flat +78.0 / +10.4 ps
R8       all     release run: make signoff       +74.3      0      +10.9   500, 131  0        2,261 um2, 58%    ``release_2_1.rst``
                 from a clean clone of 0758f1c:
                 all eight PASS under the
                 release bars, every own check
                 passes, layouts equal R8r's,
                 153 min
G20      grade   pending-flush list held in a    +64.0      0      +10.3   36, 137   n/a      n/a               ``slice_unit_region.rst``
                 region south of QA: slice
                 clock skew and slew fail, top
                 +42.6 / +13.5, flat hold
                 -0.6, ``ret_ready`` keeps
                 27.9 ps: not kept
G21      grade   G20's region for global         +62.9      0      +11.8   37, 242   n/a      n/a               ``slice_unit_region.rst``
                 placement alone: slice clocks
                 pass; top +80.8 / +1.1, flat
                 hold +8.2, ``desc_valid``
                 keeps 35.1 ps: not kept
G22      grade   G21 with the top's hold         +62.9      0      +11.8   37, 242   n/a      n/a               ``slice_unit_region.rst``
                 repaired again on its routes:
                 top +80.8 / +14.5, flat hold
                 +12.9, ``desc_valid`` keeps
                 35.0 ps: not kept
G23      grade   G22 with setup repaired under   +62.9      0      +11.8   37, 242   0        2,251 um2, 58%    ``slice_unit_region.rst``
                 the guard on the routed top:
                 kept (7d1de82)
R10r     grade   sign-off --record of            +62.9      0      +11.8   37, 242   0        2,251 um2, 58%    ``slice_unit_region.rst``
                 voq_slice_g1000 and
                 voq_top_g1000 on G23: both
                 PASS; top +79.7 / +14.1, flat
                 +62.0 / +12.9 ps
GS1      900     GDS sums with the streams'      n/a        n/a    n/a     n/a       n/a      n/a               ``after_release_2_1.rst``
                 dates zeroed: equal on R7b's
                 and R8's builds
MP1      grade   proofs of the five surviving    n/a        n/a    n/a     n/a       n/a      n/a               ``after_release_2_1.rst``
                 mutants: one equivalent, one
                 not, three without an answer
MT1      grade   bench traces with each          n/a        n/a    n/a     n/a       n/a      n/a               ``after_release_2_1.rst``
                 survivor: all equal to the
                 design's
CI10     both    .ci/run on a fresh clone of     n/a        n/a    n/a     n/a       n/a      n/a               ``after_release_2_1.rst``
                 72a1605: PASS, 18 min 46 s
MS1      grade   proofs in steps of the five     n/a        n/a    n/a     n/a       n/a      n/a               ``after_release_2_1.rst``
                 survivors: every step and
                 fault as expected, 179 s and
                 25 s
R9       all     make signoff from a clean       +74.3      0      +10.9   500, 131  0        2,261 um2, 58%    ``after_release_2_1.rst``
                 clone of c553ac2: all eight
                 PASS under the release bars,
                 every own check passes,
                 layouts equal R8r's, 172 min
CI11     both    .ci/run on a fresh clone of     n/a        n/a    n/a     n/a       n/a      n/a               ``after_release_2_1.rst``
                 f1f8134: PASS, 16 min 47 s
B1       both    bench on the repaired lists:    n/a        n/a    n/a     n/a       n/a      n/a               ``release_2_2.rst``
                 every run passes (119 errors
                 before)
TC1      both    trace compares with the two     n/a        n/a    n/a     n/a       n/a      n/a               ``release_2_2.rst``
                 repairs: identical
HS1      all     hand-off constraints read       n/a        n/a    n/a     n/a       n/a      n/a               ``release_2_2.rst``
                 alone: 48 cases within
                 0.001 ps
G24-G27  grade   the grade's top on the          +67.4      0      +12.0   54, 153   0        n/a               ``release_2_2.rst``
                 repaired slice; G27 kept
R11r     all     sign-off --record of all        +64.8      0      +7.5    76, 578   0        2,201 um2, 53%    ``release_2_2.rst``
                 eight on the repaired RTL:
                 all PASS
CI12     both    .ci/run on a fresh clone of     n/a        n/a    n/a     n/a       n/a      n/a               ``release_2_2.rst``
                 3c79647: PASS, 20 min 10 s
CI13     both    .ci/run on a fresh clone of     n/a        n/a    n/a     n/a       n/a      n/a               ``release_2_2.rst``
                 6b26fe0: PASS, 18 min 37 s
R11      all     make signoff from a clean       +64.8      0      +7.5    76, 578   0        2,201 um2, 53%    ``release_2_2.rst``
                 clone of 3c79647: all eight
                 PASS under the release bars,
                 every own check passes,
                 layouts equal R11r's, 143 min
=======  ======  ==============================  =========  =====  ======  ========  =======  ================  ================================

The hold figures up to global routing are the repair's final slack against its 10 ps margin (slice)
and 5 ps margin (top). Run S1's figures are those of the placement check, before hold repair.

Pictures of the routed levels: ``voq_slice_layout.png`` and ``voq_top_layout.png``
(``make picture-slice picture-top``, drawn from the final DEF), and of the 1000 MHz grade's,
``voq_slice_g1000_layout.png`` and ``voq_top_g1000_layout.png`` (``make g1000-pictures``), all of
R11r's build; ``voq_top_congestion.png`` is the 900 MHz top's congestion map (``make
congestion-map-top``). The grade's runs G1 to G27, R7r, R8r, R10r and R11r give the slice's figures in the slack columns and both
levels' overflow; their top figures are in ``release_2_0.rst``, ``release_2_1.rst`` and in the grade's
engineering notes. R7o and R8r give flat timing. Runs G1 and G2 of release 1.0 (outline goals and recorded figures) are older and
have nothing to do with the grade's G1 and G2, whose level reads ``grade``.
