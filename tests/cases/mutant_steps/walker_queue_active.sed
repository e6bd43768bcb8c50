# The walker's queue[3] is set while it waits in START for the table, so the queue changes while the walker is active
/^        START: begin$/{
n
s/^          if (table_issue) begin$/          queue[3] <= 1'b1;\n&/
}
