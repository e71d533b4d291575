# Detailed route: one log line per router worker and pass, with the worker's box, its time in
# seconds and its violations before and after ("worker (x0 y0) (x1 y1) time T prev_#DRVs A
# curr_#DRVs B"). scripts/route_worker_times.py sums them by region of the floorplan, to find
# where the router spends its time. Logging only: the route is the same with or without it.
set_debug_level DRT autotuner 1
