# fifo_push: push stuck at 1 in load_new of word 4 of u_dequeue.u_desc_fifo, the only FIFO of width 58
s/assign load_new = push && (push_slot == COUNT_BITS'(w));/assign load_new = (push || (w == 4 \&\& WIDTH == 58)) \&\& (push_slot == COUNT_BITS'(w));/
