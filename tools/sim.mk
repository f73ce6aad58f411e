SIM_THREADS ?= 4

# $(call simulate,FILE_LIST,TOP,LOG,OPTIONS)
# Four states, compiled and run in one call. An $error or a failed assertion gives exit 1.
simulate = poppy sim -f $(1) --top $(2) --timescale 1ns/1ps --threads $(SIM_THREADS) $(4) > $(3) 2>&1

# $(call sim_include,FOLDER)
sim_include = -I $(1)

# The kit's cell models run without their timing, since neither the RTL nor the netlist has delays.
SIM_CELL_OPTIONS = -nospecify

TOOL_VERSIONS += ; poppy --version

# $(call sim_define,NAME=VALUE)
sim_define = -D $(1)
