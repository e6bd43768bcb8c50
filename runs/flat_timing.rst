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

F1 timed the levels of ``slice_signoff_1.rst`` and ``top_first_route.rst``, F2 those rebuilt with
the SRAM pin edges of ``slice_pin_edges.rst``, and F3 the same slices in the top rebuilt with buffers
on its scan outputs (``top_signoff_2.rst``), which is the layout as it stands.

====  =======  ======  ============  ===========  ===========  ==========
Run   Mode     Corner  Setup WNS     Setup TNS    Hold WNS     Hold TNS
====  =======  ======  ============  ===========  ===========  ==========
F1    func     slow    +62.4 ps      0            +18.0 ps     0
F1    func     fast    +282.2 ps     0            +5.9 ps      0
F1    shift    slow    +7,866.7 ps   0            +18.0 ps     0
F1    shift    fast    +8,097.6 ps   0            +5.9 ps      0
F2    func     slow    +78.6 ps      0            +21.4 ps     0
F2    func     fast    +272.5 ps     0            +4.7 ps      0
F2    shift    slow    +7,835.1 ps   0            +21.4 ps     0
F2    shift    fast    +8,083.1 ps   0            +4.7 ps      0
F3    func     slow    +78.6 ps      0            +12.4 ps     0
F3    func     fast    +270.7 ps     0            +3.3 ps      0
F3    shift    slow    +7,854.8 ps   0            +12.4 ps     0
F3    shift    fast    +8,091.1 ps   0            +3.3 ps      0
====  =======  ======  ============  ===========  ===========  ==========

Worst paths of F2 and F3
------------------------

- Setup, func, slow: inside every slice alike, into the walker's queue register
  (``u_walker.queue[5]``), +78.6 ps. In F1 it was the path from a dequeue slot of the request buffer
  to ``u_walker.queue[3]``, +62.4 ps, and the slice alone read +63.4 ps.
- Setup across the boundary, func, slow: a slice's drop report into the top's drop merge
  (``u_drop_merge.pointer[2]``), +141.6 ps.
- Hold, func, fast, F2: the ring node's held data (``u_ring_node.data[17]``, ring_clk), +4.7 ps; on
  clk the return merge's scan input (``u_return_merge.gen_port[0].port_chunk[7]``), +7.9 ps.
- Hold, func, fast, F3: the scan input of a cell bus register (``u_cell_bus.east_stage[89]``), +3.3 ps,
  then the credit fan-out's port queue (``u_credit_fanout.port_queue[4]``), +5.6 ps. The top's hold
  repair aims for 5 ps (``HOLD_SLACK_MARGIN``), so flat timing reads 1.7 ps less than the top alone.
- Hold inside the slices, func, fast: the scan input of a descriptor FIFO word
  (``u_dequeue.u_desc_fifo.g_word[1].word[15]``), +9.5 ps.

Clock arrival
-------------

The registers' clock arrival, midway between early and late, over all of them:

====  ======  ====================  ====================================
Run   Corner  Top registers, mean   Slice registers, mean (range)
====  ======  ====================  ====================================
F1    slow    337.5 ps              331.8 ps (313.4 to 345.2)
F1    fast    196.2 ps              194.0 ps (181.6 to 203.3)
F2    slow    316.0 ps              329.4 ps (312.4 to 343.4)
F2    fast    185.8 ps              194.5 ps (182.9 to 204.8)
F3    slow    330.9 ps              327.0 ps (306.3 to 343.8)
F3    fast    194.5 ps              193.9 ps (178.9 to 207.5)
====  ======  ====================  ====================================

The slices' registers are clocked within 14 ps of the top's own on average. The top's mean includes
its ring_clk registers, which arrive near 100 ps.

Not covered
-----------

The parasitics are the flow's own extraction, one set of RC rules for both corners, as the kit has.
Paths through the SRAMs rest on their typical-only view and are estimates.
