test=stream
