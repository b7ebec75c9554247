# benches of the status mend in the simulator
# the engine bench's build command with sign-off's top of the derivative,
# which wraps lgu_tb in the group-gap checker
ST_ENGINE_BENCH_VERILATE = $(subst --top-module lgu_tb ,--top-module lgu_sp_tb ,$(ENGINE_BENCH_VERILATE))
