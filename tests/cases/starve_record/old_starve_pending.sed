# The surviving mutant: a starve of 0x8000 or more never counts, so no wrap is recorded
s/assign old_starve = !judge_pending && judge_starve\[15\];/assign old_starve = 1'b0 \&\& judge_starve[15];/
