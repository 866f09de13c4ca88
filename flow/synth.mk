export VERILOG_FILES ?= $(addprefix $(PROJECT_DIR)/,$(shell $(PYTHON_EXE) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_DIR)/design.json))

# adders and multiplexers are left to abc, which maps for delay
export ADDER_MAP_FILE        =
export SYNTH_ARGS            = -noabc
export SYNTH_MEMORY_MAX_BITS = 65536
