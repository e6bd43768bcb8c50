# A record that is never set, so a wrap seen while the queue is empty is lost
s/assign set_old_credit = judge_valid && !cancel && old_starve;/assign set_old_credit = 1'b0;/
