# Reset and status pins, every mode

# frame_sync is asynchronous and enters the sequencer through sync_2ff
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports frame_sync]
set_false_path -hold -from [get_ports frame_sync]

# overflow is a level that the board reads without a clock
set_max_delay $crossing_bound -ignore_clock_latency -to [get_ports overflow]
set_false_path -hold -to [get_ports overflow]
