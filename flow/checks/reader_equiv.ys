# Yosys's own reader, as synthesis reads the RTL
# Paths are from the project's root (yosys -q -l build/reader_equiv.log flow/checks/reader_equiv.ys).
# The clock-gate cell and the macro are black boxes in both readings.
read_verilog -lib flow/checks/cells/icg_blackbox.v
read_verilog -lib models/fakeram7_64x256.v
read_verilog -sv rtl/clock_gate.v rtl/sram_64x256.v rtl/queue_context.v
hierarchy -top queue_context
proc; flatten; opt_clean
rename queue_context gold
design -stash gold
# read_slang, as the sign-off rtl check reads it
read_verilog -lib flow/checks/cells/icg_blackbox.v
read_verilog -lib models/fakeram7_64x256.v
read_slang --top queue_context --compat=vcs --ignore-assertions --ignore-timing rtl/clock_gate.v rtl/sram_64x256.v rtl/queue_context.v
hierarchy -top queue_context
proc; flatten; opt_clean
rename queue_context gate
design -stash gate
# equal logic for the queue context unit
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
equiv_make gold gate equiv
hierarchy -top equiv
async2sync
equiv_simple -seq 1
equiv_induct
equiv_status -assert
