# Four-state RTL simulation in Poppy on one thread, with the specify blocks of the
# kit's models off, as Verilator builds them. Library files only fill in modules
# that the sources leave undefined. The run exits 1 on an $error.
# $(call rtl_sim,TOP,FILE LIST,LIBRARY,CACHE,PLUSARGS)
rtl_sim = poppy sim --top $1 -f $2 $(addprefix -v ,$3) -nospecify --timescale 1ns/1ps \
    --threads 1 --cache $4 $5
