ECO 1 layout stage on a split buffer
====================================

``make eco1-layout-fault`` builds a base in which an old arbiter gate reads one input through a
buffer outside the arbiter, and passes only if the ECO 1 layout stage stops on that buffer (ECO 1
notes, Cells outside the arbiter). Its case named input B of ``u_bank_arbiter/_286_``, a generated
cell of release 1.0's base. On release 1.1's base the cell of that name is another gate, the copies
read the function behind the buffer, the stage reused it and ran to its end, and the target failed.

The target now takes its pins from the base and the stage's own report: every input of a removed
gate whose net another removed gate drives, in the report's order, of which it tries the first four.

EC17, on the base and ``eco1`` layout of R3r (release 1.1's code), found 130 such pins and stopped on
the first:

::

    eco1-layout-fault: u_bank_arbiter/_161_ A: the stage stopped on the buffer (.../fault_split_buffer/try1)

The completing branch was run once by hand, with the list of pins reordered so that input A of
``_294_`` came first:

::

    eco1-layout-fault: u_bank_arbiter/_294_ A: the stage completed, a copy reads the function
    eco1-layout-fault: u_bank_arbiter/_161_ A: the stage stopped on the buffer (.../fault_split_buffer/try2)

There the stage reused the buffer for the copies' net ``_021_`` (``reused split_buffer
BUFx2_ASAP7_75t_L as _021_ on 2 pins of the copies``), removed 88 gates and closed at +14.0 ps of
setup. With ``_294_`` alone in the list the target failed with ``the stage stopped on none of the 1
pins tried``.
