Integration notes
=================

Benguela-VOQ sits beside one ingress core. The chip carries four of them. The block is hardened as
``voq_top`` with eight ``voq_slice`` partitions inside, and is delivered as GDS, a LEF abstract,
Liberty timing views and a netlist for each level.

Time base
---------

The ingress core stamps each chunk with the time of its oldest packet, in a 16-bit count that it
keeps itself. Our count must follow it. Both advance once every TICK cycles of ``clk``, with TICK
the same in both (reset value 900, one microsecond at 900 MHz).

Our count may lag the ingress core's by up to 255 units. A head stamped ahead of our count then
reads as age 0 and not as a very old one. Age limits must stay below the smallest difference that
a lead of our count could give a fresh chunk, so the two counts should be loaded within a few
units of each other.

Start-up and ``rst_n``
----------------------

After ``rst_n`` the block starts with every queue empty and aging off. Its count restarts at 0,
while the ingress core's count and its return buffers do not restart with it. Software brings the
block up as follows:

#. Wait until STATUS of the top reads bit 8 set (all slice sweeps finished). ``link_ready`` and
   ``deq_req_ready`` rise at the same time.
#. Write TICK if it differs from 900.
#. Write TIME with the ingress core's count. This marks a credit at the new count on every queue,
   so no queue looks starved from the jump.
#. Program AGE_LIMIT and STARVE_WINDOW of every class in every slice, all below 0x7FFF.
#. Wait until the chunk-return receiver has sent every ``ret_credit`` pulse it owed from before the
   reset. Until then a return port could send more chunks than the receiver has room for. The
   counters never exceed 8, so pulses that arrive late do no harm.
#. Set CTRL bit 0 in each slice.

Queues that held chunks before ``rst_n`` are forgotten. Their chunks are not returned. The ingress
core must treat them as lost or reclaim them itself.

Chunk returns
-------------

The receiver of returned chunks grants eight credits per port at reset and sends one
``ret_credit`` pulse per chunk it has taken off its buffer. Each port may be used by any slice, so
the receiver must not depend on the port that a chunk arrives on.

Register ring
-------------

Our node answers requests whose hop count is 0 and forwards all others with the hop count reduced
by one. Software addresses the manager of ingress core n with a hop count equal to the number of
ring nodes ahead of it. A ``ring_rst_n`` while a request is held drops it with no response, so
software repeats an access that times out.

Cell bus
--------

The neighbor's 576-bit cell bus enters at the west edge and leaves at the east edge two cycles
later, through our flops. It has no reset and no enable. Its wires run on M6 and M7 over the block.
