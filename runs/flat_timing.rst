Flat timing of the routed hierarchy
===================================

``make flat-timing`` times the routed top with its eight routed slices as one design
(``flow/scripts/flat_timing.tcl``): each level's final netlist, the top's extracted parasitics, and
the slice's read once for each copy under its instance path. It runs one session for each mode and
corner, with the top's constraints on the built trees and the SRAMs' 10% derate. It fails when a
slice is missing, when a net with a load has no parasitics, or when setup or hold is missed; a copy
of the constraints at a 700 ps period was seen to fail it (setup -348.7 ps).

Results
-------

=======  ======  ============  ===========  ===========  ==========
Mode     Corner  Setup WNS     Setup TNS    Hold WNS     Hold TNS
=======  ======  ============  ===========  ===========  ==========
func     slow    +62.4 ps      0            +18.0 ps     0
func     fast    +282.2 ps     0            +5.9 ps      0
shift    slow    +7,866.7 ps   0            +18.0 ps     0
shift    fast    +8,097.6 ps   0            +5.9 ps      0
=======  ======  ============  ===========  ===========  ==========

Worst paths
-----------

- Setup, func, slow: inside every slice alike, from a dequeue request slot of the request buffer
  (``u_request_buffer.g_slot[1].deq_word[6]``) to the walker's queue register (``u_walker.queue[3]``),
  through 28 cells, +62.4 ps. The slice alone reads +63.4 ps on the same path.
- Setup across the boundary, func, slow: slice to the top's drop merge (``u_drop_merge.pointer[2]``),
  +141.4 ps.
- Hold, func, fast: the top's cell bus (``u_cell_bus.west_stage[202]``), +5.9 ps; the credit fan-out
  and the drop merge's scan inputs follow at +7.4 to +7.9 ps.
- Hold inside the slices, func, fast: the scan input of a descriptor FIFO word
  (``u_dequeue.u_desc_fifo.g_word[1].word[14]``), +9.5 ps. The slice alone reads +9.7 ps, so flat
  timing costs the slice 0.2 ps of its 10 ps hold margin.

The registers' mean clock arrival is 337.5 ps in the top and 331.8 ps in the slices at the slow
corner, 196.2 and 194.0 ps at the fast corner (``top_first_route.rst``).

Not covered
-----------

The parasitics are the flow's own extraction, one set of RC rules for both corners, as the kit has.
Paths through the SRAMs rest on their typical-only view and are estimates.
