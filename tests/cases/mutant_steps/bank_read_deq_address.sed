# bank_read, and bank 3 takes the walk's address while the walk reads bank 1, even when the dequeue is granted bank 3
s/(walk_grant && walk_bank == 2'(b))/(walk_grant \&\& ((b == 3) ? {1'b1, walk_bank[0]} : walk_bank) == 2'(b))/
s/bank_address\[7\*b +: 7\] = (deq_grant && deq_bank == 2'(b)) ? deq_chunk\[8:2\] : walk_chunk\[8:2\];/bank_address[7*b +: 7] = (deq_grant \&\& deq_bank == 2'(b) \&\& !(b == 3 \&\& walk_grant \&\& walk_bank == 2'd1)) ? deq_chunk[8:2] : walk_chunk[8:2];/
