# PROJECT CHECKS
# The timer and the simulator for scripts/checks. The checks keep to their
# own thread count, apart from the layout's THREADS.
CHECK_THREADS ?= 4
CHECK_SEED    ?= 1

check_timer = $(LAYOUT_TOOL) -exit -no_init -no_splash -threads $(CHECK_THREADS)

# $(call check_simulation,include folders,defines,tops,files)
# Four states, cell models without their specify blocks.
check_simulation = poppy sim -nospecify --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) \
  --seed $(CHECK_SEED) $(addprefix -I ,$(1)) $(addprefix +define+,$(2)) $(addprefix --top ,$(3)) $(4)

# $(call check_bench,build folder,files[,top])
# The testbench built as the sign-off builds it: two states with random
# start values, cell models without delays but their register outputs.
# The top is tsb_tb unless another bench is named.
check_bench = poppy verilate --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
  -DFUNCTIONAL -DUNIT_DELAY= --top-module $(or $(3),tsb_tb) -o bench --Mdir $(1) -j $(CHECK_THREADS) \
  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" -I$(CHECK_SOURCE_ROOT)tb -I$(CHECK_SOURCE_ROOT)macros -I$(CHECK_SOURCE_ROOT)model $(2)

# $(call check_bench_run,build folder,plusargs)
check_bench_run = $(1)/bench $(2) +period_ns=0.8889 +verilator+seed+$(CHECK_SEED) +verilator+rand+reset+2
