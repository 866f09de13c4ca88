# Cells that placement and repair add get their supplies here, so that every stage's database
# is fully connected.
global_connect
