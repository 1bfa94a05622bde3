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
