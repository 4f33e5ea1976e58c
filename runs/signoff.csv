name,figure,value
coburg_me,batch_cycles_x_filter_pixels,128
coburg_me,bench_batch_cycles,64
coburg_me,bench_filter_pixels,2
coburg_me,cell_area_um2,7382.03
coburg_me,core_area_um2,128995
coburg_me,die_area_um2,128995
coburg_me,excepted_endpoints,276
coburg_me,exceptions,15
coburg_me,hold_slack_ns,-0.057168
coburg_me,max_delays_ns,0.842
coburg_me,period_ns,0.842
coburg_me,power_mw,186.105
coburg_me,setup_slack_ns,-0.111037
coburg_me,synth_cells,35296
coburg_me,timed_endpoints,45518
coburg_me,wire_length_um,859067
me_tile,bench_batch_cycles,64
me_tile,bench_filter_pixels,2
me_tile,cell_area_um2,8224.52
me_tile,core_area_um2,13380.9
me_tile,die_area_um2,13436.9
me_tile,excepted_endpoints,108
me_tile,exceptions,6
me_tile,hold_slack_ns,0.006742
me_tile,max_delays_ns,0.842
me_tile,period_ns,0.842
me_tile,power_mw,14.3218
me_tile,setup_slack_ns,0.003698
me_tile,synth_cells,57390
me_tile,timed_endpoints,28098
me_tile,wire_length_um,267086
me_tile-eco,bench_batch_cycles,64
me_tile-eco,bench_filter_pixels,2
me_tile-eco,cell_area_um2,8224.52
me_tile-eco,core_area_um2,13380.9
me_tile-eco,die_area_um2,13436.9
me_tile-eco,excepted_endpoints,108
me_tile-eco,exceptions,6
me_tile-eco,hold_slack_ns,0.006742
me_tile-eco,max_delays_ns,0.842
me_tile-eco,period_ns,0.842
me_tile-eco,power_mw,14.2265
me_tile-eco,setup_slack_ns,0.003698
me_tile-eco,synth_cells,57390
me_tile-eco,timed_endpoints,28098
me_tile-eco,wire_length_um,267086
