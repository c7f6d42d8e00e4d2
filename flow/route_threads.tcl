# Detailed routing on its own thread count, so that its result repeats from run to run
set_thread_count $::env(BIME_ROUTE_THREADS)
