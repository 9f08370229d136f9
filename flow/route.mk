# detailed route
# The first full pass routes one iteration, so that every class of violation
# is known from a routed database, a GDS and a whole sign-off run. At 64
# iterations the router needed more than a session here: in r10 the first
# iteration took 76 to 80 minutes and left 119,697 violations, and the second
# ran at about 100 minutes while the machine swapped
# (runs/r10_first_routed_pass.rst). The router's last iteration is the one
# named, counted from 0: 1 runs two iterations, 0 runs the first alone.
export DETAILED_ROUTE_END_ITERATION = 0
# antenna repair reroutes the whole block after adding its diodes, which on a
# one-iteration database would take as long again; antennas are left to the
# check of the sign-off run in this pass
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
