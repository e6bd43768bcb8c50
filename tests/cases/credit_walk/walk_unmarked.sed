# A list that never marks its walked entry, so that a credit can remove it during the walk
s/end else if (start && oldest\[i\]) begin/end else if (1'b0) begin/
