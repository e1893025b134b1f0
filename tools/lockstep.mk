# ------------------------------------------------------------------------------
# lockstep.mk -- simulator command of the lockstep runs
# ------------------------------------------------------------------------------
# Included by lp/lockstep.mk. poppy compiles and runs in one call, from X in
# every register and memory, and exits 1 on $error. Each run takes one thread,
# and lp/lockstep.mk runs four side by side.

LOCKSTEP_SIMULATE = poppy sim --threads 1 --timescale 1ns/1ps --top $(2) -f $(1)
