# detailed routing
# The first full pass stops detailed routing after this many iterations, so that a routed
# database, a GDS and a sign-off run exist within one working session: the first iteration alone
# takes well over an hour on 14 threads (runs/09_detailed_route.rst). What is left open is
# counted in the stage's report and in the sign-off run. Set it to 64 (the router's own limit)
# for a routing to the end.
export DROUTE_ITERATIONS = 1
