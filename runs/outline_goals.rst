Outline goals at RTL freeze
===========================

The specification's limits now carry each level's outline as a goal on ``die_area_um2``: at most
7,133 um2 for ``voq_slice`` and at most 78,615 um2 for ``voq_top``. The ``eco1`` configurations
include the same limits files. We ran ``signoff lock`` and then the lock, placement and goals checks
on the released layouts (``--only lock,placement,goals`` for the slices, with ``bench`` added at the
top, whose other goals are the bench's flush and dequeue figures), each into a folder of its own.

============== ========= ========================== =========================================
Configuration  Lock      die_area_um2 (limit)       Goals
============== ========= ========================== =========================================
voq_slice      PASS      7,132.8 (at most 7,133)    PASS, 1 of 1
voq_top        PASS      78,615 (at most 78,615)    PASS, 3 of 3
voq_top_eco1   PASS      78,615 (at most 78,615)    PASS, 3 of 3
voq_slice_eco1 PASS      7,132.8 (at most 7,133)    outline PASS; ``eco_cells`` and ``registers``
                                                    need the frozen and size checks, which this
                                                    partial run left out
============== ========= ========================== =========================================

The top's outline (396.144 x 198.45 um) is 78,614.8 um2, which the check prints rounded to 78,615.
The ``eco1`` slice's own goals are judged in its whole run.
