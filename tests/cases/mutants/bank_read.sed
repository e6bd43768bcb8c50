# bank_read: walk_bank[1] stuck at 1 in the walk's term of bank_read[3], so bank 3 also reads when the walk reads bank 1
s/(walk_grant && walk_bank == 2'(b))/(walk_grant \&\& ((b == 3) ? {1'b1, walk_bank[0]} : walk_bank) == 2'(b))/
