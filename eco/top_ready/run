test=core_ready
