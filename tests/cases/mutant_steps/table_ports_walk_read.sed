# The table ports take the free queue number while the walker reads a table, since the guard leaves out its request
s/assign walk_queue_fed = (walk_request || walk_write) ? walk_queue : walk_queue_free;/assign walk_queue_fed = walk_write ? walk_queue : walk_queue_free;/
