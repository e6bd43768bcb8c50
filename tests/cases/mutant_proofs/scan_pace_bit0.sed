# pace[0] inverted at the register's output, which halves the scanner's request interval
s/pace <= pace + 3'd1;/pace <= (pace ^ 3'b001) + 3'd1;/
s/end else if (pace == 3'd7) begin/end else if ((pace ^ 3'b001) == 3'd7) begin/
