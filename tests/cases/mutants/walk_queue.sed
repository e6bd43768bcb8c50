# walk_queue: u_walker.queue[3] stuck at 1 in IDLE while pick_valid is low
/^        IDLE: begin$/{
n
s/^          if (pick_valid) begin$/          queue[3] <= 1'b1;\n&/
}
