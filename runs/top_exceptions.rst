Top: timing exceptions narrowed to what they bound
===================================================

The top's sign-off (T9s) counted 12 exceptions and 1,836 excepted endpoints. Its constraints bounded
every path from each reset port by one period of the port's clock without a hold check, and each
direction between clk and ring_clk by the clk period, and their comments spoke of the synchronizers'
clear pins alone. We listed what each exception reaches on the routed top of run T9, took the resets
out of the shift mode, where nothing that shifts reads them, gave the func mode's reset bounds a
reason that says what they reach, and named the crossing's own registers. The layout was not
changed. Every timing run below was made on the layouts of T9 (base) and T9e (eco1).

Cause
-----

``make exceptions-top`` (``flow/scripts/top_exceptions.tcl``) reads the routed top with the flow's
parasitics, the slices by their slow views and the constraints in each mode. It lists each
exception's endpoints by unit and register, and fails when a file cannot be read or an exception
reaches nothing. On a copy of the committed constraints it gave the counts of sign-off's run X0 line
for line::

    func   voq_top_head.sdc:97    set_max_delay          384 endpoints
    func   voq_top_head.sdc:101   set_max_delay           12 endpoints
    func   voq_top_head.sdc:109   set_max_delay           34 endpoints
    func   voq_top_head.sdc:113   set_max_delay           30 endpoints
    shift  voq_top_head.sdc:97    set_max_delay          383 endpoints
    shift  voq_top_head.sdc:101   set_max_delay           11 endpoints

- The reset bounds reached 2 clear pins each, and beyond them every synchronously reset register of
  the domain (369 data pins and 10 clock gate enables for ``rst_n``, 8 registers for ``ring_rst_n``)
  and the port readies. In func mode the timer does not trace a flop's clear to its output. It
  reaches those registers through the reset's own input to the test bypass behind the synchronizer
  (``reset_out_n = test_mode ? reset_in_n : stages[1]``, mapped to an OA222 with a redundant term).
  That input cannot change the bypass output while ``test_mode`` is low, but the route from the
  bypass on is the one that the assertion takes. In shift mode, with ``test_mode`` high, the same
  bound covered the reset's real path to every register.
- The crossing bounds reached only the handshake in both sign-off modes: the ring node's ``data``
  (32), ``header[12]`` and acknowledge synchronizer from ``rdata``, ``error`` and ``ack``, and the
  register bus's ``address`` (12), ``wdata`` (16), ``write`` and request synchronizer from
  ``header``, ``data`` and ``request_held``. In the flow, where ``scan_en`` is free and timed at clk,
  the bound into ring_clk also took ``scan_en`` to the scan enables of 70 ring_clk flops and 2 clock
  gates.

Fix
---

- Shift mode holds both resets high by case analysis, as the tester does while it shifts. With
  ``scan_en`` high every scan register takes its scan input, and ``test_mode`` takes the resets past
  the synchronizers, so nothing that shifts reads them, and no reset exception is left in that mode.
- In func mode every path from a reset keeps the old bound, one period of its clock, with a reason
  that names what it reaches: the clear pins, and the assertion into the domain's synchronously reset
  registers and port readies along the bypass route.
- The crossing bounds name the handshake's registers in both sign-off modes.
- The flow keeps the old reset and crossing bounds, see below.

Two trials came first:

- X1 timed the resets in shift mode as ports, with the scan ports' budget of 0 to 300 ps and a hold
  check, and with no bound at the clear pins. Removal then failed at all four clear pins, where the
  port's path is a single input buffer::

    fail removal/shift/SS: -0.030234 ns (at least 0), rst_n to u_clk_reset_sync.stages[0]$_DFF_PN0_/RESETN; 4 of 4 endpoints miss, by 0.1019 ns in all
    fail removal/shift/TT: -0.026071 ns (at least 0), rst_n to u_clk_reset_sync.stages[0]$_DFF_PN0_/RESETN; 4 of 4 endpoints miss, by 0.08094 ns in all
    fail removal/shift/FF: -0.022666 ns (at least 0), rst_n to u_clk_reset_sync.stages[0]$_DFF_PN0_/RESETN; 4 of 4 endpoints miss, by 0.07469 ns in all

  At SS the reset arrives at 335.4 ps against the flop's clock at 323.1 ps plus 8 ps of uncertainty
  and 34.6 ps of removal time.
- X2 added a bound from each reset to its clear pins in both modes and kept the port budget in shift
  mode. It passed timing and crossings (16 exceptions, 1,064 excepted endpoints, shift setup
  +7,868.1 ps at SS), but the top's port models cannot carry it. They are written with
  ``test_mode`` low and have no path through the bypass, so the hand-off model check found the
  resets' hold in shift mode 501.3 ps more optimistic in the model than in flat timing (slow
  corner). Since the resets do nothing in shift mode, X3 holds them there instead.

The flow reads the file without ``SIGNOFF_MODE``. Trials in a scratch folder showed that it must
keep the old bounds to build the same top:

- With clear-pin bounds written beside the wider reset bounds, at the same value, the flow built a
  different layout (94,054 DEF components against 93,449).
- With the crossing bounds naming registers, the floorplan's scan swap replaced the named flops,
  the timer dropped all four bounds with a warning for each (``tools/log_excerpts.rst``), and
  placement ran without them.

The flow's branch of the final file gives the same commands in the same order as before. With X2's
file, whose flow branch was the same, the flow from synthesis to the final report in a scratch folder
at 4 threads (X2f) gave a netlist, DEF and SPEF byte for byte equal to T9's.

Results
-------

``signoff run signoff/voq_top.toml --only timing,crossings`` on the committed constraints (X0) and
on the new ones (X3), and ``signoff/voq_top_eco1.toml`` on the new ones (X3e). Slack is in ps,
setup/hold.

=======================  ====================  ====================  ====================
Figure                   X0 (before)           X3 (after)            X3e (eco1, after)
=======================  ====================  ====================  ====================
Verdict                  PARTIAL, 9 passed     PARTIAL, 9 passed     PARTIAL, 9 passed
Exceptions               12                    13                    13
Excepted endpoints       1,836                 1,048                 1,048
func, SS                 +120.9 / +23.6        +120.9 / +23.6        +120.9 / +23.6
func, TT                 +240.3 / +12.8        +240.3 / +12.8        +240.3 / +12.8
func, FF                 +280.7 / +7.2         +280.7 / +7.2         +280.7 / +7.2
shift, SS                +7,911.3 / +23.6      +7,911.3 / +23.6      +7,911.3 / +23.6
shift, TT                +8,044.4 / +12.8      +8,044.4 / +12.8      +8,044.4 / +12.8
shift, FF                +8,118.1 / +7.2       +8,118.1 / +7.2       +8,118.1 / +7.2
=======================  ====================  ====================  ====================

The eco1 top's own report of run T9e, made on the committed constraints, gave the figures of X0.
Sign-off counts each bound and its hold exception apart: 920 excepted endpoints in func mode, as
before, and 128 in shift mode, where there were 916. The exception count includes the case analysis
statements. The crossings check passed with the same counts as before (455 crossings, each listed),
and its notes say that shift mode only shifts scan chains and that both resets are bounded by
``set_max_delay`` alone. ``make exceptions-top`` on the new constraints lists the same counts::

    func: 8 exceptions, 920 excepted endpoints
    shift: 4 exceptions, 128 excepted endpoints

Flat timing reads the top's constraints too. Its func mode is unchanged by the new file, and its shift
mode now times no reset path; the release run gives its figures.

Checks of the listing script
----------------------------

The script failed, as it should, on a missing DEF (``cannot read .../voq_top.def``), on a copy of
the constraints with a bound between two ports that no path joins (``nothing is matched by
bad_unmatched.sdc:169``), and on a draft that bounded the reset ``-through`` the synchronizer's
output, which the timer does not reach. A copy with a full false path listed that path's one
endpoint.

Not checked
-----------

- The whole sign-off was not run on these constraints before the release run; only the timing and
  crossings groups were.
- The eco1 top's figures before are those of its signed-off run T9e, not of a run of our own.
- The flow was not run again on the final file, whose flow branch equals X2's; the release run
  rebuilds the top from synthesis.
- The script's slack figures use the flow's parasitics, so only sign-off's are quoted here.
- Assertion through the synchronizer's clear to the domain's registers is not timed as such. The
  bound at the clear pins and the release path from the second stage, timed as a clk path, cover its
  two parts.
