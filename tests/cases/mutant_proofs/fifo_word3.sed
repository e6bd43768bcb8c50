# Word 3 of the descriptor FIFO loads without a push, into a slot that can still hold a descriptor
s/assign load_new = push && (push_slot == COUNT_BITS'(w));/assign load_new = (push || (w == 3 \&\& WIDTH == 58)) \&\& (push_slot == COUNT_BITS'(w));/
