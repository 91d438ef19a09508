# simulator of the reset, scan, held word and lockstep checks
# @FILES@ and @TOP@ are filled in by the check scripts. Timing checks and path delays are off, since the
# kit's models carry zero delays and their checks would only toggle notifiers to x.
CHECK_THREADS ?= 4
CHECK_SIMULATOR = poppy sim --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) --timescale 1ns/1ps -nospecify
CHECK_RTL_SIMULATE = $(CHECK_SIMULATOR) -G LANES=$(LANES) -f @FILES@ --top @TOP@
CHECK_GATE_SIMULATE = $(CHECK_SIMULATOR) -f @FILES@ --top @TOP@
# the bench sets no parameter of the design, which takes its own defaults
CHECK_BENCH_SIMULATE = $(CHECK_SIMULATOR) -f @FILES@ --top @TOP@
