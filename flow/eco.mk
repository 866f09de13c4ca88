# port clock balance on the routed database (eco_balance.tcl)
# Clock gates whose port registers come on average more than ECO_PORT_SKEW_TARGET ps before the
# mean clock arrival at SS get delay buffers of ECO_PORT_DELAY_CELL on their output until the
# earliest is within the target, at most ECO_PORT_DELAY_BUFFERS. Leaves of port registers as far
# after it get a faster Vt. The target is the port skew limit (57.1 ps, 5% of the period) less
# about a third, for the kit update and the repair stage's later swaps (the kit update moved one
# register 4.8 ps on run 122). Endpoints then under ECO_HOLD_BUFFER_MARGIN ps of hold, with
# ECO_HOLD_SETUP_GUARD ps of setup (below), get a buffer of ECO_HOLD_BUFFER_CELL at their pin.
export ECO_PORT_SKEW_TARGET   = 40
export ECO_PORT_DELAY_BUFFERS = 3
export ECO_PORT_DELAY_CELL    = BUFx4_ASAP7_75t_R
export ECO_HOLD_BUFFER_MARGIN = 3
export ECO_HOLD_BUFFER_CELL   = BUFx2_ASAP7_75t_R

# check of the balance's nets by the router's own checker (eco_patch.tcl), with the kit-update
# ECO's settings (flow/kit.mk)
export ECO_CHECK_GCELLS       = 8000
export ECO_CHECK_KEEPOUT      = 10

# Vt swaps on the routed database
# Rounds of swaps to a faster Vt, for slew drivers and for the clock leaves of endpoints with
# less than ECO_SWAP_HOLD_MARGIN ps of hold. In the fourth pass, six swaps cleared 9 slew pins
# 1.6 ps over at FF and 5 hold endpoints 1.8 ps short at FF (run 55).
export ECO_SWAP_ROUNDS      = 3
export ECO_SWAP_HOLD_MARGIN = 1.0

# clock pin slew at SS
# 68 ps at SS is 50 to 57 ps at TT (doc/plan.rst, Clock trees), against sign-off's 60 ps there.
# On run 117 the kit update's 10% of wire capacitance took one pin from 58.2 to 61.9 ps at TT
# (79.6 ps at SS); the next worst was 49.8 ps.
export ECO_CLOCK_SLEW       = 68

# setup margin for the kit update by Vt swaps
# The kit update took 31 ps of setup at SS from the third pass and its swaps another 6.3 ps
# (runs 50 and 51), so the routed database keeps 38 ps (doc/plan.rst, Kit update margins). Up to
# ECO_SETUP_ROUNDS rounds swap the two slowest cells of each worst path under that target to a
# faster Vt, each only where its output keeps ECO_SETUP_HOLD_GUARD ps of hold.
export ECO_SETUP_TARGET     = 38
export ECO_SETUP_ROUNDS     = 12
export ECO_SETUP_HOLD_GUARD = 10

# hold on the data path by Vt swaps
# Endpoints under ECO_HOLD_DATA_MARGIN ps of hold after the leaf swaps get up to two cells of
# their worst hold path, nearest the endpoint first, in a slower Vt, each where its output keeps
# ECO_HOLD_SETUP_GUARD ps of setup. On the fifth pass four input-port paths of the read data
# (an input buffer and one placement buffer, both LVT) missed hold by up to 6.1 ps at SS.
export ECO_HOLD_DATA_MARGIN = 1.0
export ECO_HOLD_SETUP_GUARD = 60

# repair after routing
# Off. In its first iterations the detailed router loads every tile of the block and holds a
# quarter of them at a time, whatever is left to route, so the repaired block took about 1 GB
# for each percent of the first iteration (29 GB at 20% on the second pass, run 11). The
# repair's nets are therefore routed in scratch sessions of their own windows (eco_route.tcl).
# On the third pass the hold repair gave 163 cells and 334 nets in 11 groups of up to 3,000
# gcells. Through make eco, the first five groups (2,576 to 2,803 gcells) routed in 26 minutes,
# and the sixth (27 nets, 2,434 gcells) was stopped by the 9 GB memory limit at 70% of its first
# iteration, with 5.3 GB in the scratch session beside the repair session's 3.2 GB. Outside
# make, a dense group of the remaining nets (38 nets, 2,499 gcells) left 118 violations after
# the first iteration and had not finished the second after 12 minutes (6.5 GB).
# The scratch router's own count is not a sign-off check either. Around the largest group,
# check_drc on the copied wires found 141 markers against 11 on the routed database, because
# nets that only passed through a window were dropped with their pins. With those nets held, the
# same 47 nets routed without violations in two rounds (8 minutes), and check_drc still found 30
# markers there.
export ECO_REPAIR = 0

# detailed routing of the repair's nets
# A window is a net's pins and guides with ECO_WINDOW_MARGIN gcells around them. The wires of
# other nets whose pins come within ECO_WIRE_REACH gcells of a window are held there as special
# wires. A group's windows cover at most ECO_GROUP_GCELLS gcells, and its session runs the
# first ECO_ROUTE_ITERATIONS steps of the router's schedule. Nets still in violation, and the
# held nets at those violations, are routed again in the next round, up to ECO_ROUTE_ROUNDS.
export ECO_ROUTE_THREADS    = 4
export ECO_WINDOW_MARGIN    = 2
export ECO_WIRE_REACH       = 8
export ECO_GROUP_GCELLS     = 2500
export ECO_ROUTE_ITERATIONS = 4
export ECO_ROUTE_ROUNDS     = 3
