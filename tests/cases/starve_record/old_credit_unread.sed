# A record that is kept but never read by the insertion
s/&& (old_credit || old_starve || over_window)/\&\& (old_starve || over_window)/
