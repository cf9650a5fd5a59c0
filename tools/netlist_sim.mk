# Four-state simulation of a gate-level netlist in Poppy, with timing off and
# the SRAM models' functional view. Library files only fill in modules that
# the sources leave undefined. The run exits 1 on an $error.
# $(call netlist_sim,TOP,SOURCES,LIBRARY,CACHE)
netlist_sim = poppy sim --top $1 -nospecify +define+FUNCTIONAL --timescale 1ns/1ps \
    --threads $(THREADS) --cache $4 $2 $(addprefix -v ,$3)
