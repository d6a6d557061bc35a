name,figure,value
aggregator,bench_row_rate_pct,100
aggregator,bench_sustained_end_ns,6416
aggregator,cell_area_um2,5054.17
aggregator,core_area_um2,31842.7
aggregator,die_area_um2,33537.3
aggregator,excepted_endpoints,0
aggregator,exceptions,2
aggregator,hold_slack_ns,0.008205
aggregator,period_ns,1.25
aggregator,power_mw,45.546
aggregator,setup_slack_ns,0.244115
aggregator,synth_cells,18988
aggregator,timed_endpoints,42348
aggregator,wire_length_um,370450
gbe_top,bench_hot_bank_rate_pct,99.36
gbe_top,bench_one_bank_period_rate_pct,98.31
gbe_top,bench_one_bank_random_rate_pct,98.32
gbe_top,bench_one_bank_rotating_rate_pct,98.28
gbe_top,bench_row_rate_pct,100
gbe_top,bench_sustained_end_ns,6418
gbe_top,cell_area_um2,2722.6
gbe_top,core_area_um2,124297
gbe_top,die_area_um2,127375
gbe_top,excepted_endpoints,404
gbe_top,exceptions,14
gbe_top,hold_slack_ns,0.015354
gbe_top,max_delays_ns,1.25
gbe_top,period_ns,1.25
gbe_top,power_mw,126.052
gbe_top,setup_slack_ns,0.168449
gbe_top,synth_cells,10882
gbe_top,timed_endpoints,20506
gbe_top,wire_length_um,476098
gbe_top_final,bench_hot_bank_rate_pct,99.89
gbe_top_final,bench_one_bank_period_rate_pct,98.44
gbe_top_final,bench_one_bank_random_rate_pct,99.85
gbe_top_final,bench_one_bank_rotating_rate_pct,99.69
gbe_top_final,bench_row_rate_pct,99.98
gbe_top_final,bench_sustained_end_ns,6418
gbe_top_final,cell_area_um2,4036.5
gbe_top_final,core_area_um2,124297
gbe_top_final,die_area_um2,127375
gbe_top_final,excepted_endpoints,472
gbe_top_final,exceptions,14
gbe_top_final,hold_slack_ns,0.015166
gbe_top_final,max_delays_ns,1.25
gbe_top_final,period_ns,1.25
gbe_top_final,power_mw,127.477
gbe_top_final,setup_slack_ns,0.12867
gbe_top_final,synth_cells,15698
gbe_top_final,timed_endpoints,29958
gbe_top_final,wire_length_um,639981
trie_bank,bench_row_rate_pct,99.95
trie_bank,bench_sustained_end_ns,6418
trie_bank,cell_area_um2,2617.07
trie_bank,core_area_um2,10335.2
trie_bank,die_area_um2,11391.5
trie_bank,excepted_endpoints,0
trie_bank,exceptions,2
trie_bank,hold_slack_ns,0.00939
trie_bank,period_ns,1.25
trie_bank,power_mw,18.0601
trie_bank,setup_slack_ns,0.388384
trie_bank,synth_cells,13879
trie_bank,timed_endpoints,18004
trie_bank,wire_length_um,119858
