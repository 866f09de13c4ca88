# detailed routing
# Detailed routing runs for at most this many iterations (64 is the router's own limit). The
# first full pass of run 10 stopped after one iteration, which took 70 minutes while the clock
# trunk nets kept their double-spacing rule; what a run leaves open is counted in the stage's
# report and in the sign-off run.
export DROUTE_ITERATIONS = 64
