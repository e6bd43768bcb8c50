# walk_read_valid: reset value of u_walker.read_valid stuck at 1
0,/read_valid <= 1'b0;/s/read_valid <= 1'b0;/read_valid <= 1'b1;/
