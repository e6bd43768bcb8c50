Hand-off views and their checks
===============================

``make handoff`` writes the views of both revisions from the routed databases that their sign-off
judged (base: runs T9s and S7s, eco1: runs T9e and EC2s) into ``build/handoff/base`` and
``build/handoff/eco1``. ``make check-handoff`` holds the top's LEF abstract and timing models to the
routed layout, and ``make check-handoff-faults`` shows that both checks fail on a bad input. The runs
below were made on the databases of runs T9 and EC2, with the scripts of ``flow/handoff.mk``.

What is built
-------------

Each revision's folder holds the merged GDS, the LEF abstract of both levels, a Liberty model of both
levels at the slow, fast and typical corners with the insertion delay of each clock (``.clock``),
both levels' routed netlists and parasitics, and both levels' constraints. The top's abstract and
models are written by ``flow/scripts/top_views.tcl`` in one session for each corner, from the
constraints without driving cells, as the slice's views are. The rest are copies.

- The abstract has the 396.144 x 198.45 um outline, all 1,529 signal pins (on M4, M6 and M7), and
  VDD and VSS with 73 M7 straps each, which the top's grid already makes pins. The supply pins also
  hold the M1 and M2 rail ends and the M6 strap ends at the die edges, as the routed DEF has them.
  Obstructions cover M1 to M7 and the threshold-voltage layers.
- The models have setup and hold at 726 inputs, a recovery check alone at ``rst_n`` and
  ``ring_rst_n`` (their hold is a false path), clock-to-output at all 798 outputs, and the clock tree
  paths, pulse width and period of ``clk`` and ``ring_clk``. ``test_mode`` has no arc, because every
  mode holds it by case analysis. Insertion at the top's own registers is 286.8, 172.1 and 213.8 ps
  for ``clk`` and 82.2, 50.0 and 61.9 ps for ``ring_clk`` (slow, fast, typical).
- The constraints are the source files, which the sign-off reads with ``SIGNOFF_MODE`` set to
  ``func`` or ``shift``. We first wrote them out as evaluated for each mode, but the register that a
  port budget counts from then depends on the timer and its parasitics: the router chose
  ``u_desc_merge.output_data[24]``, OpenROAD on the same parasitics ``u_cell_bus.east_stage[391]``
  and the sign-off ``u_cell_bus.east_stage[197]`` (func, slow), whose clock arrivals differ by up to
  9 ps.
- The flow extracts one set of parasitics for each level, so each SPEF serves every corner.

The port models
---------------

``scripts/port_timing.tcl`` times the top's ports twice at one corner in one mode: flat, with both
routed netlists and the slice's parasitics read for each copy, and through the model, wired to ports
of the same names. Both read the top's constraints with their drivers and loads, before the clocks
propagate, so every budget counts from the clock's edge at its port. The figures are the worst setup
and hold slack at each input and the latest and earliest clock-to-output time at each output.
``scripts/compare_port_timing.tcl`` fails when a figure differs by more than 8 ps, or is timed in one
design only. The modes are func, shift and the flow's mode that the models are written from, which
alone leaves ``scan_en`` free.

The tolerance is the constraints' hold uncertainty. A model more optimistic than that could hide a
hold miss at the chip's receiving register, and a more pessimistic one has the chip close timing
that is not there. Percent is of the flat figure.

With the committed constraints every case of both revisions passed. These runs were made in an
unpacked copy of commit d47c4c3 with the hand-off scripts added. The two revisions gave the same
worst figures to 0.01 ps.

==============  =====================================  ===============================  ===========
Figure          Worst difference, model minus flat     Most optimistic                  Ports
==============  =====================================  ===============================  ===========
Setup           -6.64 ps, ``scan_in[33]``, slow shift  1.79 ps                          727 to 728
Hold            +4.92 ps, ``cell_in[283]``, slow func  4.92 ps (3.03%)                  725 to 726
Clock to out    +4.05 ps, ``scan_out[9]``, slow        0.00 ps                          798
Clock to out,   +2.58 ps, ``scan_out[20]``, slow       2.58 ps (0.49%)                  798
earliest
==============  =====================================  ===============================  ===========

The largest share is 3.61% at ``cell_in[283]`` (fast, hold, +3.18 ps of -88.0 ps). The worst
corner is the slow one (6.64 ps), then typical (4.39 ps) and fast (4.08 ps). ``cell_in[283]`` has
the worst hold figure at every corner: its port net loads the driver with 20.5 fF, mostly wire,
whose resistance the model's pin capacitance cannot carry. The figures left untimed in both designs
are the hold of the two resets, ``test_mode``, and ``scan_en`` in func and shift, which hold it by
case analysis.

Models written without the constraints' derates gave the same clock-to-output figures, but their
setup and hold figures drifted by 21 to 22 ps on average (39.5 ps worst, slow corner), because a
check arc holds the derated insertion delay of the clock. The models are therefore written with the
derates.

How the shift mode is timed
---------------------------

The models are written in the flow's mode: functional clock periods, ``test_mode`` low and
``scan_en`` free. A Liberty arc carries no period, so the shift mode is timed through the same
models with the shift constraints (both clocks at 10 ns, ``scan_en`` and ``test_mode`` high). The
shift-mode comparison above is that case. We also wrote models in the shift mode itself, but at the
slow corner they were 30.2 ps pessimistic in hold at ``deq_desc_ready`` and 11.0 ps in setup at
``deq_req_valid``, on the committed constraints, so one model a corner serves both modes.

``test_mode`` high takes each reset past its synchronizer, and the models do not carry that bypass.
A first rewrite of the reset exceptions (run X2 in ``top_exceptions.rst``) gave ``rst_n`` and
``ring_rst_n`` the scan ports' 300 ps budget and a hold check in shift mode. On those constraints the
check failed at exactly these two figures of each corner, both revisions alike (H2), and every other
figure stayed within 8 ps::

    MISS slow shift ring_rst_n hold: flat -43.79 ps, model 149.09 ps, difference +192.88 ps
    MISS slow shift rst_n hold: flat -184.51 ps, model 316.76 ps, difference +501.27 ps
    MISS fast shift rst_n hold: flat -117.02 ps, model 174.19 ps, difference +291.21 ps
    MISS typical shift rst_n hold: flat -139.97 ps, model 227.34 ps, difference +367.31 ps

The model was optimistic there, so the constraints now hold both resets high in shift mode (run X3),
as the tester does while it shifts. Flat timing then cuts the paths that the held resets gate, and
at three outputs the model is slower than flat timing in shift mode (H3, base)::

    PESSIMISTIC slow shift deq_req_ready clock_out_max: flat 539.32 ps, model 721.07 ps, difference +181.75 ps
    PESSIMISTIC slow shift link_ready clock_out_max: flat 551.54 ps, model 752.17 ps, difference +200.63 ps
    PESSIMISTIC slow shift ring_in_ready clock_out_max: flat 264.61 ps, model 332.70 ps, difference +68.09 ps

The fast and typical corners show the same three outputs, by 40 to 141 ps. These arcs run from the
reset synchronizers' second stage through the test bypass, which shift mode's case analysis closes.
Every arc of the model is checked both ways in the flow's mode, where no reset is held and
``scan_en`` is free, so in shift mode the check bounds only the optimistic side, at 8 ps, and prints
the pessimistic figures. Every case of both revisions then passed. Note also that the router writes
a model without the exceptions that have ``-to`` or ``-through``, so exceptions that name the
synchronizers' pins cannot reach a model.

The LEF abstracts
-----------------

``scripts/check_lef_pins.tcl`` compares an abstract with the routed DEF: outline, pin names,
directions and uses, every pin shape with its layer and position, each supply strap of the named
layer as a pin shape of its net, and an obstruction on every routing layer. Both levels pass::

    check_lef_pins: 1531 pins (1529 signal), M7 straps VDD 73, VSS 73, obstructions on M1 to M7, shapes reach 23 nm outside the outline
    check_lef_pins: 251 pins (249 signal), M5 straps VDD 19, VSS 19, obstructions on M1 to M5, shapes reach 0 nm outside the outline

The top's obstructions reach 23 nm above and below the outline, and its M7 supply pins 9 nm, as the
straps do in the routed DEF. Neither check fails on that.

Faults found
------------

``make check-handoff-faults`` runs the pin check on the cases in ``tests/cases/handoff_pins``: the
correct abstract passes, and one with ``data_out`` moved by 48 nm and one without its second VDD
strap fail::

    MISS pin data_out: 1 shapes in the LEF, 1 in the DEF; not in the LEF {M6 19931 6984 20000 7016}, not in the DEF {M6 19931 7032 20000 7064}
    MISS strap of VDD on M7 at 15528 0 16072 10000 is no pin shape of VDD in the LEF

It then raises both setup tables of ``link_valid`` in a copy of the base model at the slow corner by
12 ps (``tests/cases/handoff_model/lengthen_arc.tcl``). The comparison fails at that port alone::

    MISS slow func link_valid setup: flat 607.93 ps, model 597.42 ps, difference -10.51 ps

Run times
---------

On 4 threads, committed constraints: ``make handoff`` 15 s for both revisions, ``make check-handoff``
85 s for both (18 timing sessions each), ``make check-handoff-faults`` under 15 s. On the rewritten reset
exceptions the check took 95 s for both. The runs were made with ``-o`` on the final files of both
levels, because the checkout's files were newer than the build.

Not covered
-----------

- Paths through the SRAMs rest on their typical-only view, with its 10% derate.
- The slice's own views are copied as they stand. The pin check was run on the slice's abstract,
  but no model check, since the top's sign-off already times the top by them.
- The merged GDS, netlists and parasitics are copies of the files that the sign-off judged and were
  not checked again.
