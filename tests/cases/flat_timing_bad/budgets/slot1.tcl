# SLOT
dict set budget slot 1
dict set budget instance u_engine1

# CLOCK
dict set budget pin_arrival_ps 40.0
dict set budget engine_latency_ps 200.0
