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

# The timed flood runs the same netlist with the kit's cell and SRAM models,
# their specify blocks on and the chip's SDF of one corner annotated. The
# timing checks only report, to the file given in @TCHK@, so a violation
# leaves no X in the activity. tools/timed_summary.py reads the run's
# annotation summary and report for the script. More threads did not
# shorten the run (one core busy at four threads), so it takes one.
TIMED_THREADS ?= 1
TIMED_MODELS  := $(BENCH_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                 $(BENCH_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                 $(BENCH_KIT)/sg13g2_io/verilog/sg13g2_io.v \
                 $(BENCH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
                 $(BENCH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
                 $(BENCH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                 $(BENCH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

# $(call activity_sim_timed,netlist,scan chain list,output folder,design file,SDF,min or max,zero-delay flood's activity.json)
activity_sim_timed = python3 scripts/activity_run.py --workload flood_timed --netlist $(1) --chains $(2) --out $(3) \
  --design $(4) --window-of $(7) --tick-fs $(ACTIVITY_TICK_FS) --dump '--activity @FILE@ --activity-from @FROM@' \
  --timed-summary 'python3 tools/timed_summary.py' -- \
  poppy sim --timescale-override 1ns/10fs --top @TOP@ -f @FILES@ --seed 1 --threads $(TIMED_THREADS) \
  -sdf $(6):@TOP@.dut=$(5) -tchk_report @TCHK@ $(TIMED_MODELS)
