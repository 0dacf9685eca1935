read_liberty $::env(LIB)
