Early constraint checks of both levels
======================================

The continuous-integration flow runs the sign-off command's early check on the placed slice (its
DEF, written from the placed database by ``make place-slice``) and on the top's synthesized netlist.
Both runs failed on their first try, on the same cause.

Failing lines
-------------

::

    FAIL  sdc          12 of 20 items passed, 79 s
            fail input_delay/func: credit_queue[0], credit_queue[1], credit_queue[2] and 28 more:
            no [[timing.port]] gives input_ns (the SDC has [0, 0.4] ns as written at SS); ...
            fail driver/func: clk, credit_queue[0], credit_queue[1] and 110 more: driven by
            BUFx4_ASAP7_75t_L, and no [[timing.port]] gives its driver
    SIGNOFF FAIL voq_slice (not signed off): 4 passed; failed: sdc

The top failed the same items for ``link_ready``, ``ret_credit``, ``drop_ready`` and the scan ports
in the functional mode, and for every port in the shift mode.

Diagnosis and fix
-----------------

The constraints were right, but the sign-off configurations named no limit for these ports, so the
check could not hold the constraints to anything. The locked limits give the top's interface
budgets for the functional mode only, and the slice has no locked port budgets.

- ``signoff/voq_slice.toml`` now lists every slice port budget as the slice constraints state it,
  with the driver and load of every port.
- ``signoff/voq_top.toml`` adds the interface figures that the constraints take for ``link_ready``,
  ``ret_credit`` and ``drop_ready``, 300 ps for the scan ports in both modes, and a shift-mode limit
  of 300 ps for all ports, which every budget in the constraints meets.

=========  ===============  ===================  ========================
Level      Input            Before               After
=========  ===============  ===================  ========================
Slice      ``3_place.def``  FAIL, sdc 12 of 20   PARTIAL, sdc 20 of 20
Top        ``voq_top.v``    FAIL, sdc 17 of 21   PARTIAL, sdc 21 of 21
=========  ===============  ===================  ========================

Both were run again after the list of pending-flush entries grew to 32 and the slice floorplan
changed (see ``slice_first_route.rst``), with the same result: the slice PARTIAL with 12,010 timed
endpoints, the top PARTIAL with 8,032.

Equivalence of the placed slice
-------------------------------

``make equiv-place-slice`` proves the placed, scan-stitched slice equal to its RTL, with
``scan_en`` held at 0 and the scan outputs, which the chains now drive, taken off the reference and
off a copy of the netlist. It passed on both netlists (16 and 32 pending-flush entries). A copy of
the placed netlist with one AND2 turned into an OR2 was reported as not equivalent, naming the
``desc_data[9]`` output.
