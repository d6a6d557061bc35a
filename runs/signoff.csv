name,figure,value
aggregator,bench_row_rate_pct,100
aggregator,bench_sustained_end_ns,6416
aggregator,cell_area_um2,5704.1
aggregator,core_area_um2,31842.7
aggregator,die_area_um2,33537.3
aggregator,excepted_endpoints,0
aggregator,exceptions,2
aggregator,hold_slack_ns,0.008033
aggregator,period_ns,1.25
aggregator,power_mw,45.6213
aggregator,setup_slack_ns,0.147665
aggregator,synth_cells,18988
aggregator,timed_endpoints,42348
aggregator,wire_length_um,294940
trie_bank,bench_row_rate_pct,99.95
trie_bank,bench_sustained_end_ns,6418
trie_bank,cell_area_um2,2751.74
trie_bank,core_area_um2,10335.2
trie_bank,die_area_um2,11391.5
trie_bank,excepted_endpoints,0
trie_bank,exceptions,2
trie_bank,hold_slack_ns,0.009457
trie_bank,period_ns,1.25
trie_bank,power_mw,17.9644
trie_bank,setup_slack_ns,0.343529
trie_bank,synth_cells,13879
trie_bank,timed_endpoints,18004
trie_bank,wire_length_um,116761
