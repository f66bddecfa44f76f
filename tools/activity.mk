# Netlist simulations that give each workload its switching activity
# The simulator runs the final netlist from X with the kit's models and no
# timing, as check-reset does. Its activity file starts at the tick given in
# @FROM@; the tick is the finest precision in the run, 10 fs from BENCH_ARGS.
ACTIVITY_THREADS ?= 4
ACTIVITY_TICK_FS := 10

# $(call activity_sim,workload,netlist,scan chain list,output folder,design file of the grade)
activity_sim = python3 scripts/activity_run.py --workload $(1) --netlist $(2) --chains $(3) --out $(4) --design $(5) \
  --tick-fs $(ACTIVITY_TICK_FS) --dump '--activity @FILE@ --activity-from @FROM@' -- \
  poppy sim -nospecify $(BENCH_ARGS) --top @TOP@ -f @FILES@ --seed 1 --threads $(ACTIVITY_THREADS) $(BENCH_MODELS)
