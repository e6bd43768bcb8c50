ECO 2 in metal: runs M0 and M1, and ECO 1 on the new base (EC18)
================================================================

The ECO 2 stage was first run on the base with spare cells of run SP2 and its ``eco1``. Later runs
took the merged base of commit 2ba26c5, with the slice's new hold and setup margins (HM9), the bank
gap of 11 um and the top's port path placement.

M0: the offer gate short of setup
---------------------------------

On SP2's ``eco1`` the stage built the change from islands 2 and 4 and routed it clean, but two paths
through it kept little setup at SS:

.. code-block:: text

   path offer_gate spare_4_AND2x2_0 setup_ps 2.7 to u_flush_list/walking[8]$_SDFFE_PP0P_/D
   path read_merge spare_2_OR2x2_0 setup_ps 12.5 to u_regs/reg_rdata[1]$_SDFFE_PP0P_/D

The first runs from a dequeue request through the list's removal compare and oldest-entry search to
``pick_valid``, the walker's start and back to the list's walking bits, 26 gates with the capture
clock 46 ps earlier than the launch. The AND gate and its wire add 38 ps. The second runs from
``reg_valid`` at its port budget through the read multiplexer. A metal change can resize nothing on
these paths, so the base flow now keeps 60 ps in hand on the paths into the walking bits, the walker
registers that a start loads and the read data registers (``SLICE_ECO2_HEADROOM``). An early hold
of 0.9 ps on the hold bit's own loop through two gates went to 21 ps with a spare buffer in the
loop (``hold_delay``).

EC18: ECO 1 read two inputs with the wrong polarity
---------------------------------------------------

With the register block and the list kept as modules, the routed ``eco1`` slice was no longer
equivalent to its RTL (``eco1-equiv-layout``, and the sign-off's ``equiv`` on 34 SRAM inputs):

.. code-block:: text

   Found difference for PO: u_bank1.u_macro.ren_in (index 0)
   suspect: u_bank_arbiter/eco1_236_ (OA211x2_ASAP7_75t_SL) net _01525_

Placement's timing repair had taken apart the inverter pair ``_07853_`` and ``u_bank_arbiter/_161_``
between ``u_dequeue.read_busy``'s QN and the arbiter, so that the old gate's pin now carried the
complement of ``deq_request``. The stage took its copies' inputs from the old gates' pins and so read
``deq_request`` and three ``link_chunk`` bits inverted. The stage now follows each input back
through buffers and inverters to its driving cell, in the synthesized slice and in the layout, and
takes the complement where the counts of inverters differ; it stops where the driving cells differ.
The log names the four inputs, and both the own check and the sign-off's equivalence passed after.
Release 1.1's base had no such pair at the boundary.

M0b: no net carried the list's offer
------------------------------------

With the slice's new margins, repair merged the list's last OR gate into the walker's logic, and
neither the gate ``u_flush_list/_6025_`` nor the port's net ``_01409_`` remained in the layout, so
the stage stopped with ``the layout has no cell u_flush_list/_6025_``. The base flow now keeps that
net whole (``KEPT_PORT_NETS = u_flush_list.pick_valid``, set dont_touch after the floorplan), and the
stage finds it by the synthesized slice's connection to the port.

M1: the change on commit 2ba26c5
--------------------------------

.. code-block:: text

   cut driver u_flush_list/_6025_ Y of _01409_
   cut load u_regs/reg_rdata\[1\]$_SDFFE_PP0P_ D of u_regs/_1012_
   nets_rerouted 27
   antenna_nets 0
   change worst_setup_ps 99.3 floor 4.4 worst_hold_ps 16.4 floor 1.8

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - M0 (SP2's ``eco1``, no headroom)
     - M1
   * - Worst setup through the change, SS
     - +2.7 ps
     - +99.3 ps
   * - Worst hold through the change, FF
     - +15.9 ps
     - +16.4 ps
   * - Spares used
     - 11
     - 11 (8 in island 3, 3 in island 4)
   * - Wire added
     - not measured
     - +354.7 um, M2 to M5

The routed ``eco2`` slice was first refused by the equivalence checker (the hold flop's scan net
had lost its driver, which the stage now stops on) and then found no relation between the RTL's
``flush_hold`` and the spare flop. From one clock of ``rst_n`` low it is equivalent. The sign-off of
``voq_slice_eco2`` on an earlier M1 layout passed ``frozen`` (``base_layers``, ``clock_tree`` and the
rest), ``equiv``, ``rtl``, ``slack``, ``electrical``, ``routing``, ``drc`` and ``lvs``; its bench,
power and drop groups did not run, since the bench copy had not been made. The whole sign-off of all six
configurations is run R4r.
