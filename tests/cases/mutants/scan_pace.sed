# scan_pace: u_scanner.pace[2] inverted at the register's output, so every reader sees pace ^ 4
s/pace <= pace + 3'd1;/pace <= (pace ^ 3'b100) + 3'd1;/
s/end else if (pace == 3'd7) begin/end else if ((pace ^ 3'b100) == 3'd7) begin/
