# THREADS
# Detailed routing is most of the run and scales with threads, so it gets more than the other stages.
# The count is fixed, so that a run repeats.
set_thread_count $::env(DETAILED_ROUTE_THREADS)
