Bank parity cases
=================

The bank entries' parity check and its PARITY outcome had no test, because a bad entry cannot be
made from the ports. The ``errors`` run now arms a write fault in the bench's model of the register
file macro (``tb/voq_sram_model.sv``), so that one bank write of each case is stored with chosen bits
inverted, and checks the outcome at the ports and in the status registers (see Bank parity in the
verification notes). The same run now also sends links with bit 42, bit 43 and both wrong between
good links to one queue in every slice. The interface page states the outcome of a bad entry.

Run B1 was made of sign-off groups only, each with ``-j 4`` into a folder of its own:

============================================  ======  ========================  ==============  =======
Configuration and groups                      Result  Lines / branches (%)      Mutants         Time
============================================  ======  ========================  ==============  =======
voq_slice: design, bench, coverage, mutants   pass    99.62 / 98.32 (was 97.9)  28/30, 19/20    342 s
voq_top: design, bench, coverage, mutants     pass    99.35 / 98.08 (was 97.8)  29/30, 19/20    595 s
voq_slice_eco1: design, bench                 pass    not run                   not run         63 s
voq_top_eco1: design, bench                   pass    not run                   not run         66 s
voq_slice: gatesim                            pass    22 of 22 runs                             333 s
voq_top: gatesim                              pass    22 of 22 runs                             161 s
============================================  ======  ========================  ==============  =======

The design check counts no place where the bench reads inside the design. The mutant draw follows the
RTL, which has not changed, and none of its mutants falls in the parity check, so the caught counts
and survivors are those of S7s and T9s. The new cases were seen to fail on faults put into a copy of
the RTL (the check removed, either parity group left out, the check applied to a queue of one chunk,
PARITY counted in REJECTS, the linker reading only one of bits 42 and 43) and with the macro model of
``rtl/models`` in place of the bench's. ``errors`` passed with seeds 1 to 30, and in the four-state
simulator on both revisions. Its length grew from 1,863 to 6,651 cycles.

Not covered: a fault in the next pointer itself, whose outcome (a chunk that the queue does not hold)
the reference model cannot follow, and the flush over a bad entry, which was not seen to fail since
the walker reads no parity. The queue tables have no parity.
