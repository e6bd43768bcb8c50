# The linker takes the free queue number while the walker owns its queue, and the walker's own number otherwise
s/assign walk_queue_fed = walk_owns ? walk_queue : walk_queue_free;/assign walk_queue_fed = walk_owns ? walk_queue_free : walk_queue;/
